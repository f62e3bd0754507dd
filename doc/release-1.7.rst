Release 1.7
===========

Release 1.7 adds ``eumeces_prs_x6_eco2``, the six-extractor block of release 1.6 with type
field 0x9100 taken as a VLAN TPID at 12 and 16, which older provider bridges put on the outer
tag (specification, section "ECO 2: TPID 0x9100"). It is a functional metal-only ECO on
release 1.6's routed database: four spare cells of cluster 0_4 are wired in and only the 14
changed nets are routed again, on M2 to M5. No cell of release 1.6 is added, removed, moved or
resized, and the fill stays. Release 1.7 is for chips that need 0x9100. ``eumeces_prs_x6``
stays release 1.6, and ``eumeces_prs`` and ``eumeces_prs_eco1`` stay release 1.4. The
four-extractor level does not get the change.

The ECO's recorded sign-off (commit b882563) gave SIGNOFF PASS in both modes at every corner,
with the frozen figures cells_added, cells_removed, cells_resized and cells_moved all 0, setup
+84.1 ps at SS, hold +5.4 ps at FF and 12.51 and 12.40 mV of drop at 81.03 mW (run record
"ECO 2"). From a clean checkout of commit e676b38, ``make`` and ``make signoff
SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS for ``eumeces_prs``, ``eumeces_prs_x6``,
``eumeces_prs_eco1`` and ``eumeces_prs_x6_eco2``, every record check 22 of 22, so every
figure equals the recorded runs, and the views checks passed on all four. The own checks
passed on ``eumeces_prs`` and ECO 1, and failed on the derivative and on ECO 2 on the spare
report's reach, which release 1.6 has too, and on ECO 2 also on the models' comparison at SS
(below). The three released designs built from that commit are byte for byte those built from
their release commits. Release 1.7 is released: build it from commit e676b38. The later
commits change records, and make's goals without ``TOP=``, which since then go on past a
level that fails and name the failed ones at the end; the release run ran each design with
its own ``TOP=``, so it did not use them.

What changed
------------

- ``eco/tpid_9100.patch`` adds 0x9100 to the parser's ``is_tpid`` compare at both places, to
  the reference model's tag loop and to the testbench's TPID pick, and make applies it to
  copies in the ECO's build folder, whose synthesis is the ECO's netlist for sign-off.
- ``eco/tpid_9100.tcl`` finds both compares by truth table, replaces the upper-nibble term by
  NOR2(NAND2(QN13, QN14), QN15) on spares, and proves the new compare. ``eco/eco_route.tcl``
  routes the changed nets with every other net held, and ``eco/eco_final.tcl`` splices them
  into the final DEF and checks that nothing else changed.
- The spare report judges an ECO's database: unused spares by the single-cell rules, used ones
  by name, function and net, with each cluster's used-up functions and each function's reach.
- ``tests/cases/tpid_9100.txt`` holds hand-worked cases of 0x9100, and the simulator's make
  include runs a bench on any netlist (``bench-netlist``) and the model on a cases file
  (``model-cases``).
- The own checks of ``make signoff`` run every check and fail at the end naming each one that
  failed; an ECO that changes the function also runs its cases file on the patched model and
  every run of its patched bench on its final netlist.
- The models' comparison interpolates a table whose slew breakpoints differ at the reference's
  breakpoints, so every port arc table of ECO 2's models is compared.
- ``make TOP=eumeces_prs_x6_eco2 doc/x6_eco2.png`` draws the used spares and the new wires
  against release 1.6's layout (``doc/x6_eco2.png``).

Masks
-----

The masks that change are M1 to M5 and the vias V1 to V4. M6 to M9 and V5 to V8, the base
layers, the placement, the pins, the outline and the clock tree are release 1.6's, as
sign-off's frozen check shows. The LEF is release 1.6's byte for byte.

Targets of release 1.7
----------------------

- No cell of release 1.6 added, removed, moved or resized, and M6 to M9 and the vias above M5
  held: met, cells_added, cells_removed, cells_resized and cells_moved 0, 15 of 15 frozen
  items passed, 14 nets changed.
- Changed masks at most M1 to M5 and their vias: met, M1 to M5 and V1 to V4.
- Setup at SS at least +42 ps, hold met and each rail's drop within 2.4%: met, +84.1 ps,
  +5.4 ps, 1.79% and 1.77%, with no slew, capacitance or fanout violation.
- Port arcs of the timing models within 1.0 ps of release 1.6's, the tolerance that ECO 1
  set, and the same LEF: missed at SS, where ``hdr_data[976]`` moves by +1.43 ps (+0.90 ps at
  TT and +0.63 ps at FF at most). The LEF is equal byte for byte.

Open
----

- The comparison of the ECO's timing models with release 1.6's fails its 1.0 ps tolerance,
  which ECO 1 set, at SS: the header inputs ``hdr_data[976]`` and ``hdr_data[861]`` move by
  1.43 and 1.22 ps, as the nets from their input buffers to their registers pass beside the
  new wires. The chip re-times the header inputs with the new models (integration notes).
  The miss stands in signoff/pending.
- The spare report's reach (20.01 um against 20 um) and the derivative's three other misses of
  release 1.6 stay in signoff/pending.
