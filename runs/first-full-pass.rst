First full pass
===============

The first pass from a clean checkout to GDS (commit 9d78889, ``make gds clock-report`` and
then ``make signoff`` at 8 threads) took about 10 minutes for the flow and 35 minutes for
sign-off. It ran with four extractors and ten SRAMs.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup slack (flow, SS)
     - instances
     - cell area (um2)
     - utilization
   * - placement repair
     - +74 ps
     - 43,172
     - 7,827
     - 47.4%
   * - clock tree, setup and hold repair
     - +32 ps
     - 52,832
     - 8,721
     - 52.4%
   * - global route and repair
     - +74 ps
     - 55,121
     - 8,894
     - 53.3%
   * - detailed route, fill, final
     - +88 ps
     - 56,200
     - 8,973
     - 53.8%

Global routing had no overflow before or after repair, and detailed routing ended with no
router violation, no wiring fault and no antenna violation. The SRAM clock pins were taken
off the tree while it was built and then fed 30 to 40 ps ahead of the flops. The clock
report of the final database:

.. code-block:: text

   clock     corner registers    min_ps   mean_ps    max_ps   skew_ps port_regs port_dev_ps window_ps
   clk_core  SS         13851     264.5     272.8     286.9      22.3      1576         7.7      41.7
   clk_core  FF         13851     150.8     156.6     167.1      16.4      1576         7.8      41.7
   clk_reg   SS            83     123.1     123.6     125.1       2.0        80         1.4     250.0

Sign-off
--------

The run ended ``SIGNOFF FAIL`` with 25 checks passed and four failed:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail constant_output: 7 constant outputs not listed under [[allow]] what = "constant_output":
         key_status[13], key_status[14], key_status[15], key_status[4], key_status[5] and 2 more
   FAIL  crossings    5 of 6 items passed
         fail other/rst_core_n: rst_core_n, rst_reg_n: matches no crossing that an earlier entry has not taken
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 8 pins over; worst u_front.u_parser.flags[2]$_DFF_P_/SE 0.4449 ns (at most 0.32)
   ERROR record       runs/signoff.csv has no row for eumeces_prs

Slack passed in both modes at every corner: +102.6 ps of setup at SS and +8.6 ps of hold at
FF. DRC, LVS, routing, IR, power, gate simulation, equivalence, coverage and mutants passed.

Diagnosis and fixes
-------------------

- The constant outputs are the field-taken bits of extractors 4 to 7, which four extractors
  leave out, and the three unused status bits. The specification holds them at zero, so they
  are listed as allowed with that reason.
- The crossing entry for the reset pins in the ``shift`` mode matched nothing, because the
  crossing search does not read that mode. The entry was dropped.
- Repair on global routes met the slew limit on the ``scan_en`` tree by the flow's estimate,
  but the extracted wires left eight SE pins at 0.44 ns against 0.32 ns at SS. Repair on
  global routes now keeps 40% of the slew limit in hand (commit e0b8162).
- The run was not recorded. The next whole run is made with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS
     - +102.6 ps
   * - hold slack, FF
     - +8.6 ps
   * - clock skew, clock slew at TT
     - 21.1 ps, 27.8 ps
   * - placed cells (sign-off count)
     - 56,190
   * - power at the workload (10 SRAMs at 2 mW each, an estimate)
     - 27.8 mW
   * - static drop
     - 10.5 mV (1.50%) against 2.4%
   * - throughput
     - 1.2005 Gpps against 1.19
   * - DRC markers beyond the stock rules
     - 0 (42 of 208 windows checked)
