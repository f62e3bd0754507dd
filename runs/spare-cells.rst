Spare cells
===========

Release 1.6 of ``eumeces_prs_x6`` places 50 clusters of spare cells so that a logic fix after
tapeout needs new metal masks only, and traces the hold buffers between copies of the window
ranks that release 1.5 left untraced. The spares are a setting of the derivative's level
(``flow/spares.tcl``, the section "Spare cells" of the specification); the four-extractor
level and ECO 1 build byte for byte as in release 1.4.

The array
---------

The placement repair stage reads the scan stage's database and places the clusters before
its timing-driven placement, which takes them as fixed. Each cluster's 22 cells and two ties
fill four rows from the row that holds its centre, left to right about the centre, stepping
over taps. The stage log of the release build states each cluster and each move:

.. code-block:: text

   spares: cluster 6_0 moved from (124.0, 11.6) to (124.0, 14.3) off macro u_back.u_tables.g_layout\[0\].u_sram.u_macro
   spares: cluster 7_0 moved from (142.9, 11.6) to (142.9, 14.3) off macro u_back.u_tables.g_layout\[4\].u_sram.u_macro
   spares: cluster 2_3 moved from (48.3, 74.6) to (42.4, 74.6) off keep-out
   spares: cluster 6_5 moved from (124.0, 116.7) to (124.0, 114.2) off macro u_back.u_tables.g_layout\[1\].u_sram.u_macro
   spares: cluster 7_5 moved from (142.9, 116.7) to (142.9, 114.2) off macro u_back.u_tables.g_layout\[5\].u_sram.u_macro
   spares: cluster 8_0 at (149.8, 6.7), 22 cells, 45 inputs on 2 ties
   spares: cluster 8_5 at (149.8, 121.5), 22 cells, 45 inputs on 2 ties
   spares: 50 clusters, 1200 cells with their ties, at most 23 inputs on a tie

.. image:: ../doc/spares_x6.png
   :width: 100%

Counts by function, the same in every cluster:

.. list-table::
   :header-rows: 1

   * - function
     - cells a cluster
     - in all
   * - INV (INVx1, INVx2)
     - 5
     - 250
   * - BUF (BUFx2, BUFx4)
     - 4
     - 200
   * - NAND2, NOR2
     - 3, 2
     - 150, 100
   * - AOI22, OAI22
     - 2, 2
     - 100, 100
   * - XNOR2, XOR2
     - 1, 1
     - 50, 50
   * - SDFH (SDFHx1)
     - 2
     - 100
   * - TIELO (TIELOx1)
     - 2
     - 100

The spare report
----------------

``make TOP=eumeces_prs_x6 spare-report`` on the build of commit 47e8063 (run by the own
checks of every sign-off):

.. code-block:: text

   1200 spares in 50 clusters: 1100 cells, of which 100 flops, and 100 ties
   pass: every spare is named for its cluster, and each of the 50 clusters holds the settings' mix (24 cells with its ties)
   pass: each cluster at its grid centre, or moved at most 15 um off an obstacle there
   pass: every spare input tied low to its own cluster's tie net, but the flops' CLK
   pass: every spare output open, but each tie cell's own net
   pass: every spare flop's CLK on the gate clone of clk_core that the gate stage stated for its tile of the trunk's 4 x 4 grid
   pass: no spare in the keep-out, on an SRAM or on its halo of 1.08 um
   pass: no spare flop in a scan chain: SI tied, QN open and no spare in build/eumeces_prs_x6/cts/chains.txt
   farthest (76.68, 21.87) um, 20.01 um from cluster 3_0 at (67.20, 11.34)
   against the grid centres instead: (1.08, 1.08) um, 19.96 um from the centre of 0_0
   fail: every core site outside the keep-out and the SRAMs within 20.0 um of a cluster (1 fault)
   spares 2.77% of the functional placed instances
   pass: spares 1.5 to 3.0% of the functional placed instances
   pass: every cluster holds every spare function of the settings (INV, BUF, NAND2, NOR2, AOI22, OAI22, XNOR2, XOR2, SDFH, TIELO)
   pass: spare list of stage place_opt (name, master, location, orientation, status) identical in stage final
   pass: spare map eumeces_prs_x6_spares.csv written
   verdict: FAIL, 1 of the checks failed

The one miss is the reach. The plan's grid puts each corner of a grid cell 19.96 um from the
cell's centre, 0.04 um inside the limit, but a cluster's cells stand on rows and sites: its
four rows are the two below the row that holds the centre, that row and the one above, so
its middle lies on that row's lower edge, and a row that meets a tap steps over it. A
cluster's centre therefore lies up to 0.25 um south and 0.1 um off its grid centre. The
farthest site, between clusters 3_0, 4_0, 3_1 and 4_1, is 20.01 um from the nearest centre and
18.5 um from the nearest spare cell. Clusters centred on the nearest rows and sites (runs 3
to 5) still missed, by the same 0.01 um at (1.08, 22.14) um, and their placement lost the
spread and the header inputs' hold, so the release keeps the first rule; the miss stands in
signoff/pending.

The report was seen to fail on a faulty copy of the final database made by
``tests/cases/spare_faults.tcl`` (``spare_4_2_0/A`` taken off its tie,
``spare_2_3_0`` moved 56 sites east into the keep-out):

.. code-block:: text

   fault: spare_4_2_0/A is open
   fail: every spare input tied low to its own cluster's tie net, but the flops' CLK (1 fault)
   fault: spare_2_3_0 at (44.28, 73.98) is in the keep-out
   fail: no spare in the keep-out, on an SRAM or on its halo of 1.08 um (1 fault)
   fault: spare_2_3_0: INVx1_ASAP7_75t_L at (41.256, 73.980) R0 FIRM in place_opt, INVx1_ASAP7_75t_L at (44.280, 73.980) R0 FIRM in final
   fail: spare list of stage place_opt (name, master, location, orientation, status) identical in stage final (1 fault)
   verdict: FAIL, 4 of the checks failed

The own checks and the CI flow were run with the spares in: the placed checks of both modes,
the equivalence of the placed netlist with the RTL, sign-off's early run on the placed DEF,
the floorplan check (47.58% placed on the functional cells and SRAMs, 48.32% with the
spares), the scan shift through all 41 chains, the reset and the enable checks, each passing.
Each changed check was also seen to fail on a faulty copy of its input (a functional flop
taken off its chain, a spare flop stitched into one, a spare renamed out of its class).

The hold trace
--------------

Release 1.5's final database was timed at FF with its routed parasitics, and every hold buffer
was traced to its path (launch and capture flop, the tiles of both and of their region
buffers, their clock arrivals, the slack and the bare slack, which is the slack less the
buffers' delay). The trace gives release 1.5's own counts: 3,606 hold buffers, 1,523 on copies
of the window ranks and 753 behind the header inputs.

.. list-table::
   :header-rows: 1

   * - window copies by clock relation
     - paths
     - buffers
     - skew, median (ps)
     - bare slack, median (ps)
   * - one region, clones of adjacent rank gates
     - 1,302
     - 1,302
     - +1.0
     - 9.2
   * - launched in a west-column region, captured in one at the mean
     - 192
     - 200
     - +12.9
     - 3.0
   * - other tiles at the same aim
     - 20
     - 20
     - +4.5
     - 12.0

The west lead is a cause but a small one. Its 35 ps aim came out 27.9 ps at SS and 12.9 ps
at FF between the west column's regions and the second column's, and the 192 copies that
cross that boundary hold 200 buffers, of which about 100 would go without the lead. Most of
the growth lies inside one region: every region is a bit slice of the window through all
eight ranks, with one clone a rank gate, and the sizing aimed each clone at the region's aim
on its own. The clones of one region then spread 6.6 ps at FF at the median, the capture
clone was the later one in 1,185 of the 1,319 buffered copies, and with a median bare slack
of 9.2 ps against the 10 ps repair target, each picosecond of that skew cost about 550
buffers. This also explains the jumps between runs 15, 16 and 17 of run record "Clock trunk"
(1,121, 1,237 and 1,523).

The fix follows the cause: each clone now aims at the mean arrival of its region's registers
as the region buffer's sizing left it, so that the clones of adjacent rank gates arrive
together, while the regions keep the aim and the west lead. Moving the lead instead was
estimated first and rejected: giving it to every region with a header port register, or to
the first two columns, lowers both counts but raises the spread to 58 to 64 ps, and giving
it to the port registers' clones alone adds about 670 buffers on the rank 0 to rank 1 copies.
A lead of 33 ps with the fix (run 6) left the spread at 51.9 ps and took the header inputs
from 669 to 1,029 buffers, so the lead stays at 35 ps.

Attempts
--------

Each attempt was routed and judged on the flow's composition and clock report at the final
stage, and on the global routes' congestion map around cluster 3_3 (``make
TOP=eumeces_prs_x6 congestion-map MAP_CENTRE="67.3 74.6"``).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - spread at SS (ps)
     - hold buffers, window copies, header inputs
     - functional placed
     - result
   * - 1
     - spares on release 1.5's trunk
     - 50.3
     - not counted
     - 44,056
     - flow setup +62 ps; the congestion map around cluster 3_3 at 85% (release 1.5: 87%); the
       spare report 20.01 um of reach; two spare flops on ``clk_reg`` clones
   * - 2
     - clones aim at their region's mean
     - 51.6
     - 3,063, 1,045, 683
     - 43,315
     - the fix holds: 460 buffers fewer than release 1.5
   * - 3
     - clusters centred on the nearest rows and sites, spare flops on ``clk_core`` clones only
     - 131.0
     - 3,415, 1,226, 854
     - 43,697
     - first stopped in the tree stage: with seven free gates the trunk's list of free nets,
       read as the feed nets' dictionary, had an odd length; after the fix, four flops alone
       in tiles (0, 3) and (1, 2) had no region to meet and came at 170 ps
   * - 3b
     - run 3 with a west lead of 30 ps
     - 130.1
     - 3,471, 1,116, 1,080
     - 43,649
     - as run 3
   * - 4
     - lone free registers join the free gate of the nearest tile with a region
     - 59.9
     - 3,379, 1,174, 876
     - 43,668
     - the joined registers stretch that tree to 296 ps
   * - 4b
     - run 4 with a west lead of 30 ps
     - 61.2
     - 3,494, 1,190, 1,016
     - 43,818
     - worse on both
   * - 5
     - lone free registers get buffers after their own free gate
     - 63.4
     - 3,280, 1,092, 879
     - 43,605
     - the lone registers at 252 to 287 ps against their aims; the spread and the header
       inputs lost with the centred clusters' placement; reach still 20.01 um
   * - 5b
     - run 5 with the clusters' rows as in runs 1 and 2
     - 52.0
     - 3,080, 1,067, 669
     - 43,347
     - the release (commit 47e8063 repeats it byte for byte)
   * - 6
     - run 5b with a west lead of 33 ps
     - 51.9
     - 3,328, 996, 1,029
     - 43,505
     - the lead stays at 35 ps
   * - 7
     - run 5b without the fix (each clone at its region's aim)
     - 51.3
     - 3,793, 1,414, 969
     - 44,037
     - on the same placement the fix removes 713 hold buffers, 300 of them behind the header
       inputs, for 0.7 ps of spread

Run 7 settles the fix on one placement: without it the header inputs need 969 buffers,
over release 1.5's 753, and the spread is 51.3 ps, over release 1.5's 50.6 ps as well, so
the spread that release 1.6 misses comes mostly with the placement that the spares leave,
and the fix adds 0.7 ps to it. Runs 3 to 5 and 5b show how much the counts move with the placement alone: the same trunk
scripts gave 669 and 879 hold buffers behind the header inputs, and 52.0 and 63.4 ps of spread,
on the two placements of the clusters. The fix's gain on the window copies (1,523 to 996 to
1,226) held in every run.

Release 1.5 against 1.6
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (8169b6b)
     - release 1.6 (47e8063)
   * - placed instances, functional and spare
     - 43,797, none
     - 43,347, 1,200 (137.8 um2)
   * - utilization, placed and final (functional cells and SRAMs)
     - 47.52%, 52.15%
     - 47.58%, 51.79% (48.32% and 52.53% with the spares)
   * - hold buffers: scan links, flop-to-flop copies (of them window ranks), port paths (of them header inputs), other
     - 845, 1,899 (1,523), 819 (753), 43
     - 767, 1,571 (1,067), 708 (669), 34
   * - hold buffers in all
     - 3,606
     - 3,080
   * - clock power: trunk, local trees, region buffers, SRAM clock buffers, gates and clones
     - 0.30, 0.14, 2.97, 0.37, 8.66 mW
     - 0.30, 0.14, 2.64, 0.37, 8.30 mW
   * - clock power in all, spare cells
     - 12.44 mW, none
     - 11.75 mW, 0.15 mW
   * - peak power
     - 81.64 mW
     - 81.03 mW
   * - setup at SS (functional, shift), hold at FF
     - +68.4, +464.8, +3.1 ps
     - +84.1, +467.1, +5.4 ps
   * - static drop at the peak, VDD and VSS
     - 11.85 mV (1.69%), 12.37 mV (1.77%)
     - 12.51 mV (1.79%), 12.40 mV (1.77%)
   * - mean ``clk_core`` insertion at SS, TT, FF
     - 264.9, 196.9, 159.3 ps
     - 262.5, 194.9, 157.5 ps
   * - earliest to latest register at SS
     - 240.4 to 291.0 ps (50.6 ps)
     - 237.3 to 289.3 ps (52.0 ps)
   * - the 16 taps at SS, TT, FF
     - within 3.9, 2.5, 2.1 ps
     - within 4.2, 2.9, 2.2 ps
   * - worst clock slew at TT, flop and SRAM pins
     - 46.9, 16.6 ps
     - 46.4, 16.8 ps
   * - SRAM leads at SS, pipeline gates' worst enable slack
     - 77.3 to 80.7 ps, +82.6 ps
     - 74.4 to 78.6 ps, +98.8 ps
   * - global routes: tightest area, share of the die above 100%
     - 115% at (59.3, 74.1) um, 0.9%
     - 118% at (60.4, 77.5) um, 0.8%
   * - congestion map around cluster 3_3: the nine centre tiles on average, at most
     - 87%, 125%
     - 85%, 120%

Setup, hold, power and drop are sign-off's, and so is the flop clock slew. The rest is the
flow's clock report, composition, power split and floorplan check of the same builds; release
1.5's hold buffers, power classes and utilization come from its build of commit 0742417 run
through this release's scripts, its other figures from its records. The global routes' figures
are the router's own, and the congestion map is the project's estimate from the routes' guides,
which counts a via's guide as a track and reads high, so it serves only to compare. The cluster
at column 3, row 3 (67.3, 74.6) stays in place: its tiles carry a little less demand than
before, and the tightest area lies 5 to 7 um west of it against the keep-out, as in release
1.5.

Sign-off and the release run
----------------------------

The recorded sign-off of the build of commit 47e8063 (``make TOP=eumeces_prs_x6 signoff
SIGNOFF_FLAGS=--record``) gave SIGNOFF PASS, 28 checks passed and frozen, antenna, rebuilt,
levels, faults and record not applicable:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 144 s
   PASS  lvs          7 of 7 items passed, 279 s
   PASS  electrical   13 of 13 items passed, 339 s
   PASS  slack        36 of 36 items passed, 347 s
   PASS  drc          3 of 3 items passed, 1220 s
   PASS  power        4 of 4 items passed, 1493 s
   PASS  ir           2 of 2 items passed, 1617 s
   PASS  constrained  19 of 19 items passed, 2268 s
   PASS  clocks       16 of 16 items passed, 2268 s
   SIGNOFF PASS eumeces_prs_x6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The spare flops pass the constrained and clocks checks on their clones, and equivalence
proves the final netlist, spares in, against the RTL. The own checks on the same build passed
the reset, enable and scan checks and both floorplan checks; the spare report failed on its
reach alone, as above.

The release run took a clean checkout of commit bbd21a5, whose commits after 47e8063 change
only the generator of the spare report's faulty copy and records. ``make`` and ``make signoff
SIGNOFF_FLAGS=--release``, run for each level side by side, gave SIGNOFF PASS for all three
designs, each record check 22 of 22:

.. code-block:: text

   SIGNOFF PASS eumeces_prs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eumeces_prs_x6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eumeces_prs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The views checks passed on all three (the derivative's functional SS model within 0.93 ps of
the block's own timing, its shift models within 0.75, 1.12 and 1.20 ps), and the own checks
passed on all three but for the derivative's spare report, which failed on its reach alone.
The derivative's final DEF, netlist and parasitics are byte for byte those of the recorded
build, and the four-extractor level's and ECO 1's final DEF and netlist those of release 1.4.
CI (``.ci/run``) passed from a clean clone of commit cf8a020 in 13 minutes, with other runs on
the same machine; the commits after it change only documents and records.

Not checked
-----------

No metal-only ECO was made with the spares, so sign-off's ``frozen`` check with
``base_layers`` was not run on one. The spare report checks that each spare flop hangs on the
clone that the gate stage stated, in the tile where that stage found it, but not again that
this clone is still the nearest in the final layout, where legalization has moved clones a
little. Release 1.3's database was not at hand, so the hold trace covers release 1.5 alone.
The congestion map is an estimate, as above.
