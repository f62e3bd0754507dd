SRAM derate from the kit's corner ratios
=======================================

The SRAMs have a typical view only. Up to commit e0b8162 the constraints gave their delays a
10% derate at every corner, which is less than the kit's own cells move between corners. The
kit's sequential Liberty files were read for the LVT DFFHQNx1 (clock to output over its whole
7 x 7 table of input slew and load):

.. list-table::
   :header-rows: 1

   * - edge
     - SS / TT
     - FF / TT
   * - rising
     - 1.376 to 1.515 (mean 1.443)
     - 0.703 to 0.763 (mean 0.731)
   * - falling
     - 1.409 to 1.459 (mean 1.433)
     - 0.712 to 0.752 (mean 0.738)

The largest and smallest ratios, with the 5% variation on top, give 1.60 late and 0.66 early
on every SRAM delay, and 1.60 on the setup check of every SRAM input. The hold check keeps the
view's 50 ps, since the fast corner's ratio would shrink it. Both factors apply at every
corner. The kit's flop setup and hold tables were not used for the checks, because they hold
values of 1 to 25 ps, some negative, whose ratios between corners range from 0.35 to 1.55 and
carry no meaning for a 50 ps check. The derivation stands in the functional constraints and
in the specification's clocking section (commit 8489fc4).

The worst SRAM paths were read with ``make sram-paths`` (one corner a session, parasitics
extracted from the routed layout):

.. list-table::
   :header-rows: 1

   * - path
     - 10% derate, layout of e0b8162
     - new derate, same layout
     - new derate, layout repaired with it (8489fc4)
   * - read, setup at SS
     - +130.8 ps
     - +21.8 ps
     - +82.1 ps
   * - write, setup at SS
     - +100.5 ps
     - +70.5 ps
     - +102.0 ps
   * - read, hold at FF
     - +125.9 ps
     - +73.6 ps
     - +79.6 ps
   * - write, hold at FF
     - +26.3 ps
     - +26.3 ps
     - +25.8 ps

The read path runs from ``rd_out`` of a template SRAM through the parity check and the byte
index adder into ``rank7_index`` of its extractor. Its SRAM delay grew from 240 to 349 ps, so
the old layout kept only 21.8 ps. The flow repairs with the same constraints, and the rebuilt
layout gained the 60 ps back on that path at the cost of a few upsized cells. The write path
ends at the parity bit ``wd_in[27]``, whose check grew from 50 to 80 ps. Hold on the write
inputs is set by the 50 ps hold of the view and did not move.

The whole sign-off of the layout of commit 8489fc4 ran every check but the function group
(design, bench, coverage, mutants and gate simulation), whose testbench was being extended at
the time. All 22 checks that it ran passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1136 s
           note: paths that touch fakeram7_64x21, fakeram7_64x28 are estimates: the timing views are typical only
   SIGNOFF PARTIAL eumeces_prs (not signed off): 22 passed; not applicable: frozen, antenna; not run: design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - 10% derate (e0b8162)
     - kit ratios (8489fc4)
   * - setup slack, SS, functional
     - +100.6 ps
     - +83.9 ps
   * - hold slack, FF
     - +8.8 ps
     - +8.6 ps
   * - worst setup path
     - ``access_wdata[1]`` to the parity bit of a template SRAM
     - a template SRAM's ``rd_out[25]`` to ``rank7_index[6]`` of its extractor
   * - power at the workload
     - 27.8 mW
     - 27.8 mW

The SRAM read path became the worst path of the block. Its SRAM delay is 349 ps of the
753 ps from the SRAM's clock pin to the capture register, and the adder of anchor and field
offset takes the rest.

Not checked: the SRAMs' real behaviour across corners. The derate is an estimate taken from
the kit's flops, and the paths through the SRAMs stay estimates.
