Second whole sign-off
=====================

The second whole run (commit e0b8162, flow at 8 threads, then ``signoff run --record``) took
the fixes of the first full pass: the constant ``key_status`` bits listed as allowed, the
unmatched shift-mode crossing entry dropped, and repair on global routes keeping 40% of the
slew limit in hand for the ``scan_en`` tree. It ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    5 of 5 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eumeces_prs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass (9d78889)
     - second (e0b8162)
   * - setup slack, SS
     - +102.6 ps
     - +100.6 ps
   * - hold slack, FF
     - +8.6 ps
     - +8.8 ps
   * - worst slew at a flop SE pin, SS
     - 0.445 ns (limit 0.32)
     - within the limit
   * - placed cells
     - 56,190
     - 56,229
   * - cell area
     - 8,973 um2
     - 8,977 um2
   * - power at the workload
     - 27.8 mW
     - 27.8 mW
   * - static drop
     - 10.5 mV (1.50%)
     - 10.5 mV (1.50%)
   * - clock skew, port skew, clock slew at TT
     - 21.1 ps, 7.4 ps, 27.8 ps
     - 20.9 ps, 7.4 ps, 27.9 ps

The project's own checks ran on the same final design: the four-state reset check on the
synthesized and the final netlist (0 errors), the chain trace and shift through all 41 chains
of the final netlist (0 findings, 6,566 bits), and the floorplan check on the placed design
(16 of 16) and on the routed design (15 of 15, utilization printed only: 53.8% after the tree
and repair against 46.0% at the floorplan).

Not judged by this run: antenna rules (the kit has none), the SRAMs' inside (black boxes taken
at their LEF pins, typical-only timing with a 10% derate, 2 mW each), and DRC outside the 42 of
208 windows that the deck samples.
