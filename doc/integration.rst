Integration notes
=================

These notes are for the chip team that places eight copies of ``eumeces_prs`` (an ingress and
an egress parser in each of four pipes). The block's function, ports and registers are given
in the specification and the interface specification.

Views
-----

``make views`` writes the hand-off views from the final database into
``build/eumeces_prs/views``. None of them is committed, since each is rebuilt from the
repository.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the block with the kit's cells as instances, pins on their drawn layers
   * - LEF
     - the abstract, pins and obstructions on M1 to M7, supply straps on M8 and M9
   * - Liberty
     - one timing model for each corner (SS, TT, FF), each written in a session of its own
       from constraints without a driving cell, so no corner borrows another's delays
   * - netlist
     - the final Verilog netlist with scan stitched
   * - SPEF
     - one for each corner
   * - SDC
     - the functional and scan shift constraints

Placement and pins
------------------

The block is a rectangle 1.2 times as wide as it is high. The header pins face the header
FIFO, which abuts the west edge, in byte order from the north. The key pins face east towards
the match stage, the register port, clocks and resets sit at the middle of the south edge, and
the scan pins on the north edge. 520 header pins stand on M4 at 0.096 um and 520 on M6 at
0.128 um, so the abutting block must reach both layers.

A 20 x 20 um keep-out for the chip's voltage and thermal monitor is centred at 35% of the
block's width and 60% of its height. It holds no cells and no shapes below M5. Wires on M5 to
M7 cross it, and the M5 to M9 grid runs over it.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - driver or load
   * - ``hdr_*``
     - input delay 330 ps of the 833 ps ``clk_core`` period
     - BUFx2 driver
   * - ``key_*``
     - output delay 375 ps
     - 10 fF
   * - ``reg_*``
     - input and output delay 2.5 ns of the 5 ns ``clk_reg`` period
     - BUFx2 driver, 5 fF
   * - ``scan_*``
     - 40% of the clock's period in both modes
     - BUFx2 driver, 5 fF

Delays count from the mean arrival of the clock at the block's registers, so the chip's clock
tree must deliver each clock at the block's pin with the insertion delay that the timing model
gives.

Resets and power-up
-------------------

``rst_core_n`` and ``rst_reg_n`` are asynchronous, active low and independent, and each is
synchronized inside. At power-up both must be held together for at least four cycles of both
clocks. The register port's requester must be reset with the port and hold ``reg_req`` low
while ``rst_reg_n`` is low.

Power
-----

Supply enters only at the package bumps, a 40 um checkerboard of VDD and VSS with a VDD bump
at (20, 20) um from the block's lower-left corner. The VDD bump nearest the keep-out's centre,
at (60, 60) um, is the monitor's sense line and feeds nothing. Each other bump is assumed to
land on the block's M9 straps of its net under a 16 um pad (40% of the bump pitch). The grid
analysis of the block feeds each net only at those points.

The bump assignment used is doc/bumps.csv (net, position and use of every bump), and the
map of VDD drop at the estimated peak load is doc/ir_map.png. Both are generated, by ``make
doc/bumps.csv`` and ``make doc/ir_map.png``, from the flow's grid stage and its own analysis at
placement with assumed activity, at commit e0b8162. Sign-off's drop at the workload's
activity is the figure in the README.

The block's static drop is held to 2.4% of 0.7 V at the peak workload's power, which is 3%
at 1.25 times that power. That is the whole budget that the requirements give. A package or
bump drop above the block adds to it, so the chip's share of the limit must come out of this
figure if the chip team assigns one.

The peak workload (back-to-back minimum frames with random headers and every extractor on)
reads every SRAM each cycle. The SRAMs have no characterized power and count 2 mW each, an
estimate. Power figures resting on it, and every path through an SRAM, whose timing view is
typical only, are estimates.

Scan
----

There are 41 chains: chains 0 to 39 on ``clk_core`` and chain 40 on ``clk_reg``, each at most
400 flops. ``scan_en`` is held low in functional operation. In the ``shift`` mode both clocks
run at 10 ns with ``scan_en`` high. Every flop is a scan flop without an asynchronous reset,
and every clock gate's test enable takes ``scan_en``.
