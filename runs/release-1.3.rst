Release 1.3
===========

Release 1.3 hands off ``eumeces_prs_x6`` and keeps ``eumeces_prs`` as release 1.2. Its
commit copies the locked limits, in which the derivative's outline now stands (die area
19,674 to 19,676 um2), and changes no RTL, constraint or flow file, so both levels were
expected to sign off exactly as recorded.

First release run
-----------------

Commit b0fcb54 was cloned into an empty folder with the locked limits beside it, and each
level was built by ``make TOP=LEVEL`` (both side by side, 4 threads each, 11 minutes) and
signed off by ``make TOP=LEVEL signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release``, which is what
``make signoff`` runs for each level in turn. The derivative passed with every figure equal to
its recorded run. The released level failed one item:

.. code-block:: text

   FAIL  record       20 of 21 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_extractors
   SIGNOFF FAIL eumeces_prs (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Cause and fix
-------------

The workload has printed ``FIGURE extractors`` on both levels since commit 6371e02, which
brought the derivative. The released level's record was written by its recorded run at
4298034, before that, and the level was not signed off again afterwards, because its
netlists and DEF stayed byte for byte those of release 1.2. Every other figure of the run
equalled the record, setup (0.063482 ns), hold (0.00588 ns) and power (71.994 mW) included.

Commit 2b311d8 adds the figure by a recorded run of the bench alone (``signoff run
signoff/eumeces_prs.toml --only bench --record``), which renews only the bench's figures:
``bench_extractors`` became 4 and the other four bench figures were written with the values
they had. No other file changed.

Release run
-----------

Commit 2b311d8 was cloned into an empty folder and built and signed off as above. Both
levels built in 8 minutes side by side, and both gave SIGNOFF PASS with the release bars.
The sign-off runs took 46 and 49 minutes beside each other and beside the ECO's sign-off,
and the own checks 13 and 14 minutes.

.. code-block:: text

   eumeces_prs
   PASS  slack        36 of 36 items passed, 920 s
   PASS  power        4 of 4 items passed, 1824 s
           note: activity is counted from 28619 to 31940.6 ns of the run's 31956.4
   PASS  ir           2 of 2 items passed, 2096 s
   PASS  clocks       16 of 16 items passed, 2747 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS eumeces_prs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   eumeces_prs_x6
   PASS  slack        36 of 36 items passed, 924 s
   PASS  power        4 of 4 items passed, 2083 s
           note: activity is counted from 33968.5 to 37290.1 ns of the run's 37305.9
   PASS  ir           2 of 2 items passed, 2257 s
   PASS  clocks       16 of 16 items passed, 2934 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS eumeces_prs_x6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   setup/func/SS 0.072848 ns, u_back.u_tables.g_template[1].u_sram.u_macro/rd_out[23] to u_back.g_extractor[1].g_present.u_extractor.rank7_index[6]$_DFF_P_/D
   hold/func/FF 0.006794 ns, hdr_data[276] to u_front.window[276]$_DFF_P_/D
   drop/VDD 1.684 % (at most 2.4), 11.8 mV at u_back.u_tables.g_layout[5].u_sram.u_macro (143.425, 121.704)
   drop/VSS 1.7551 % (at most 2.4), 12.3 mV at u_back.u_tables.g_template[3].u_sram.u_macro (94.633, 124.392)
   slew/func/TT 45.606 ps (at most 60), u_back.g_extractor[5].g_present.u_extractor.rank8_candidate[1][15]$_DFF_P_/CLK; 0 of 14354 pins over
   port_skew/func/SS/clk_core 0.028341 ns (at most 0.04165), u_back.key_valid$_DFF_P_/CLK at 0.4002, mean 0.3718; 0 of 1578 port registers over

The derivative's figures at the release run against its recorded run of b103f47 (commit
a90f610, run record "Derivative sign-off"):

.. list-table::
   :header-rows: 1

   * - figure
     - recorded
     - release run
   * - extractors, headers a cycle, latency
     - 6, 1, 12 cycles
     - 6, 1, 12 cycles
   * - peak window
     - 33,968.5 to 37,290.1 ns
     - 33,968.5 to 37,290.1 ns
   * - synthesized cells
     - 33,732
     - 33,732
   * - die area, aspect
     - 19,675.3 um2, 1.19621
     - 19,675.3 um2, 1.19621
   * - core area, cell area
     - 19,071.6 um2, 8,695.1 um2
     - 19,071.6 um2, 8,695.1 um2
   * - wire length
     - 469,904 um
     - 469,904 um
   * - setup slack, SS
     - 0.072848 ns
     - 0.072848 ns
   * - hold slack, FF
     - 0.006794 ns
     - 0.006794 ns
   * - power at the peak window
     - 79.6661 mW
     - 79.6661 mW
   * - timed endpoints, exceptions, excepted endpoints
     - 60,880, 26, 324
     - 60,880, 26, 324
   * - throughput
     - 1.20048 Gpps
     - 1.20048 Gpps

The released level's synthesized netlist, final DEF and final netlist from this build are
byte for byte those of the build of release 1.2's commit ac06501.

Own checks
----------

``make signoff`` ran the project's own checks on each final design after sign-off:

.. code-block:: text

   eumeces_prs
   reset check: 0 errors in 149 clk_core and 22 clk_reg samples, 1 read acknowledged
   workload: enables of 10 SRAMs and 810 of 812 clock gates checked in every cycle   (each of ten runs)
   workload: peak window 28738.916 to 32060.504 ns, 3988 cycles, valid duty 1.0000,
             1.0000 reads per cycle of each of 10 SRAMs
   scan shift: 0 chains failed of 41, 6566 bits checked, 13934 flops checked
   floorplan: 17 passed, 0 failed        (placed design)
   floorplan: 16 passed, 0 failed        (routed design, utilization printed only)

   eumeces_prs_x6
   reset check: 0 errors in 149 clk_core and 22 clk_reg samples, 1 read acknowledged
   workload: enables of 12 SRAMs and 853 of 856 clock gates checked in every cycle   (each of ten runs)
   workload: peak window 34218.390 to 37539.978 ns, 3988 cycles, valid duty 1.0000,
             1.0000 reads per cycle of each of 12 SRAMs
   scan shift: 0 chains failed of 41, 6146 bits checked, 14354 flops checked
   floorplan: 17 passed, 0 failed        (placed design)
   floorplan: 16 passed, 0 failed        (routed design, utilization printed only)

``make`` had run the views' read-back check on both levels, and every run of it passed: on
the released level the functional SS model within 0.80 ps of the block's own timing and the
shift models within 0.95 ps, on the derivative within 1.37 and 1.50 ps.
