Runs
====

Each row is one run of the flow that decided something. Slack is at the SS corner with the
functional constraints, 5% derates and 25 ps of uncertainty, from the flow's own timer unless
the row says sign-off. Area is standard-cell area without the SRAMs (721 um2 for the ten of the released level, 897 um2 for the derivative's twelve). Records of the
runs are listed below the table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - instances
   * - :doc:`first-synthesis`
     - 460940b
     - synthesis
     - +3 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 7,083
     - 43,497 cells
   * - :doc:`first-placement` (timing off)
     - 5ea59cf
     - placement repair
     - +43
     - 0
     - not timed
     - not routed
     - n/a
     - 8,354
     - 45,910
   * - :doc:`first-placement` (timing on)
     - c5a12c1
     - placement repair
     - +76
     - 0
     - not timed
     - not routed
     - n/a
     - 8,410
     - 46,485
   * - :doc:`ir-estimate`
     - 1cd6728
     - IR estimate at placement
     - 
     - 
     - 
     - 
     - 
     - 
     - 11.7 mV VDD, 9.7 mV VSS
   * - :doc:`scan-chains`
     - 1f2498e
     - placement repair
     - +76
     - 0
     - not timed
     - not routed
     - n/a
     - 8,416
     - 46,943

   * - :doc:`first-full-pass` (placement)
     - 9d78889
     - placement repair, four extractors
     - +74
     - 0
     - not timed
     - not routed
     - n/a
     - 7,827
     - 43,172
   * - :doc:`first-full-pass` (clock tree)
     - 9d78889
     - clock tree and repair
     - +32
     - 0
     - repaired at FF
     - not routed
     - n/a
     - 8,721
     - 52,832
   * - :doc:`first-full-pass` (routed)
     - 9d78889
     - detailed route, GDS
     - +88
     - 0
     - repaired, 10 ps kept
     - 0
     - 0 router violations
     - 8,973
     - 56,200
   * - :doc:`first-full-pass` (sign-off)
     - 9d78889
     - sign-off, both modes, every corner
     - +102.6 (SS)
     - 0
     - +8.6 (FF)
     - 0
     - 0 beyond stock rules
     - 8,973
     - 56,190

   * - :doc:`second-sign-off`
     - e0b8162
     - sign-off PASS, both modes, every corner
     - +100.6 (SS)
     - 0
     - +8.8 (FF)
     - 0
     - 0 beyond stock rules
     - 8,977
     - 56,229

   * - :doc:`sram-derate`
     - 8489fc4
     - sign-off without the function group, both modes, every corner
     - +83.9 (SS)
     - 0
     - +8.6 (FF)
     - 0
     - 0 beyond stock rules
     - 8,981
     - 56,485
   * - :doc:`hold-buffers`
     - 62196c2
     - detailed route, final
     - +68
     - 0
     - repaired, 10 ps kept
     - 0
     - 0 router violations
     - 8,637
     - 52,096
   * - :doc:`enable-checks`
     - 9f31d89
     - testbench, RTL and final netlist
     - 
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 survivors caught by the enable check
   * - :doc:`release-1.0`
     - 369e531
     - sign-off PASS, both modes, every corner, from a clean checkout
     - +80.4 (SS)
     - 0
     - +7.9 (FF)
     - 0
     - 0 beyond stock rules
     - 8,637
     - 52,096
   * - :doc:`release-1.0` (release run)
     - 34ca2eb
     - sign-off PASS with the release bars, figures equal to the recorded run
     - +80.4 (SS)
     - 0
     - +7.9 (FF)
     - 0
     - 0 beyond stock rules
     - 8,637
     - 52,096

   * - :doc:`register-polarity`
     - 8cf750f
     - synthesis; detailed route with the 1.0 clocking
     - +3 (estimate); +65
     - 0
     - repaired, 10 ps kept
     - 0
     - 0 router violations
     - 6,742 (synthesis)
     - 30,167 cells; 45,559
   * - :doc:`clock-regions` (regions on the free clock)
     - before 3fd28e2
     - detailed route, final; sign-off power
     - +43
     - 0
     - repaired, 10 ps kept
     - 0
     - 0 router violations
     - 8,245
     - 40,105
   * - :doc:`clock-regions` (pipeline gate, gates whole)
     - 3fd28e2
     - detailed route, final; sign-off power
     - +49
     - 0
     - repaired, 10 ps kept
     - 0
     - 0 router violations
     - 8,550
     - 46,837
   * - :doc:`port-hold` (three attempts)
     - 3fd28e2 and later
     - detailed route, final
     - +7 to +65
     - 0
     - repaired, 10 ps kept
     - 0; attempt 2 first overflowed on one gcell edge, and passed with 15% in place of 20% reserved on M4 and M5
     - 0 router violations
     - 8,291 to 8,344
     - 40,479 to 41,516
   * - :doc:`clock-skew`
     - 0029e2e, 8489fc4, 66a17f4
     - rebuilt to the final stage
     - +67.6 to +77.3
     - 0
     - repaired, 10 ps kept
     - 0
     - 0 router violations
     - 8,637
     - 51,990 to 52,186

   * - :doc:`release-1.1`
     - 37ec125
     - sign-off PASS, both modes, every corner, from a clean checkout
     - +66.9 (SS)
     - 0
     - +6.4 (FF)
     - 0
     - 0 beyond stock rules
     - 8,277
     - 40,709

   * - :doc:`release-1.1` (release run)
     - af3a071
     - sign-off PASS with the release bars, figures equal to the recorded run
     - +66.9 (SS)
     - 0
     - +6.4 (FF)
     - 0
     - 0 beyond stock rules
     - 8,277
     - 40,709

   * - :doc:`peak-window`
     - 34ca2eb, 37ec125
     - sign-off power and IR only, at the peak window, on the released layouts
     - not run
     - not run
     - not run
     - not run
     - not run
     - 8,637 and 8,277
     - 52,096 and 40,709

   * - :doc:`peak-power` (clones sized by slew)
     - e1ea4d5
     - sign-off power and IR only, flow to the final stage
     - +57 (flow)
     - 0
     - repaired, 10 ps kept
     - 0
     - 0 router violations
     - 8,280
     - 40,722

   * - :doc:`peak-power` (hold repaired again on global routes)
     - e1ea4d5 with the route stage changed
     - flow to the final stage
     - +47 (flow)
     - 0
     - repaired, 10 ps kept
     - 0
     - 0 router violations
     - 8,318
     - 41,112

   * - :doc:`peak-power` (regions of 256, kept)
     - 4298034
     - sign-off power and IR only, flow to the final stage
     - +57 (flow)
     - 0
     - repaired, 10 ps kept
     - 0
     - 0 router violations
     - 8,158
     - 40,218

   * - :doc:`peak-power` (regions of 512)
     - 4298034 with regions of 512
     - sign-off power and IR only, flow to the final stage
     - +19 (flow)
     - 0
     - repaired, 10 ps kept
     - 0
     - 0 router violations
     - 8,199
     - 41,225

   * - :doc:`release-1.2`
     - 4298034
     - sign-off PASS, both modes, every corner, from a clean checkout
     - +63.5 (SS)
     - 0
     - +5.9 (FF)
     - 0
     - 0 beyond stock rules
     - 8,158
     - 40,218

   * - :doc:`release-1.2` (release run)
     - ac06501
     - sign-off PASS with the release bars, figures equal to the recorded run
     - +63.5 (SS)
     - 0
     - +5.9 (FF)
     - 0
     - 0 beyond stock rules
     - 8,158
     - 40,218

   * - :doc:`x6-trial-synthesis`
     - 6371e02
     - synthesis of the derivative
     - -12 (estimate)
     - n/a
     - not timed
     - n/a
     - n/a
     - 6,530
     - 33,744 cells

   * - :doc:`x6-floorplan` (placement)
     - 6371e02
     - placement repair, derivative
     - +41
     - 0
     - not timed
     - not routed
     - n/a
     - 7,975
     - 37,276

   * - :doc:`x6-floorplan` (global routes)
     - b103f47
     - global route and repair, derivative
     - +28
     - 0
     - repaired, 10 ps kept
     - 0
     - not routed
     - 8,630
     - 42,575

   * - :doc:`x6-floorplan` (IR estimate)
     - b103f47
     - IR estimate at placement, derivative
     - 
     - 
     - 
     - 
     - 
     - 
     - 12.11 mV VDD, 9.21 mV VSS

   * - :doc:`x6-setup` (run 1)
     - 6371e02
     - flow to the final stage, sign-off slack only
     - +38.0 (sign-off SS)
     - 0
     - +8.7 (sign-off FF)
     - 0
     - 0 router violations
     - 8,745
     - 44,006

   * - :doc:`x6-setup` (run 2, SRAM clocks led by 130 ps)
     - 6371e02 with the lead changed
     - flow, figures not kept
     - +5 (flow)
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept

   * - :doc:`x6-setup` (run 3, hold repair asked for 45 ps of setup)
     - 6371e02 with the hold repair changed
     - flow to the final stage
     - +36 (flow)
     - 0
     - repaired, 10 ps kept
     - 0
     - 0 router violations
     - 8,745
     - 44,006

   * - :doc:`x6-setup` (run 4, no padding after the tree either)
     - b103f47 with the tree stage changed
     - flow to the final stage
     - +31 (flow)
     - 0
     - repaired, 10 ps kept
     - 0
     - 0 router violations
     - 8,686
     - 43,309

   * - :doc:`x6-setup` (run 5, no padding on global routes)
     - b103f47
     - flow to the final stage, sign-off slack only
     - +72.8 (sign-off SS)
     - 0
     - +6.8 (sign-off FF)
     - 0
     - 0 router violations
     - 8,695
     - 43,447

   * - :doc:`x6-signoff`
     - a90f610 (design b103f47)
     - sign-off PASS of the derivative, both modes, every corner
     - +72.8 (SS)
     - 0
     - +6.8 (FF)
     - 0
     - 0 beyond stock rules
     - 8,695
     - 43,435

   * - :doc:`release-1.3` (first release run)
     - b0fcb54
     - sign-off of both levels with the release bars; the released level's record check failed
     - +63.5 and +72.8 (SS)
     - 0
     - +5.9 and +6.8 (FF)
     - 0
     - 0 beyond stock rules
     - 8,158 and 8,695
     - 40,218 and 43,435

   * - :doc:`release-1.3` (release run)
     - 2b311d8
     - sign-off PASS of both levels with the release bars
     - +63.5 and +72.8 (SS)
     - 0
     - +5.9 and +6.8 (FF)
     - 0
     - 0 beyond stock rules
     - 8,158 and 8,695
     - 40,218 and 43,435

   * - :doc:`eco1` (runs 1 to 4, pin buffers placed by the placer)
     - release 1.2's database, trial scripts
     - ECO routed, flow's timing
     - +25 to +40 (flow)
     - 0
     - -2.0 to +11.0 (flow)
     - 0
     - 0 router violations
     - 
     - 40,228

   * - :doc:`eco1` (runs 5 to 7, pin buffers on the nearest free sites)
     - release 1.2's database, trial scripts
     - ECO routed, flow's timing
     - +52.0 to +57.0 (flow)
     - 0
     - +11.0 (flow)
     - 0
     - 0 router violations
     - 8,161
     - 40,228

   * - :doc:`eco1`
     - 36d25a8
     - sign-off PASS of ECO 1, both modes, every corner, frozen check
     - +60.4 (SS)
     - 0
     - +6.9 (FF)
     - 0
     - 0 beyond stock rules
     - 8,161
     - 40,228

   * - :doc:`eco1` (release run of 1.4)
     - 4d6b075
     - sign-off PASS of both levels and ECO 1 with the release bars
     - +60.4 (SS, ECO 1)
     - 0
     - +6.9 (FF, ECO 1)
     - 0
     - 0 beyond stock rules
     - 8,161
     - 40,228

   * - :doc:`clock-trunk` (runs 1 to 12, trial builds)
     - trial scripts on release 1.3's placed design
     - tree stage estimate; runs 7 and 9 routed
     - +54.0 and +74.2 (flow, routed)
     - 0
     - +10.3 to +10.5 (flow, routed)
     - 0, run 12: 2 gcell edges
     - 0 router violations
     - 8,839 (run 7)
     - 44,607 (run 7)

   * - :doc:`clock-trunk` (runs 13 to 17)
     - 237d6c7 to 8169b6b
     - final, flow's timing
     - +26.2 to +79.5 (flow)
     - 0
     - +10.2 to +10.8 (flow)
     - 0
     - 0 router violations
     - 8,840 (run 17), 8,891 (run 13)
     - 43,592 to 44,566

   * - :doc:`clock-trunk`
     - 8169b6b
     - sign-off PASS of the derivative with its clock trunk, both modes, every corner
     - +68.4 (SS)
     - 0
     - +3.1 (FF)
     - 0
     - 0 beyond stock rules
     - 8,840
     - 43,797

   * - :doc:`clock-trunk` (release run of 1.5)
     - 0742417
     - sign-off PASS of both levels and ECO 1 with the release bars
     - +68.4 (SS, derivative)
     - 0
     - +3.1 (FF, derivative)
     - 0
     - 0 beyond stock rules
     - 8,840
     - 43,797

   * - :doc:`spare-cells` (runs 1 to 7, trial builds)
     - bec0f76 to 47e8063 and trial settings
     - final, flow's timing
     - +62 to +96 (flow)
     - 0
     - not read for every run; +11.2 in run 5b (flow)
     - 0
     - 0 router violations
     - 8,774 and 138 of spares (run 5b)
     - 43,315 to 44,056, and 1,200 spares

   * - :doc:`spare-cells`
     - 47e8063
     - sign-off PASS of the derivative with its spare cells, both modes, every corner
     - +84.1 (SS)
     - 0
     - +5.4 (FF)
     - 0
     - 0 beyond stock rules
     - 8,912 with the spares
     - 43,347, and 1,200 spares

   * - :doc:`spare-cells` (release run of 1.6)
     - bbd21a5
     - sign-off PASS of both levels and ECO 1 with the release bars
     - +84.1 (SS, derivative)
     - 0
     - +5.4 (FF, derivative)
     - 0
     - 0 beyond stock rules
     - 8,912 with the spares
     - 43,347, and 1,200 spares

   * - :doc:`eco2` (first recorded run)
     - 8ec5927
     - sign-off FAIL of ECO 2: two V1 cut shorts and one net with partial parasitics at the branches
     - +84.1 (SS)
     - 0
     - +5.4 (FF)
     - 0
     - 2 cut shorts
     - 8,912 with the spares
     - 43,347, and 1,200 spares, 4 of them used

   * - :doc:`eco2`
     - b882563
     - sign-off PASS of ECO 2, both modes, every corner, frozen check with M6 to M9 held
     - +84.1 (SS)
     - 0
     - +5.4 (FF)
     - 0
     - 0 beyond stock rules
     - 8,912 with the spares
     - 43,347, and 1,200 spares, 4 of them used

   * - :doc:`eco2` (release run of 1.7)
     - e676b38
     - sign-off PASS of both levels, ECO 1 and ECO 2 with the release bars, every record check 22 of 22
     - +84.1 (SS, ECO 2)
     - 0
     - +5.4 (FF, ECO 2)
     - 0
     - 0 beyond stock rules
     - 8,912 with the spares
     - 43,347, and 1,200 spares, 4 of them used

   * - :doc:`speed-grade` (first placement at 714 ps)
     - 448667e
     - placement repair of ``eumeces_prs_x6_fast``, 8,945.5 um2 of cells and SRAMs against 8,962
     - +34
     - 0
     - not timed
     - not routed
     - n/a
     - 8,048.5
     - 37,885, and 1,200 spares

   * - :doc:`speed-grade`
     - cbb39e5
     - sign-off PASS of the grade, both modes, every corner (recorded)
     - +59.1 (SS, sign-off)
     - 0
     - +10.1 (FF)
     - 0
     - 0 beyond stock rules
     - 8,855.6
     - 44,546, and 1,200 spares

   * - :doc:`speed-grade` (release run of 1.8)
     - 10694ed
     - sign-off PASS of the three levels, ECO 1 and ECO 2 with the release bars, every record check 22 of 22
     - +59.1 (SS, grade)
     - 0
     - +10.1 (FF, grade)
     - 0
     - 0 beyond stock rules
     - 8,855.6 (grade)
     - 44,546, and 1,200 spares (grade)

.. toctree::
   :hidden:

   first-synthesis
   first-placement
   ir-estimate
   scan-chains
   first-full-pass
   second-sign-off
   sram-derate
   hold-buffers
   enable-checks
   release-1.0
   register-polarity
   clock-regions
   port-hold
   clock-skew
   release-1.1
   peak-window
   peak-power
   release-1.2
   x6-trial-synthesis
   x6-floorplan
   x6-setup
   x6-signoff
   release-1.3
   eco1
   clock-trunk
   spare-cells
   eco2
   speed-grade
