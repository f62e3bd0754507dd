Release 1.5
===========

Release 1.5 of ``eumeces_prs_x6`` replaces the part of its ``clk_core`` tree that the tree
builder made above the clock gates by a designed trunk, which cuts the clock's insertion
delay by about a quarter. It replaces release 1.3 for new integrations: the function, the
RTL, the ports, the pins, the outline, the SRAM places and the grid are unchanged, while the
timing models' clock figures and port arcs move with the insertion delay. The four-extractor
level stays as release 1.4 builds it (release 1.2 with ECO 1), byte for byte.

Release 1.5 is commit 0742417. Its derivative's layout is that of design commit 8169b6b, and
the commits between them change only the enable check, a picture script and records. Its
recorded sign-off (commit 8169b6b) gave SIGNOFF PASS in both modes at every corner. From a
clean checkout of 0742417, ``make`` builds both levels and ECO 1, and ``make signoff
SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS for ``eumeces_prs_x6``, ``eumeces_prs`` and
``eumeces_prs_eco1`` with every figure equal to the recorded runs, and the project's own
checks, the views checks and the ECO's view comparison passed on all three (run record "Clock
trunk"). The derivative's final DEF, netlist and parasitics from that build are byte for byte
those of the recorded build, and the four-extractor level's and ECO 1's final DEF and
netlist those of release 1.4.

What changed
------------

- ``flow/clock_trunk.tcl``, which the derivative's settings select, builds an H-tree of four
  branches a node from the ``clk_core`` pin to 16 taps on a 4 x 4 grid of tiles: a BUFx16f
  beside the pin, one at the centre, one at the centre of each quarter, and a BUFx12f at each
  tap, on M6 and M7 at double spacing. The tap of the tile that the keep-out covers stands on
  the first row north of it.
- Each tap whose tile holds rank regions (15 of 16) drives the pipeline gate or a copy of it
  for those regions and, in four tiles, an ICG with its enables tied high for the free
  registers and the other gates' regions. The
  tree builder's tree remains only below those four free gates and for ``clk_reg``.
- The tap gates, region buffers and clones are sized so that each one's registers arrive at
  one mean at SS, 35 ps earlier in the west column, which holds the header inputs' port
  registers.
- Each SRAM's clock is fed from a tap's input net through a BUFx8 beside the tap and a
  BUFx16f at the SRAM's clock pin.
- The clock report, the composition and the power split give the clock's stages and classes
  apart, and ``make TOP=eumeces_prs_x6 doc/clock_trunk_x6.png`` draws the trunk over the
  layout.

Signed-off figures
------------------

From the recorded sign-off of commit 8169b6b, the flow's clock report, composition and power
split of the same build, against release 1.3:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.5
   * - mean ``clk_core`` insertion delay at SS, TT, FF
     - 371.1, 276.4, 224.1 ps
     - 264.9, 196.9, 159.3 ps
   * - earliest to latest register at SS
     - 61.9 ps
     - 50.6 ps (target 40 ps, missed)
   * - the 16 taps at SS, TT, FF
     -
     - within 3.9, 2.5 and 2.1 ps
   * - SRAM clocks ahead of the flops' mean at SS
     - 67.1 to 104.3 ps
     - 77.3 to 80.7 ps
   * - port registers' largest distance from the mean at SS
     - 28.3 ps
     - 23.7 ps
   * - hold buffers behind the header inputs, in all
     - 1,222, 3,329
     - 753, 3,606 (target 611, missed)
   * - setup slack at SS (functional, shift), hold slack at FF
     - +72.8, +353.5, +6.8 ps
     - +68.4, +464.8, +3.1 ps
   * - power at the peak window, of it the clock
     - 79.67 mW, 10.44 mW
     - 81.64 mW, 12.44 mW (target 80.46 mW, missed)
   * - static drop at the peak, VDD and VSS
     - 11.79 mV (1.68%), 12.29 mV (1.76%)
     - 11.85 mV (1.69%), 12.37 mV (1.77%)
   * - worst clock slew at TT, flop and SRAM pins
     - 45.6, 42.5 ps
     - 46.9, 16.6 ps
   * - placed instances
     - 43,435
     - 43,797

Targets of release 1.5
----------------------

- Mean ``clk_core`` insertion delay at most 300 ps at SS: met, 264.9 ps (release 1.3:
  371.1 ps).
- The 16 taps within 5 ps of each other at SS, TT and FF: met, 3.9, 2.5 and 2.1 ps, with no
  lead taken at the taps.
- SIGNOFF PASS in both modes at every corner, with setup at SS at least +42 ps, hold met, each
  rail's drop within 2.4% and every flop and SRAM clock pin at most 54 ps at TT: met,
  +68.4 ps, +3.1 ps, 1.69% and 1.77%, 46.9 and 16.6 ps.
- Earliest to latest register at most 40 ps at SS: missed, 50.6 ps (release 1.3: 61.9 ps).
- Hold buffers behind the header inputs at most half of release 1.3's 1,222: missed, 753.
- Peak power at most 1% above release 1.3's 79.67 mW, the clock's classes given apart: missed,
  81.64 mW, of which the clock takes 12.44 mW against 10.44 mW.

For the chip
------------

The insertion delays and the port registers' distances from the mean arrival are those of
the integration notes' section "Derivative with six extractors", and the timing models carry
them. A chip that balanced its clock to release 1.3's 371.1 ps at SS must balance to the new
mean insertion delay, about 100 ps less at SS (about 65 ps at FF), at each copy of the block.
The LEF, pins, blockages and the GDS's outline are those of release 1.3.

Open
----

- The spread of the registers is 50.6 ps at SS against the 40 ps asked. The gate stage's
  clones drive from 1 to 32 flops and its widest regions span up to 73 um, and neither moves
  in this release; the sizing evens them only as far as the cells allow (run record "Clock
  trunk").
- 753 hold buffers remain behind the header inputs against the 611 asked, although the west
  column's port registers are clocked ahead of the mean.
- The peak power is 81.64 mW against the 80.46 mW allowed, since the sizing took larger
  region buffers and gates.
- All three stand in signoff/pending. Paths and power through the SRAMs remain estimates.
