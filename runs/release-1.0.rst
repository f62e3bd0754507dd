Release 1.0
===========

The release candidate, commit 369e531, was cloned into an empty folder with the locked limits
beside it, built by ``make`` (synthesis to GDS, views, their read-back check, clock report)
and signed off by ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``, at 4 threads for the
flow. It holds the frozen outline, the SRAM derate from the kit's corner ratios, the scan
chains ordered by clock leaf and the enable check.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 446 s
   PASS  gatesim      20 of 20 items passed, 1080 s
   PASS  ir           2 of 2 items passed, 1159 s
   PASS  drc          3 of 3 items passed, 1223 s
   PASS  mutants      2 of 2 items passed, 1252 s
   PASS  sdc          23 of 23 items passed, 2076 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eumeces_prs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals include the frozen outline: a die of 19,030.8 um2 and an aspect of 1.197. The
project's own checks then passed on the same final design:

.. code-block:: text

   reset check: 0 errors in 149 clk_core and 22 clk_reg samples, 1 read acknowledged
   workload: enables of 10 SRAMs and 52 of 54 clock gates checked in every cycle
   scan chains: 13934 scan flops on 41 chains, longest 347, 0 findings
   scan shift: 0 chains failed of 41, 6566 bits checked
   floorplan: 17 passed, 0 failed        (placed design)
   floorplan: 16 passed, 0 failed        (routed design, utilization printed only)
   views-check: model SS: pass           (19 ports within 0.62 ps of the block's own timing)

.. list-table::
   :header-rows: 1

   * - figure
     - second sign-off (e0b8162)
     - release 1.0 (369e531)
   * - setup slack, SS, functional
     - +100.6 ps
     - +80.4 ps
   * - setup slack, SS, shift
     - +470.1 ps
     - +477.7 ps
   * - hold slack, FF, both modes
     - +8.8 ps
     - +7.9 ps
   * - placed instances
     - 56,229
     - 52,096
   * - cell area
     - 8,977 um2
     - 8,637 um2
   * - wire length
     - 378.4 mm
     - 398.9 mm
   * - power at the workload
     - 27.8 mW
     - 27.7 mW
   * - static drop, VSS and VDD
     - 10.5 mV and 9.0 mV
     - 10.5 mV and 9.0 mV
   * - clock skew, port registers' distance, clock slew at TT
     - 20.9 ps, 7.4 ps, 27.9 ps
     - 35.0 ps, 14.6 ps, 26.5 ps

Setup slack fell by 20 ps. The SRAM derate took 17 ps of it (+83.9 ps at commit 8489fc4,
run record "SRAM derate from the kit's corner ratios"), and the layout rebuilt with the leaf
order 3.5 ps more, on a path of the parser whose cause was not traced. Clock skew
grew from 20.9 to 34.5 ps with the layout rebuilt at commit 8489fc4 and stayed at 35.0 ps. The
port registers stay within 14.6 ps of the mean, inside the 30 ps that sign-off allows. The
cause of the larger skew was not analysed.

Release run
-----------

The release commit 34ca2eb adds only these records and documents to commit
369e531. It was cloned into an empty folder with the locked limits beside it, built by
``make`` and signed off by ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``, which
applies the release bars and compares the figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... setup_slack_ns=0.080373 hold_slack_ns=0.007917 ... power_mw=27.654 ... throughput_gpps=1.2005 die_aspect=1.197
   SIGNOFF PASS eumeces_prs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals the recorded run's. The own checks and the views check passed again with
the same lines as above.

Power and IR drop
-----------------

Sign-off's power and static drop come from the bench's workload run, which is the peak load
that the requirements name: a header in every cycle (back-to-back minimum frames), random
stacks and field values, and every extractor enabled. The enable check measured the SRAM
reads over the same run:

.. code-block:: text

   workload: sram reads per cycle 10.00 (10 SRAMs)

So every SRAM reads in every cycle, and the 2 mW a macro is taken at that rate (20.0 of the
27.7 mW). The worst drop is 10.51 mV on VSS and 8.97 mV on VDD, which scale to 13.1 and
11.2 mV at 1.25 times the power, against 21 mV. ``doc/ir_map.png`` draws both rails from this
run's per-pin voltages.

Worst paths
-----------

``runs/worst-paths.txt`` holds the excerpts, written by ``make runs/worst-paths.txt`` from the
run's timing reports.

- Functional setup at SS, +80.4, +82.2 and +83.3 ps: ``u_front.length[3]`` to
  ``u_front.u_parser.label_bottom_1[2]``, ``[1]`` and ``[0]``. The registered header length
  fans out through 12 levels of logic to the rank-1 check that each MPLS label lies within
  ``hdr_len`` before its bottom-of-stack bit counts. The length's inverter drives 15 fF. The
  next step would be a thermometer code of ``hdr_len`` in rank 0, so that each candidate's
  length check is one gate.
- Shift setup at SS, +477.7 ps: ``rst_core_n`` into its synchronizer, bounded by one
  ``clk_core`` period in both modes. The chains themselves have over 5 ns to spare at 10 ns.
- Hold at FF, +7.9 ps in both modes: ``hdr_data[590]`` into ``u_front.window[590]``. The
  minimum input delay of 0 counts from the mean arrival, and this rank-0 register is clocked
  24 ps after the reference register, so its delay cell (HB4) leaves 7.9 ps. Clocking the
  rank-0 registers earlier on a branch of their own would raise it and free most of the 934
  port hold buffers (run record "Instance count and hold buffers").

Not checked
-----------

Antenna rules (the kit has none), the SRAMs' inside (black boxes at their LEF pins, typical
timing with the corner derate, 2 mW each), DRC outside the 42 of 208 windows that the deck
samples, and shift-mode timing of the Liberty models, which cover the functional mode only.
