Release 1.3
===========

Release 1.3 hands off ``eumeces_prs_x6``, the parser at the size that the requirements plan:
six user-defined field extractors with one template SRAM each, six key layout SRAMs, and
43,435 placed instances. It becomes the block's main hand-off. The four-extractor level,
``eumeces_prs``, stays released as 1.2 and is built unchanged from this commit.

Release 1.3 is commit 2b311d8. The derivative's layout is that of design commit b103f47,
whose flow, settings and RTL no later commit changes: its RTL freeze and outline were declared
at commit 6371e02 and now stand in its locked limits as goals (die area 19,674 to 19,676 um2,
aspect 1.19 to 1.21). From a clean checkout of 2b311d8, ``make`` builds both levels to GDS
with their hand-off views, and ``make signoff SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS for
both, with every figure of the derivative equal to its recorded run (run record "Release
1.3").

What changed
------------

- The derivative's outline joins its locked limits. No RTL, constraint or flow file changed.
- The released level's record gains the workload's extractor figure (4). The figure came
  with the derivative at commit 6371e02, after the level's recorded run, and the first
  release run of 1.3 found it missing from the record. A recorded run of the bench alone
  added it and left the other bench figures as they were.

Hand-off of ``eumeces_prs_x6``
------------------------------

``make TOP=eumeces_prs_x6`` writes each file into ``build/eumeces_prs_x6/views``, every one
named for the level.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - layout
     - ``eumeces_prs_x6.gds``
   * - abstract
     - ``eumeces_prs_x6.lef``
   * - timing model, functional and shift mode, SS, TT and FF
     - ``eumeces_prs_x6_SS.lib``, ``_TT.lib``, ``_FF.lib``, ``eumeces_prs_x6_shift_SS.lib``,
       ``_TT.lib``, ``_FF.lib``
   * - netlist with scan, and its chain file
     - ``eumeces_prs_x6.v``, ``eumeces_prs_x6_chains.txt``
   * - parasitics
     - ``eumeces_prs_x6_SS.spef``, ``_TT.spef``, ``_FF.spef``
   * - constraints by mode and corner
     - ``eumeces_prs_x6_func_SS.sdc`` to ``eumeces_prs_x6_shift_FF.sdc``
   * - peak-load IR map and bump assignment
     - ``doc/ir_map_x6.png``, ``doc/bumps_x6.csv``

The integration notes give what the chip needs for eight copies: power at the peak and at
1.25 times with the SRAM estimate apart, each rail's drop and what it leaves of the 21 mV,
clock insertion delays, port registers' distance from the mean arrival, pins, the bumps and
the sense bump.

Signed-off figures
------------------

From the release run of 2b311d8, which equals the derivative's recorded run of b103f47 in
every figure (run record "Release 1.3"):

.. list-table::
   :header-rows: 1

   * - figure
     - ``eumeces_prs_x6`` (release 1.3)
     - ``eumeces_prs`` (release 1.2)
   * - extractors, SRAMs
     - 6, 12
     - 4, 10
   * - die
     - 153.414 x 128.250 um (19,675.3 um2, 1.196:1)
     - 150.93 x 126.09 um (19,030.8 um2, 1.197:1)
   * - setup slack, SS, functional and shift modes
     - +72.8 ps and +353.5 ps
     - +63.5 ps and +375.4 ps
   * - hold slack, FF, both modes
     - +6.8 ps
     - +5.9 ps
   * - placed instances, cell area
     - 43,435, 8,695 um2
     - 40,218, 8,158 um2
   * - power at the peak window, of it the SRAM estimate
     - 79.7 mW, 24.0 mW
     - 72.0 mW, 20.0 mW
   * - static drop at the peak, VDD and VSS
     - 11.79 mV (1.68%), 12.29 mV (1.76%)
     - 13.39 mV (1.91%), 12.29 mV (1.76%)
   * - worst drop at 1.25 times the peak, of the 21 mV limit
     - 15.4 mV (VSS)
     - 16.7 mV (VDD)
   * - worst flop clock slew at TT (limit 60 ps), SRAM clock pins
     - 45.6 ps, 42.5 ps
     - 48.4 ps, 126.3 ps (flow's clock report)
   * - scan chains, longest
     - 41, 357 flops
     - 41, 347 flops
   * - throughput, latency
     - 1.2005 Gpps, 12 cycles
     - 1.2005 Gpps, 12 cycles

The SRAMs have a typical view only and no characterized power, so paths through them and the
SRAM power of 2 mW a macro are estimates.

Open items
----------

- The four-extractor level's SRAM clock pins reach 126.3 ps at TT in the flow's clock report,
  because each SRAM's clock buffer stands beside its tree sink and drives the wire to the
  macro. Sign-off's slew check counts only the flops' clock pins, and release 1.2 stays as it
  was built. The derivative puts a buffer at each SRAM's clock pin (42.5 ps).
- The power target of release 1.1 (10% below release 1.0 outside the SRAM estimate, 48.16 mW)
  is missed by the four-extractor level at the peak: 51.99 mW. At the peak the flops' clock
  pins take nearly half of the block's power whatever the layout does.
- Port paths keep hold buffers, 1,266 on the derivative and 1,573 on the four-extractor level,
  because the rank-0 registers are clocked after the mean arrival.
- Clock skew is 61.6 ps at SS on both levels, between registers below the pipeline gate and
  rule registers on the free clock. The port registers stay within 28.3 ps of the mean, of
  the 41.7 ps allowed.
- Sign-off's mutant check lists four survivors on the derivative and five on the
  four-extractor level, above its bars. The project's enable check catches each on a mutated
  copy of the RTL.
- M8 and M9 cover 30% per net, not the planned 45%, under the kit's rules.
- Only R0 placement is signed off.

Building the earlier releases
-----------------------------

Each release is built from a clean checkout of its commit by ``make``, and signed off by
``make signoff``, with the locked limits of its time beside the checkout.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - design commit
     - what it is
   * - 1.0
     - 34ca2eb
     - 369e531
     - the first hand-off of ``eumeces_prs``
   * - 1.1
     - af3a071
     - 37ec125
     - area recovered at the outline of 1.0, 40,709 placed instances
   * - 1.2
     - ac06501
     - 4298034
     - power and drop at the peak window; also built byte for byte the same from 2b311d8
       (``make TOP=eumeces_prs``)
   * - 1.3
     - 2b311d8
     - b103f47
     - ``eumeces_prs_x6`` released
