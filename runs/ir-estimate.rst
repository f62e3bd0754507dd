IR estimate at placement
========================

The flow's own grid analysis runs on the placed design with the real bump table: both nets
fed only at the M9 points under each feeding bump's 16 um pad, the sense bump at (60, 60)
feeding nothing. Logic power is estimated at 49.6 mW (activity 0.2 internal and 0.5 on inputs,
typical corner, a clock tree built for the estimate only), and each SRAM counts 2 mW. These
are estimates, not the workload's activity.

With M7 doubled only around the dead bump, the north-east layout tables were the hot spot:
15.7 mV on VDD and 12.7 mV on VSS, inside the 16.8 mV limit but with little room. M7 was also
doubled over the east third and the SRAM straps were halved in pitch (commit 1cd6728).

.. list-table::
   :header-rows: 1

   * - net
     - before
     - after
     - limit
   * - VDD
     - 15.7 mV
     - 11.7 mV (1.67%)
     - 16.8 mV (2.4%)
   * - VSS
     - 12.7 mV
     - 9.7 mV (1.39%)
     - 16.8 mV

The plan asked for M8 and M9 straps covering about 45% of each layer for each net. The kit
allows straps of at most 2 um with 1 um beside any edge, so about a third is the most a net
can have. The grid uses 1.5 um straps at a 5 um pitch, 30% for each net. Sign-off's drop at
the workload's power is still to come.
