ECO 2
=====

Release 1.7 makes ``eumeces_prs_x6`` take type field 0x9100 as a VLAN TPID at 12 and 16, as
a functional metal-only change on release 1.6's routed database. The new level is
``eumeces_prs_x6_eco2``. Its RTL, model and testbench are release 1.6's with
``eco/tpid_9100.patch`` applied in the ECO's build folder, and its synthesis is that patched
RTL under the level's own settings.

Scope
-----

Sign-off's equivalence of release 1.6's final netlist against the synthesized patched RTL
(``signoff run signoff/eumeces_prs_x6_eco2.toml --only equiv -D layout=eumeces_prs_x6``)
fails on 16 of the 14,354 registers, all in rank 1 of the parser:

.. list-table::
   :header-rows: 1

   * - register of ``u_front.u_parser``
     - bits
   * - ``vlan_count_1``
     - 2
   * - ``ethertype_place_1``
     - 3
   * - ``ethertype_found_1``, ``truncated_1``
     - 1 each
   * - ``type_ipv4_1``, ``type_ipv6_1``, ``type_mpls_1``
     - 1 each
   * - ``label_fits_1``, ``label_bottom_1``
     - 3 each

This is the cone that the plan expected from ``is_tpid[0]`` and ``is_tpid[1]``.

The netlist patch
-----------------

In release 1.6's final netlist each place's compare ends in an AO32 gate (``_35644_`` at 12,
``_35662_`` at 16), one of whose products is the 0x88A8 term and the other the 0x8100
compare, built from a zero low byte and the upper byte 0x81. The net that holds the upper
nibble 8 (``!b12 & !b13 & !b14 & b15``) enters that compare at pin A of the AND5 ``_35643_`` at
12 and at pin A2 of ``_35662_`` at 16. 0x9100 is 0x8100 with bit 12 set, so the
patch moves that pin to ``!b13 & !b14 & b15``, which takes both, while the 0x88A8 product is
left as it is. That is NOR2(NAND2(QN13, QN14), QN15) on the window registers' inverted
outputs, two cells a place and four in all:

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - output net
     - inputs
   * - ``spare_0_4_3``
     - NAND2x1
     - ``eco_tpid_12_zeros``
     - ``_13152_``, ``_13153_``
   * - ``spare_0_4_9``
     - NOR2x1
     - ``eco_tpid_12_term`` (to ``_35643_/A``)
     - ``eco_tpid_12_zeros``, ``_13154_``
   * - ``spare_0_4_8``
     - NAND2x1
     - ``eco_tpid_16_zeros``
     - ``_13120_``, ``_13121_``
   * - ``spare_0_4_15``
     - NOR2x1
     - ``eco_tpid_16_term`` (to ``_35662_/A2``)
     - ``eco_tpid_16_zeros``, ``_13122_``

Cluster 0_4 at (10, 95) um is the nearest to the window registers of bytes 12 to 17 (x 1 to
9 um, y 103 to 106 um). Its 9 two-input gates (3 NAND2, 2 NOR2, 2 AOI22, 2 OAI22) cover the
two NAND2 and two NOR2, and the patch uses no INV or BUF. The cluster's NOR2 are used up.

``eco/tpid_9100.tcl`` finds every object by query. It builds the truth table of each net in
the compare's cone over the 16 bits of the field (65,536 points, from the Liberty functions),
finds the net that holds the old compare and the one input pin whose term drops bit 12 to
give the new compare, and proves the new table after the edit. It takes the spares from the
level's spare map by the wire that they need, cuts them from their tie nets and wires them in.

The changed cone was timed with the patch in before any detailed route. Worst setup slack at
SS through the insertion pin, in ps:

.. list-table::
   :header-rows: 1

   * - field
     - pin
     - release 1.6, extracted
     - release 1.6, global route
     - ECO, global route
     - ECO, routed and extracted
     - hold at FF, ECO routed
   * - 12
     - ``_35643_/A``
     - 164.9
     - 153.6
     - 170.8
     - 167.9
     - 97.8
   * - 16
     - ``_35662_/A2``
     - 262.2
     - 257.7
     - 263.3
     - 259.5
     - 85.6

The new term is shallower than the old AND4, so the cone gains slack, and the worst path of
the block does not run through it.

Routing
-------

The router moves neighbours and the clock trunk even when their wires are fixed, so the
changed nets are routed in a scratch session (``eco/eco_route.tcl``) from the patched DEF in
which every other net is special, with its shapes. Only the 14 changed nets are routed, on M2
to M5, and their wiring is spliced into the patched DEF (``eco/eco_final.tcl``). The six
register outputs that gain a load keep their old wires, some of which run on M6; in the
scratch session they are held under another name and only a branch from the register to the
spare is routed. The splice compares every other entry with release 1.6's final DEF:

.. code-block:: text

   COMPONENTS: 110618 entries equal to the level's, 0 changed, 0 outside the ECO
   PINS: 1679 entries equal to the level's, 0 changed, 0 outside the ECO
   SPECIALNETS: 2 entries equal to the level's, 0 changed, 0 outside the ECO
   NETS: 44994 entries equal to the level's, 14 changed, 0 outside the ECO
   BLOCKAGES: 5 entries equal to the level's, 0 changed, 0 outside the ECO
   clock nets: 1025 of 1025 equal to the level's

Shapes of the 14 changed nets by layer, release 1.6 against the ECO:

.. list-table::
   :header-rows: 1

   * - layer
     - release 1.6
     - ECO
   * - M2 (wires, patches)
     - 79, 12
     - 93, 12
   * - M3
     - 79, 2
     - 104, 2
   * - M4
     - 35, 0
     - 52, 1
   * - M5
     - 8, 4
     - 11, 4
   * - M6
     - 2
     - 2, the same shapes
   * - VIA12, VIA23, VIA34, VIA45
     - 70, 77, 55, 12
     - 80, 104, 83, 18
   * - VIA56
     - 4
     - 4, the same vias

.. image:: ../doc/x6_eco2.png
   :alt: the used spares of cluster 0_4 and the new wires of ECO 2 over the layout

The picture (``make TOP=eumeces_prs_x6_eco2 doc/x6_eco2.png``, ``flow/eco_picture.py``,
commit bc3646c, drawn from a build of that commit, whose final DEFs are those of the release
run below) compares the ECO's final DEF with release 1.6's: every component in
the same place, and 14 nets whose connections or wiring differ. It draws the new wire by
layer, the wire that stays on those nets in grey and the removed wire in black, over the die,
a close view of the changed area (1.4 to 16.4 um east, 93.0 to 107.6 um north) and the used
spares. Its counts agree with the table above: 39, 47, 29 and 6 new vias above M1 to M4
against 29, 20, 1 and 0 removed, 10, 27, 28 and 6 more in all; 15.4, 57.7, 15.5 and 14.8 um
of new wire on M2 to M5 and 10.1 um removed, the tie wires of the spares' inputs and the
old term nets ``_16240_`` and ``_16255_``, which lost their loads. The six tapped register
outputs lose no wire or via.

The masks that change are M1 to M5 and V1 to V4 (the spares' input pins leave their tie
wires on M1 and M2). The clock nets, the trunk's among them, are equal entry for entry, and
M6 to M9 and V5 to V8 are unchanged. The scratch session's detailed route ended with 0
violations among the routed nets and no antenna violation. Its last check lists 67 markers,
each between a held copy of an old wire and a pin that the copy reaches in the real design
(the copy is another net in the scratch session), so they do not exist in the final DEF;
sign-off's routing and DRC checks of the final layout pass.

The first recorded sign-off (commit 8ec5927) held the old shapes over the driver pin out of
the scratch session, and the branch took a second access there. It failed on two V1 cut
shorts (``_13120_`` at (6.291, 103.905) um, ``_13152_`` at (4.941, 103.725) um) and on an
extraction of ``_13120_`` with partial parasitics. Holding every old shape (commit 0ce1b04)
made the branch keep its spacing from the old vias, and the routing, parasitics, DRC and
frozen checks passed.

Sign-off
--------

The recorded sign-off of commit b882563 (``make TOP=eumeces_prs_x6_eco2 signoff
SIGNOFF_FLAGS=--record``) gave SIGNOFF PASS in both modes at every corner:

.. code-block:: text

   PASS  frozen       15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   slack setup/func/SS 0.084052 ns (at least 0)
   slack hold/func/FF 0.005426 ns (at least 0), hdr_data[661] to u_front.window[661]$_DFF_P_/D
   ir drop/VDD 1.7866 % (at most 2.4), 12.5 mV
   ir drop/VSS 1.7706 % (at most 2.4), 12.4 mV
   SIGNOFF PASS eumeces_prs_x6_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst setup and hold paths are release 1.6's and do not run through the changed cone.
The electrical check passed with no slew, capacitance or fanout violation. The make target's
own checks that follow passed but for the spare report, on its reach, as below. An earlier
recorded run of commit 0ce1b04, before the bench change under "Tests of the change", gave the
same verdict and figures.

The frozen check, from release 1.6's final DEF, gave cells_added, cells_removed,
cells_resized and cells_moved all 0, and passed ports, pins, pin order, outline, placement,
base layers, clock tree and the layers M6 to M9 and V5 to V8.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - ECO 2
   * - setup slack at SS, functional
     - +84.1 ps
     - +84.1 ps
   * - hold slack at FF
     - +5.4 ps
     - +5.4 ps
   * - peak power and drop
     - 81.03 mW, 1.79% (VDD) and 1.77% (VSS)
     - 81.03 mW, 1.79% (VDD) and 1.77% (VSS)
   * - synthesized cells
     - 33,732
     - 33,758 (patched RTL)
   * - SLVT share (final stage's figures.txt, ``slvt_pct``)
     - 0.45%
     - 0.45%
   * - worst setup slack through the insertion pin at 12, SS, extracted
     - 164.9 ps
     - 167.9 ps
   * - worst setup slack through the insertion pin at 16, SS, extracted
     - 262.2 ps
     - 259.5 ps
   * - used spares
     - 0 of 1,200
     - 4 of 1,200, all in cluster 0_4 (two NAND2, two NOR2)
   * - reach of NOR2 (spare report)
     - 20.01 um, from all 50 clusters
     - 29.40 um, from 49 clusters (cluster 0_4's are used up)
   * - reach of every other function (spare report)
     - 20.01 um, from all 50 clusters
     - 20.01 um, from all 50 clusters

Release 1.6's spare report gives no reach by function; its figure is the clusters' reach,
20.01 um, since the same report finds every function in every cluster. The ECO's figures are
those of its spare report below.

The SLVT share is counted by the layout figures (``flow/figures.tcl``, written as
``final/figures.txt``) over the functional placed cells and SRAMs, without the spares. A
build of commit b882563 gives 0.45% for release 1.6 and for the ECO. Release 1.5's 1.26% came
from a different build.

Views
-----

``make TOP=eumeces_prs_x6_eco2`` writes the GDS, LEF, Liberty of both modes at three corners,
netlist, SPEF and SDC, and its views check passed. The LEF is release 1.6's byte for byte.
``make TOP=eumeces_prs_x6_eco2 view-compare`` compares every port arc table of each Liberty
model with release 1.6's (6,676 tables in the functional models). The largest change is
+1.43 ps, on the setup and hold constraints of ``hdr_data[976]`` at SS; ``hdr_data[861]``
moves by 1.22 ps. At TT and FF the largest are +0.90 and +0.63 ps. The compare's 1.0 ps
tolerance, set for ECO 1, fails at SS on these six constraint tables, in the functional and in
the shift model. The integration notes give the changed arcs.

The two inputs' registers are not among the six that the ECO taps. Each input runs from its
port through one buffer (HB4xp67) to its window register (``hdr_data[976]`` through ``input5219``
on ``net5194`` to ``u_front.window[976]$_DFF_P_/D``, ``hdr_data[861]`` through ``input5093``
on ``net5068``), and those nets pass beside the new wires near the west edge: in the ECO's
parasitics at SS ``net5194`` gains 0.146 fF and ``net5068`` 0.117 fF of coupling, against the
same port nets. 342 nets' capacitance differs between the two parasitic files, the 14 changed
nets and 328 neighbours of their new wires, the largest of those +0.34 fF on ``_14180__35``.

Three tables of the shift models (``key_data[143]`` and ``key_data[77]`` at SS,
``key_offsets[47]`` at FF) were characterised at other slew breakpoints, so the compare could
not take them at first. Since commit 07de647 it interpolates the ECO's table at release 1.6's
breakpoints where they lie within its range: the three move by -0.37, -0.37 and +0.21 ps. The
interpolating compare was seen to fail on two faulty copies of the ECO's shift model at SS:
with the first value of ``key_data[143]``'s ``cell_rise`` raised from 369.7 to 371.7 ps
(``key_data[143] clk_core rising_edge cell_rise: 371.7 against 370.07``, 7 faults), and with
its template's last slew breakpoint cut to 200 ps, below release 1.6's 319.352 (``other
breakpoints in the model, outside its range: key_data[143] ...``). Both copies were made by
hand with sed from the build's model and are not committed.

Spare report
------------

The spare report on the ECO's final database names the four used spares with their
functions and nets, holds the other 1,196 to the single-cell rules, and lists the used-up
functions and the reach of each function:

.. code-block:: text

   cluster 0_4: used NOR2x1_ASAP7_75t_L 2, NAND2x1_ASAP7_75t_L 2; used up: NOR2x1_ASAP7_75t_L
   NOR2x1_ASAP7_75t_L     49        29.40 um  (1.08, 94.50) um, cluster 0_3
   fail: every core site outside the keep-out and the SRAMs within 20.0 um of a cluster (1 fault)
   verdict: FAIL, 1 of the checks failed

It fails on the reach of the clusters, 20.01 um against 20 um, which release 1.6 has too and
which stays in signoff/pending; the ECO makes no base-layer change for it. The report was
seen to fail on a faulty copy of the ECO's database made by
``tests/cases/spare_eco_faults.tcl`` (an input of ``spare_0_4_3`` back on its tie, an unused
spare's input on the ECO's net, ``spare_0_4_15`` left out of the list):

.. code-block:: text

   fault: spare_0_4_0/A is on eco_tpid_12_zeros, not on a tie net of cluster 0_4
   fault: spare_0_4_3 is NAND2x1_ASAP7_75t_L eco_tpid_12_zeros spare_0_4_low_0 _13153_ in the database, stated as NAND2x1_ASAP7_75t_L eco_tpid_12_zeros _13152_ _13153_
   fault: spare_0_4_15 (NOR2x1_ASAP7_75t_L) drives eco_tpid_16_term but is not stated
   fault: spare_0_4_3/A is still on tie net spare_0_4_low_0
   verdict: FAIL, 5 of the checks failed

The spare map beside the ECO's views marks the four as used, with their output and input
nets.

Tests of the change
-------------------

The patched model passes the cases file ``tests/cases/tpid_9100.txt`` (``make
TOP=eumeces_prs_x6_eco2 model-cases CASES=tests/cases/tpid_9100.txt``: 49 passed, 0 failed),
and the locked model fails 23 of its 49 checks, each a case that takes 0x9100 as a tag. The
patched bench on the patched RTL passed sign-off's bench (14 of 14), coverage (408 of 408
lines, 71 of 71 branches) and mutants (29 of 30 and 17 of 20) in the recorded run. Its four
survivors are release 1.6's, outside the patched parser, and the enable check catches each.

The standard draw puts no mutant on the new compare, so compare mutants were written by hand
into scratch copies of the patched parser and run through the enable check, whose runs
include the bench. Dropping 0x9100 at either place or comparing with a wrong constant was
caught, but a compare that ignores bit 0 or bit 3 of 0x9100 survived, since a random
EtherType lands one bit from 0x9100 about once in 65,536 draws. The patched bench now draws
some EtherTypes one bit away from a TPID, which catches both (commit b882563). That bench was
run in the simulator on the scratch mutants only, not in sign-off's mutant check, which draws
its own.

The netlist runs use ``make TOP=eumeces_prs_x6_eco2 bench-netlist``, every run of the bench on
a netlist with the kit's cell models, after commit b882563:

.. list-table::
   :header-rows: 1

   * - bench and model
     - netlist
     - result
   * - patched
     - ECO 2 final
     - 10 of 10 runs pass
   * - patched
     - release 1.6 final
     - 9 of 10 fail, as they must; ``registers`` has one header and passes
   * - locked
     - ECO 2 final
     - 10 of 10 runs pass
   * - patched bench, locked model
     - ECO 2 final
     - 9 of 10 fail, as they must

Since commit e676b38 the ECO's own checks, which ``make signoff`` runs after sign-off, run the
cases file on the patched model and every run of the patched bench on the ECO's final netlist,
so the cases file and the table's first row repeat with each sign-off. The table's three other
rows, two of which must fail, stay runs by hand: a check that passes when a run fails would
also pass when the run cannot start.

The failures show the 0x9100 difference alone, for example in ``parity`` on release 1.6's
netlist:

.. code-block:: text

   BENCH FAIL parity, core cycle 42522: key of the header of cycle 42510 (port 19, hdr_len 127): type 32, seen 30; status 0226, seen 0220; ... slot 3 88a8, seen 9100
   BENCH FAIL: 60 errors in parity

Release run
-----------

The release run took a clean clone of commit e676b38 beside the locked limits and ran ``make
TOP=eumeces_prs`` then ``make TOP=eumeces_prs_eco1`` beside ``make TOP=eumeces_prs_x6`` then
``make TOP=eumeces_prs_x6_eco2``, then ``make``, and then the four ``make TOP=... signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=3`` side by side (20:56 to 21:46 UTC on 2026-12-22). The
commits after b882563 change the own checks, the model compare, the picture and records, and
no input of a design. All four gave SIGNOFF PASS, each lock check 3 of 3 and each record check
22 of 22, so every recorded figure was repeated:

.. code-block:: text

   SIGNOFF PASS eumeces_prs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eumeces_prs_x6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eumeces_prs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS eumeces_prs_x6_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

ECO 2's figures line reads setup_slack_ns=0.084052, hold_slack_ns=0.005426 and
power_mw=81.032, and its frozen check passed 15 of 15. The views checks passed on all four
designs as part of ``make``. The own checks passed on ``eumeces_prs`` and ECO 1 (ECO 1's models
within 0.28 ps of release 1.2's, the LEF equal). On ``eumeces_prs_x6`` they failed on the spare
report's reach alone. On ECO 2 they failed on the spare report's reach and on the view
compare's tolerance at SS, as above; its reset, enable, scan and both floorplan checks passed,
its cases file passed 49 of 49 on the patched model, and all ten runs of the patched bench
passed on its final netlist. The run's own-check lines:

.. code-block:: text

   own checks: all passed                                  (eumeces_prs, eumeces_prs_eco1)
   own checks failed: spare-report                         (eumeces_prs_x6)
   own checks failed: spare-report,view-compare            (eumeces_prs_x6_eco2)

The synthesized netlists, final DEFs, final netlists and parasitics of the four designs are byte
for byte those of another build of commit e676b38 and of a first run of commit 63dbe5b in a
folder without the locked limits beside it, whose lock check therefore did not compare and
which is not counted; the GDS files differ in their time stamps. Builds from clean clones of
release 1.6's commit bbd21a5 (``make TOP=eumeces_prs_x6``) and release 1.4's commit 4d6b075
(``make TOP=eumeces_prs_eco1``) give, byte for byte, the same synthesized netlist, final DEF,
final netlist, parasitics and LEF of ``eumeces_prs_x6``, the same synthesized netlist, final
DEF, final netlist and parasitics of ``eumeces_prs``, and the same final DEF, final netlist,
parasitics and LEF of ECO 1. The three released designs are
unchanged, and ECO 2 starts from release 1.6's routed database as make rebuilds it.

Not done or not checked
-----------------------

- The view compare fails its 1.0 ps tolerance at SS, as above, from coupling on the header
  inputs' nets beside the new wires. It is left at the tolerance that ECO 1 set and stands in
  signoff/pending. Routing the ECO's nets with wider spacing from those nets, or keeping the
  new wires off the tracks beside them, would bring it in; neither was tried.
- The scratch session's last check was read for the routed nets only. Its 67 markers on the
  held copies were judged by reading their sources, and the final layout by sign-off.
- The runs of the bench that must fail, and the locked bench on the ECO's netlist, are run by
  hand, not by CI or ``make signoff``; neither CI nor its placed stage runs an ECO.
- The GDS files were compared by their layout in sign-off only, not byte for byte, since each
  carries its time stamp.
- The bench change that draws EtherTypes one bit from a TPID was run on the scratch compare
  mutants in the simulator and in the recorded sign-off's bench, not against sign-off's own
  mutant draw on the compare, which places none there.
- CI (``.ci/run``) passed from a clean clone of commit 3841821 ("ci: 9 passed, 0 failed" for
  each level, 4.5 minutes); CI runs no ECO.
