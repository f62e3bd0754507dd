Derivative trial synthesis
==========================

The trial synthesis of ``eumeces_prs_x6`` (commit 6371e02, ``make synth TOP=eumeces_prs_x6``
and ``make synth-units TOP=eumeces_prs_x6``) sets the derivative's outline. It ran with the
released level's settings: 833 ps against the SS libraries, LVT logic, flops mapped only to
cells with a scan twin, registers kept. The released level, synthesized from the same
commit, gives the same netlist byte for byte as release 1.2.

.. list-table::
   :header-rows: 1

   * - figure
     - ``eumeces_prs``
     - ``eumeces_prs_x6``
   * - cells (flat)
     - 30,144
     - 33,744
   * - flops
     - 13,934
     - 14,354
   * - area by Liberty, SRAMs included (um2)
     - 6,745.4
     - 7,427.4
   * - SRAMs
     - 10
     - 12

By unit, in the run that keeps the modules apart:

.. list-table::
   :header-rows: 1

   * - unit
     - ``eumeces_prs``
     - ``eumeces_prs_x6``
   * - each extractor (byte selects and mask)
     - 1,296 to 1,303
     - 1,296 to 1,303
   * - merge
     - 7,997
     - 8,770
   * - fixed fields
     - 2,433
     - 2,439
   * - tables
     - 104
     - 130
   * - ``u_back`` in all
     - 18,473
     - 21,925
   * - ``u_front`` (window, parser, rules)
     - 10,634
     - 10,618
   * - ``u_control``
     - 950
     - 960
   * - total, hierarchy kept
     - 30,160
     - 33,595

The two extractors add 2,600 cells of their own and the merge about 390 cells for each, as
its slot selects widen. The front end does not change, but each added extractor's byte
selects read the whole 1,024-bit window, so the window registers' fan-out grows by half.

Outline and planned size
------------------------

The floorplan counts the netlist at its LEF footprints: 6,637.3 um2 of cells, 1,046.4 um2 more
with every flop at its scan twin's area, and 897.0 um2 of SRAMs, 8,580.6 um2 in all. At 46%
and 1.2:1, plus the 400 um2 keep-out, rounded to whole sites and rows, the core is
151.254 x 126.090 um and the die 153.414 x 128.250 um (1.196:1). The outline was declared at
commit 6371e02 as the derivative's RTL freeze and is a setting of its level from then on.

With the released level's share of repair, hold and clock cells (40,218 placed for 30,144
synthesized), the planned size is about 45,000 placed instances. The derivative's limits
allow up to 88,000.
