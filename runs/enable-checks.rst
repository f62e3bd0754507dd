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

Held pipeline gate of the 1.4 GHz grade
---------------------------------------

The grade ``eumeces_prs_x6_fast`` sets ``HELD_PIPE_GATE``, so the rank gates of ranks 1 to 11
hang on a second pipeline gate, ``g_held_gate.u_pipe_held_gate``, whose enable is any held
valid bit of ranks 0 to 10 or the synchronized core reset. The layout copies both pipeline
gates, and a rank gate clone of any rank may hang below either kind of copy. The two kinds
differ only in a cycle in which a header enters an empty pipe. The check therefore holds
every gate named ``u_pipe_held_gate`` to the held enable and the ``u_pipe_gate`` copies to the
full enable. A rank gate must match both kinds where they agree, shows its kind by its edges
in the first cycle where they differ, and must keep to that kind for the rest of the run.
A rank-0 gate must follow the full kind, and so must every rank gate of a level without the
held gate. A held gate missing from a level that sets the parameter fails the check, as does
one found in a level that does not. The pipeline gates are judged before the rank gates, so
the first failure names a faulty pipeline gate rather than the rank gates it leaves without
edges.

The runs were made on the RTL of the working tree on top of commit 29a764a. The check of
commit 29a764a was run on the workload and core-reset runs only, and the new one on all ten
runs of each level:

.. list-table::
   :header-rows: 1

   * - level
     - check of commit 29a764a
     - new check
   * - ``eumeces_prs_x6_fast``
     - fails: ``u_pipe_held_gate`` has no stated enable, and rank gates 1 to 11 see no edge
       when the first header enters (core cycle 47894 of the workload run)
     - passes, 60 of 62 gates, 1 rank gate below the full pipeline gate and 38 below the held one
   * - ``eumeces_prs_x6``
     - passes, 59 of 61 gates
     - passes, 59 of 61 gates, 39 rank gates below the full pipeline gate
   * - ``eumeces_prs``
     - passes, 53 of 55 gates
     - passes, 53 of 55 gates, 33 rank gates below the full pipeline gate

.. code-block:: text

   workload: enables of 12 SRAMs and 60 of 62 clock gates checked in every cycle, 39 rank gates below the full pipeline gate 1, the held one 38, not shown 0

Faulty copies of the grade's RTL fail all ten runs:

.. list-table::
   :header-rows: 1

   * - copy
     - first failure
   * - held gate enabled by ``hdr_valid`` alone
     - ``BENCH FAIL workload, core cycle 4: enable of ...g_held_gate.u_pipe_held_gate.u_icg... is 0, expected 1 with rank gates enabled 111111111111``
   * - held gate enabled by ``hdr_valid`` or the core reset
     - ``BENCH FAIL workload, core cycle 47894: enable of ...g_held_gate.u_pipe_held_gate.u_icg... is 1, expected 0 with rank gates enabled 000000000001``
   * - rank 0's gate on ``pipe_held_clk``
     - ``BENCH FAIL workload, core cycle 47894: ...u_front.g_gate[0].u_gate.u_icg... saw no clock edge with only the full pipeline gate on, and rank 0 needs it``

The first copy fails in the first checked cycle because it stops the rank gates' clock
during the core reset. The workload run alone also failed with ``no held pipeline clock gate
found`` when the grade's held gate was removed, and with ``1 held pipeline clock gates found in
a level without one`` when the gate was kept and the parameter cleared. No faulty copy
exercised a rank gate that changes kind during a run, and the netlists were not run.
