Instance count and hold buffers
===============================

The signed-off layout of commit e0b8162 held 56,229 placed instances (taps and fill excluded)
against the planned 50,000. ``make composition`` (flow/composition.tcl) now sorts every
instance of the final netlist into classes, and traces each hold buffer forward to the
endpoint that it protects and back to the launching flop or port. Each path is then timed at
FF with the routed parasitics.

Composition
-----------

.. list-table::
   :header-rows: 1

   * - class
     - e0b8162
     - leaf order (62196c2)
   * - logic from synthesis
     - 15,476
     - 15,436
   * - polarity inverters at flop outputs
     - 10,485
     - 10,464
   * - flops
     - 13,934
     - 13,934
   * - clock gates
     - 54
     - 54
   * - clock tree buffers (10 of them for the SRAMs)
     - 898
     - 866
   * - port buffers
     - 1,646
     - 1,652
   * - hold buffers
     - 10,509
     - 6,569
   * - setup and slew repair buffers
     - 3,056
     - 2,897
   * - logic rebuilt by setup repair
     - 116
     - 169
   * - ties
     - 55
     - 55
   * - placed total
     - 56,229
     - 52,096
   * - cell area
     - 8,977 um2
     - 8,637 um2

The polarity inverters come from the kit's scan flop, which has only an inverted output.
The RTL's 40,000 cells thus take about 10,500 inverters that the plan did not count.

Hold buffers by cause
---------------------

.. code-block:: text

   e0b8162, FF, routed parasitics (ps)
   class                buffers endpoints   skew hold skew   slack   slack   bare
                                             med       med     min     med    med
   scan links              5424      5022    0.3      15.7    10.9    19.0    1.4
   flop to flop copies     4103      4019    0.9      16.8    15.0    21.8    8.7
   port paths               934       886    9.1      21.1     9.7    19.4    3.1
   SRAM inputs                0         0      -         -       -       -      -
   other                     48        47    6.7      24.1    22.4    28.5   11.6

   all 13,893 scan links by the clock relation of their two flops
   relation                links buffered buffers hold skew med
   same leaf                6583        0       0       0.3
   same gate, other leaf    1276      116     116       4.0
   other gate               6034     4906    5308      15.2

Half of the hold buffers sat on scan links. The nominal skew of those links is near zero,
but the clock trees of two gates part at the second level of the tree, so about 115 ps of
tree lies on each side of such a link. The 5% early and late variation on those paths adds
about 15 ps of hold skew, which the scan link's single flop delay cannot cover. Links
inside one leaf never needed a buffer. The stitch after placement orders each chain by
location only, so it crossed a gate at 6,034 of the 13,893 links.

Fix
---

After the tree is built, flow/cts.tcl now orders the flops of each chain by clock leaf. Every
chain keeps its flops, its length and both of its ends at the north edge. It visits its
leaves down the west half of its strip and back up the east half, and each leaf's flops in the
same direction. Hold repair runs after that. The chain file of the tree stage replaces the
stitch's for the own scan check.

.. code-block:: text

   cts: scan links across clock leaves, 7540 before and 2357 after ordering by leaf

   leaf order, FF, routed parasitics (ps)
   class                buffers endpoints   skew hold skew   slack   slack   bare
   scan links              1587      1475    0.4      16.2    12.4    21.0    3.2
   flop to flop copies     4012      3996    0.8      17.0    12.5    21.7    8.9
   port paths               934       892   10.3      22.0     9.8    18.6    2.1
   other                     36        36    4.4      22.3    20.3    25.2   10.9

.. list-table::
   :header-rows: 1

   * - figure
     - SRAM derate only (8489fc4)
     - leaf order (62196c2)
   * - scan links across gates
     - 6,034 (in e0b8162)
     - 1,914
   * - hold buffers on scan links
     - 5,424 (in e0b8162)
     - 1,587
   * - scan wire, centre to centre
     - 19.9 mm (in e0b8162)
     - 36.7 mm
   * - placed instances
     - 56,485
     - 52,096
   * - worst setup slack, flow, SS
     - +72 ps
     - +68 ps

A first version ordered the leaves by their mean place in the old chain and kept the old
order inside each leaf. It took 905 scan buffers, fewer, but 84 mm of scan wire. Its long links
held hold by wire delay. The version kept takes 17 mm more wire than the stitch by location,
not 64 mm.

Causes kept as they are
-----------------------

Two more causes were measured and not changed, because each fix would ease a margin or the
interface.

- The flow repairs hold to 10 ps, and the buffers come in steps of about 10 ps. The copies
  between window ranks need a median of 1.1 ps more than their bare slack of 8.9 ps and get a
  whole buffer, so 3,884 of their 4,012 buffers would be spare at a 3 ps target. The 10 ps
  covers the up to 8 ps by which sign-off's extraction read hold below the flow's at FF, and
  the 4 to 6 ps by which flat timing in a chip reads hold worse than the block alone, so it
  stays. Hold repair at the tree stage was also left out in a trial run, and the count rose by
  108, because repair on global routes then added the same buffers.
- The port registers are clocked a median of 10 ps after the mean arrival that their minimum
  input delay of 0 counts from. A minimum input delay of 10 ps from the header FIFO would free
  724 of the 934 port buffers, but that is the neighbour's guarantee, not the block's. Clocking
  the rank-0 registers earlier on a branch of their own would do the same without easing the
  interface, and is what would be tried next.

The specification's size estimate now follows this composition. Not measured: the shift
mode's hold paths, which share the scan links with the functional mode and were not traced
separately.
