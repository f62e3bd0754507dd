Release 1.1
===========

The design of release 1.1, commit 37ec125, was cloned into an empty folder with the locked
limits beside it, built by ``make`` (synthesis to GDS, views, their read-back check, clock
report) in 6 minutes at 4 threads, and signed off by ``make signoff SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record``. The final DEF of that build was byte for byte the DEF of the
working build on which a trial sign-off had run before.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 468 s
   PASS  power        4 of 4 items passed, 1371 s
   PASS  ir           2 of 2 items passed, 1634 s
   PASS  gatesim      20 of 20 items passed, 1643 s
   PASS  drc          3 of 3 items passed, 1727 s
   PASS  mutants      2 of 2 items passed, 1786 s
   PASS  clocks       16 of 16 items passed, 2433 s
   PASS  sdc          23 of 23 items passed, 2435 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eumeces_prs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks then passed on the same final design:

.. code-block:: text

   reset check: 0 errors in 149 clk_core and 22 clk_reg samples, 1 read acknowledged
   workload: enables of 10 SRAMs and 1235 of 1238 clock gates checked in every cycle  (each of ten runs)
   scan chains: 13934 scan flops on 41 chains, longest 347, 13934 probed with inversions
                from build/eumeces_prs/views/eumeces_prs_chains.txt, 0 findings
   scan shift: 0 chains failed of 41, 6566 bits checked, 13934 flops checked
   floorplan: 17 passed, 0 failed        (placed design)
   floorplan: 16 passed, 0 failed        (routed design, utilization printed only)
   views-check: every run passes; 38 functional arcs within 0.92 ps, 168 shift arcs a corner
                within 1.47 ps of the block's own timing

The enable check leaves out the three read-word gates, whose enable the specification does
not state. ``make signoff`` took 58 minutes, 20 of them in the enable check.

Release 1.0 and 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (369e531)
     - release 1.1 (37ec125)
   * - setup slack, SS, functional
     - +80.4 ps
     - +66.9 ps
   * - setup slack, SS, shift
     - +477.7 ps
     - +351.2 ps
   * - hold slack, FF, both modes
     - +7.9 ps
     - +6.4 ps
   * - synthesized cells
     - 40,232
     - 30,134
   * - placed instances
     - 52,096
     - 40,709
   * - inverters at flop outputs
     - 10,464
     - 902
   * - clock gates, with clones
     - 54
     - 1,238
   * - clock tree and region buffers
     - 866
     - 208
   * - hold buffers (scan links, copies between ranks, header ports)
     - 6,569 (1,587, 4,012, 934)
     - 4,148 (1,449, 1,194, 1,410)
   * - cell area
     - 8,637 um2
     - 8,277 um2
   * - wire length
     - 398.9 mm
     - 412.3 mm
   * - power at the workload
     - 27.65 mW
     - 28.22 mW
   * - outside the 20.0 mW SRAM estimate
     - 7.65 mW
     - 8.22 mW
   * - clock cells at the workload (sign-off's clock power)
     - 1.65 mW
     - 1.98 mW
   * - static drop, VSS and VDD
     - 10.51 mV and 8.97 mV
     - 10.51 mV and 8.97 mV
   * - clock latency and skew, SS
     - 267.4 ps and 35.0 ps
     - 387.4 ps and 51.7 ps
   * - port registers' distance from the mean, SS
     - 14.6 ps
     - 19.7 ps
   * - clock slew at TT (limit 60 ps)
     - 26.5 ps
     - 57.6 ps
   * - mutants caught (all, control)
     - 29 of 30, 17 of 20
     - 29 of 30, 16 of 20

The worst setup path is now an SRAM read at SS, from ``rd_out`` of template 1 into
``rank7_index`` of its extractor (``runs/worst-paths.txt``), and the worst hold path a header
input at FF (``hdr_data[641]`` into rank 0). The read path ends in three hold buffers, about
90 ps at SS, that repair put there for the same path's hold at FF: the SRAMs are clocked 90 ps
ahead of the mean, which the writes' hold and the reads' setup share, and the fast SRAM
output then comes early. A lead chosen for each SRAM from both of its paths is what would be
tried next; it was not run. The slew of 57.6 ps stands at the flops of a gate clone in
the parser. The latency grew by 120 ps with the pipeline gate, the tree below it and the
region level; the record "Port registers ahead of the mean" gives what that costs.

Targets
-------

The placed count (11,387 below release 1.0), the setup slack (+66.9 ps against +42 ps) and
hold with the repair target unchanged are met. The power target is missed: 28.22 mW against
27.654 mW, and 8.22 mW outside the estimate against 6.89 mW. The attempts, in the record
"Clock gates by region and the pipeline gate":

.. list-table::
   :header-rows: 1

   * - layout
     - placed instances
     - outside the SRAM estimate
   * - release 1.0
     - 52,096
     - 7.65 mW
   * - 1: pipeline gate above whole rank gates
     - 46,837
     - 8.01 mW
   * - 2: gates cloned by region on the free clock
     - 40,105
     - 11.52 mW
   * - 3: gates cloned by region below the pipeline gate (kept)
     - 40,709
     - 8.22 mW
   * - 3 with regions of 256 flops
     - 40,135
     - 7.96 mW (not kept: the SRAM read path kept +6 ps in the flow)

The workload writes the SRAMs and rules for most of its 32 us, so ``hdr_valid`` is high in
10.4% of it while ``hdr_data`` switches in every cycle. Flops take 4.1 mW, the input buffers
0.6 mW and the header ports' hold buffers switch in every cycle. Without the inverters
between ranks, whole rank gates need twice the hold buffers; clones remove them but add
1,200 gate clock pins and 137 region nets, which cost more than the inverters did. The count
target and the power target were not both met by any layout that was tried.

Release run
-----------

The release commit af3a071 changes no file of commit 37ec125 that the layout or sign-off
reads: it adds these records and documents, the hand-off picture's colour for clock gates and
a file that the two equivalence jobs share. It was cloned into an empty folder with the
locked limits beside it, built by ``make`` and signed off by ``make signoff SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--release``, which applies the release bars and compares the figures with
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 775 s
   PASS  drc          3 of 3 items passed, 1281 s
   PASS  gatesim      20 of 20 items passed, 1304 s
   PASS  mutants      2 of 2 items passed, 1392 s
   PASS  power        4 of 4 items passed, 1496 s
   PASS  ir           2 of 2 items passed, 1665 s
   PASS  clocks       16 of 16 items passed, 2488 s
   PASS  sdc          23 of 23 items passed, 2491 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS eumeces_prs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equalled the recorded run's. The own checks and the views check passed again on
the same design, with the lines given above. CI (``make ci``) passed from clean clones of
37ec125 and af3a071, in 15 minutes each.
