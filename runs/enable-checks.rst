Clock-gate and SRAM enable checks
=================================

Four mutants survived sign-off's mutant check at commit e0b8162:

.. code-block:: text

   13,all,survived,,rtl/prs_control.sv:54: u_control.reg_reset stuck at 0
   95,control,survived,,rtl/prs_tables.sv:77: u_back.u_tables.g_template[1].u_sram.enable stuck at 1
   100,control,survived,,"rtl/prs_tables.sv:77: 'access_now && template_target[e]' stuck at 1 in ... g_template[3].u_sram.enable"
   106,control,survived,,"rtl/prs_merge.sv:38: u_back.rank6_valid stuck at 1 in 'rank6_valid || core_reset', in the logic of u_back.u_merge.u_rank7_gate.enable"

Mutants 95, 100 and 106 turn an SRAM read or a rank's clock on in cycles where nothing uses
them, so they only cost power. The specification now states, cycle by cycle, when each
rank's clock gate is enabled and when each SRAM's enable is high (pipeline section, commit
8489fc4), which makes both checkable.

Check
-----

The first version bound probes to the gate and SRAM cells from inside the sign-off bench.
Sign-off's design check refused it:

.. code-block:: text

   fail bench/inside: 3 places where the bench reaches inside the design: tb/prs_enable_probe.sv:86 bind ICGx1_ASAP7_75t_L, ...

The check therefore stands in a second bench, ``prs_enable_tb``, that instantiates the
sign-off bench unchanged and binds its probes to every ``ICGx1_ASAP7_75t_L``,
``fakeram7_64x28`` and ``fakeram7_64x21`` instance. Each probe names its unit from its
instance path, which works on the RTL and on the flat netlists. The expected enables come
only from what the bench drove at the pins: the valid chain of 12 ranks, both reset
synchronizers and every register access from ``reg_req`` to ``reg_ack``. In every cycle of all
ten runs it holds the 33 rank gates, the 16 rule gates, the staged-word gate, the core's
access gate, the held-access gate on ``clk_reg`` and the ten SRAM enables to the
specification. The two read-word gates are not checked, because the specification does not
state their enables. ``make enable-check`` runs it in the simulator on the RTL (in CI), and
``make signoff`` runs it on the final netlist.

The sign-off bench also gained a port check: ``reg_rdata`` is zero whenever ``reg_ack`` is
low.

Results
-------

Each mutant was written into a copy of the RTL and run:

.. list-table::
   :header-rows: 1

   * - mutant
     - first failure
   * - 95, 100 (an SRAM enable stuck on)
     - ``BENCH FAIL workload, core cycle 4: ce_in of ...g_template[0].u_sram.u_macro... is high with no header in rank 5 and no access to it``
   * - 106 (the rank-7 gate stuck open)
     - ``BENCH FAIL workload, core cycle 40: enable of ...u_merge.u_rank7_gate.u_icg... is 1, expected 0 for rank 7``
   * - 13 (the register reset stuck off)
     - ``BENCH FAIL reg_reset, core cycle 33446: enable of ...u_reg_port.u_held_gate.u_icg... is 0, expected 1``

The unchanged RTL and the final netlist pass all ten runs:

.. code-block:: text

   workload: sram reads per cycle 10.00 (10 SRAMs)
   workload: enables of 10 SRAMs and 52 of 54 clock gates checked in every cycle

The workload run thus reads every SRAM in every cycle, as the peak load that sign-off's
power and IR figures rest on requires.

Still open
----------

Sign-off's own mutant check cannot see the second bench, so it still lists the four mutants
as survivors. Its bars are met (29 of 30 and 17 of 20). Mutant 13 shows at no port from the
all-ones start that the mutant check uses: synthesis folds the register reset into the
synchronized request, so the mutant changes only the enables of the held-access gate and of
the port's read-word gate, and every request reloads the held registers. The new port check
catches it from 2 of 6 random starts in a trial, and the gate check catches it from every
start.
