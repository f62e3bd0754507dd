Speed grade
===========

Release 1.8 adds ``eumeces_prs_x6_fast``, the derivative at 714 ps (1.4 GHz) on release
1.6's outline, pins, SRAM places, grid, clock trunk and spare array. The level is a package,
a top module, a description of the design at 0.714 ns and a settings file that sources the
derivative's and changes the SRAM power estimate (2.34 mW a macro) and the trunk's held gate
alone (commit 448667e). Both modes' constraints read the core period from the level, so the
crossing and reset bounds of the shift mode are 714 ps as well. The released levels' SDC
views, synthesized netlists, final DEFs, netlists, parasitics and LEFs built byte for byte
as before the change (``eumeces_prs`` and ``eumeces_prs_x6`` against a build of commit
29a764a).

One full run reached every target of the grade. Its recorded sign-off (``signoff run
--record``, commit cbb39e5) gave SIGNOFF PASS with 28 checks passed, and its own checks
passed apart from the spare report's reach, which the grade takes over from the derivative.

Pipeline gate's enable
----------------------

At 833 ps the path from ``hdr_valid`` to the farthest copy of the pipeline gate had about
245 to 258 ps for 216 to 238 ps of cells and wire, so at 714 ps it would miss by about
20 ps. Only the tiles with rank-0 registers need the clock in the cycle in which a header
arrives. Behind ``HELD_PIPE_GATE`` the rank gates after rank 0 hang on a held pipeline gate
whose enable is a held valid bit or the core reset, both from flops, and the trunk gives
copies of it to the tiles without rank-0 registers. The trunk stage's log:

.. code-block:: text

   trunk: 16 taps, 6 trunk nets, 15 pipeline gates, 5 free gates
   trunk: 5 tiles on u_pipe_gate.u_icg
   trunk: 10 tiles on g_held_gate.u_pipe_held_gate.u_icg

The five tiles on the pipeline gate are the four of the west column and one at (57.3,
87.2) um that holds rank-0 registers. The clock report gives the enables' setup slack at SS:

.. code-block:: text

   gate                                 x_um     y_um  slack_ps
   g_held_gate.u_pipe_held_gate.u_icg_8    132.9     79.4     140.0
   g_held_gate.u_pipe_held_gate.u_icg_9    132.9    111.5     140.0
   u_pipe_gate.u_icg                    17.5     17.0      56.0
   u_pipe_gate.u_icg_4                  57.3     87.2      74.3

Sign-off's equivalence and RTL checks passed on the grade, as did the testbench's core-reset
run. The enable check holds the pipeline gate's copies to the full enable, the held gate's
to a held valid bit or the reset, and each rank gate to the kind of copy above it (commit
c557f1e). On the final netlist all ten runs pass, with 283 rank gates below pipeline-gate
copies and 500 below held copies. A copy of the final netlist in which
``g_held_gate.u_pipe_held_gate.u_icg_3`` takes ``hdr_valid`` as its enable fails it in the
first checked cycle:

.. code-block:: text

   BENCH FAIL workload, core cycle 4: enable of prs_enable_tb.bench.dut.g_held_gate.u_pipe_held_gate.u_icg_3.u_enable_probe is 0, and 1 at another gate of the same kind and rank

First placement
---------------

Synthesis at 714 ps gave 33,881 cells, 14,354 of them flops, and 7,456.0 um2 with the SRAMs,
against 33,744 cells and 7,427.4 um2 for the derivative by the same count (sign-off's count:
33,869 against release 1.6's 33,732). Placement repair at SS, with the scan flops, clock
gates, 5% derates and 25 ps of uncertainty, placed 8,048.5 um2 of cells and 897.0 um2 of
SRAMs, 8,945.5 um2 against the budget of 8,962 um2 (47.91% of the core outside the
keep-out). Release 1.6 placed 8,883.6 um2. The floorplan check passed in CI.

With ideal clocks the worst slack was +34 ps, and five endpoints lay under the setup target
of 35.7 ps, all in one class. ``make TOP=eumeces_prs_x6_fast setup-classes`` lists the
endpoints by unit and by the rank of the gate that clocks them. Within 80 ps:

.. list-table::
   :header-rows: 1

   * - unit
     - rank
     - endpoints
     - worst (ps)
     - worst path
   * - extractor byte index
     - 7
     - 122
     - +33.8
     - template 5's SRAM ``rd_out[23]`` to ``rank7_index[6]``
   * - template parity
     - 7
     - 6
     - +39.8
     - template 4's SRAM to ``rank7_template_good[4]``
   * - rules
     - 5
     - 24
     - +50.9
     - ``port[35]`` to ``profile[18]``
   * - register port read word
     - access gate
     - 6
     - +50.9
     - template 3's SRAM to ``read_word[23]``
   * - layout parity
     - 7
     - 4
     - +65.0
     - layout 4's SRAM to ``rank7_layout_good[4]``
   * - SRAM write data
     - free clock
     - 3
     - +74.4
     - ``access_wdata[2]`` to template 1's ``wd_in[27]``

The template read into the byte-index adder is the plan's worst class. Its placed slack
already met the target, so no setting was changed for it, and the parallel anchor sums of
the plan were not built. The full run was started from this placement without a change.

Full run
--------

The tree, routing and final stages ran with the derivative's repair settings. The router
left no violation and no antenna fault. The flow's own final timing read +56 ps and
sign-off +59.1 ps, whose worst path is now the full enable of the west copy of the pipeline
gate (``hdr_valid`` to ``u_pipe_gate.u_icg/ENA``). The template read class ends at +80.9 ps
at SS by the flow's SRAM path report (``make sram-paths``). The views check then failed in the shift mode at every
corner, on ``scan_in[19]`` by 4.9 to 7.5 ps. The check had timed the block with
``scan_en`` held, which leaves the first scan flop of a chain only its SI arcs with the mux
selected, while the model is written with that case analysis released. With both sides
released (commit cbb39e5) every model of the grade lies within 1.07 ps of the block's own
timing, those of the derivative within 1.20 ps and those of the four-extractor level within
0.95 ps, against the check's 2.0 ps.

.. image:: ../doc/layout_x6_fast.png
   :width: 100%

The picture is the grade's final layout by unit (``make TOP=eumeces_prs_x6_fast
doc/layout_x6_fast.png``). The trunk with the held gate's copies is drawn in
``doc/clock_trunk_x6_fast.png`` and the drop at the peak window in ``doc/ir_map_x6_fast.png``.

Release 1.6 against the grade
-----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 (47e8063)
     - grade (cbb39e5)
   * - setup at SS, functional
     - +84.1 ps
     - +59.1 ps (target +36 ps)
   * - hold at FF
     - +5.4 ps
     - +10.1 ps
   * - placed cells and SRAMs at placement repair
     - 8,883.6 um2 (47.58%)
     - 8,945.5 um2 (47.91%), budget 8,962 um2
   * - functional placed instances, final
     - 43,347
     - 44,546
   * - final cell area, utilization
     - 8,773.9 um2, 51.79%
     - 8,855.6 um2, 52.23%
   * - SLVT share of cells, final
     - 0.45%
     - 3.77% (at most 25%)
   * - hold buffers: scan links, copies (window ranks), port paths (header inputs), other
     - 767, 1,571 (1,067), 708 (669), 34
     - 743, 1,911 (1,643), 1,073 (1,030), 61
   * - hold buffers in all
     - 3,080
     - 3,788
   * - power at the peak window
     - 81.03 mW
     - 95.04 mW
   * - of it: flops, clock, hold buffers, other logic, SRAM estimate
     - 24.0 mW SRAM estimate
     - 40.45, 13.38, 1.71, 9.03, 28.08 mW
   * - clock power by class: trunk, local trees, region buffers, SRAM clock buffers, gates
     - 0.30, 0.14, 2.64, 0.37, 8.30 mW
     - 0.36, 0.17, 3.02, 0.43, 9.40 mW
   * - leakage at TT
     - not stated
     - 0.069 mW
   * - static drop at the peak, VDD and VSS
     - 12.51 mV (1.79%), 12.40 mV (1.77%)
     - 13.9 mV (1.98%), 14.3 mV (2.04%)
   * - mean ``clk_core`` insertion at SS, TT, FF
     - 262.5, 194.9, 157.5 ps
     - 265.4, 196.5, 158.3 ps
   * - register spread at SS, TT, FF
     - 52.0, 37.9, 30.9 ps
     - 58.4, 40.2, 31.1 ps
   * - clock pin slew at TT, flops and SRAMs
     - 48.1, 16.8 ps
     - 47.1, 16.6 ps
   * - pipeline gate enable, worst setup slack at SS
     - +98.8 ps at 833 ps
     - +56.0 ps (held copies +140.0 or more)
   * - throughput
     - 1.2005 Gpps
     - 1.4006 Gpps

Setup by class on the final databases at SS, by the flow's timer with extracted parasitics
(``make setup-classes CLASS_STAGE=final CLASS_TARGET=120``, commit 45bdcc8, on the
build of the grade and on the build of commit 29a764a that repeats release 1.6), worst slack
of each class, "over 120" where no endpoint of the class lies under 120 ps:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.6 at 833 ps (ps)
     - grade at 714 ps (ps)
   * - pipeline gate copies' enables from ``hdr_valid``
     - +111.4
     - +52.2 (the held copies over 120)
   * - rank 0 gate clones' enables from ``hdr_valid``
     - +116.8
     - +63.2
   * - rules, rank 5
     - +83.8
     - +64.0
   * - key outputs
     - over 120
     - +75.2
   * - SRAM write data
     - +86.5
     - +80.7
   * - template read into the byte index, rank 7
     - +80.4
     - +80.9
   * - header inputs into the window's rank 0
     - over 120
     - +88.2
   * - register port read word
     - +95.7
     - +92.6
   * - merge, rank 10
     - +96.9
     - +97.6
   * - parser, ranks 1 to 4
     - +97.2
     - +101.9
   * - SRAM enables
     - +101.9
     - +102.1

The grade's repair held the template read and the merge at the derivative's slack, and the
period's 119 ps came out of the classes that start at an input port or end at an output port,
whose budgets are absolute, and out of the rules. The flow's timer reads the worst path
7 ps under sign-off's +59.1 ps.

The release 1.6 column is that of run record "Spare cells" and of a build of commit 29a764a
(clock report, final figures), which repeats release 1.6 byte for byte. The grade's figures
come from the recorded sign-off, ``make clock-report``, ``make composition`` and ``make
power-split`` on the same build. Paths through the SRAMs and the SRAM power rest on their
typical-only views and on the required estimate, so they are estimates.

The grade needs 708 more hold buffers, 576 of them on the window ranks and 361 behind the
header inputs. The gate stage forms its regions clock by clock, so with the held gate rank
0's registers and those of later ranks fall into regions of their own, and a window bit's
copy from rank 0 to rank 1 now parts above the region buffers. That is the likely cause of
the copies' growth; it was not traced path by path, and the growth behind the header inputs
was not traced. The counts are stated here and were not reduced. Regions formed across both
gates would keep the copies together, but a region with a rank-0 register must hang on the
pipeline gate, and the window's chains of copies reach from the west edge across the west
half of the die, so the full enable would again run to copies far from the header inputs. The power grows by 14.0 mW, of
which 4.1 mW is the SRAM estimate at one read every 714 ps and 1.6 mW the clock.

Release run
-----------

From a clean clone of commit 10694ed beside the locked limits, the three levels were built
side by side, then the two ECOs, then ``make``, and then ``make TOP=... signoff
SIGNOFF_FLAGS=--release`` ran for the five designs side by side at three jobs each (52
minutes in all on a 15-core x86_64 machine). Each gave SIGNOFF PASS with its lock check 3 of 3
and its record check 22 of 22:

.. code-block:: text

   SIGNOFF PASS eumeces_prs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eumeces_prs_x6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eumeces_prs_x6_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eumeces_prs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS eumeces_prs_x6_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The views checks passed on all five builds. The own checks' last lines:

.. code-block:: text

   own checks: all passed                               (eumeces_prs, eumeces_prs_eco1)
   own checks failed: spare-report                      (eumeces_prs_x6, eumeces_prs_x6_fast)
   own checks failed: spare-report,view-compare         (eumeces_prs_x6_eco2)
   grade compare: LEF equal to eumeces_prs_x6's but for the macro name

The released designs were compared with builds of their release commits from clean clones
(``make TOP=eumeces_prs_eco1`` and ``make TOP=eumeces_prs views`` of commit 4d6b075, ``make
TOP=eumeces_prs_x6`` of bbd21a5 and ``make TOP=eumeces_prs_x6_eco2`` of e676b38). The
synthesized netlist, final DEF, final netlist, parasitics, LEF, netlist view, the six SDC
views, the six timing models and the three SPEF views of each are equal byte for byte (20
files for ECO 1, which has no synthesis of its own). The GDS files differ in their time
stamps only. The grade's files from the release run equal those of the recorded sign-off's
build, and its shift SDC views bound the crossings by 714 ps.

Timing models
-------------

``make TOP=eumeces_prs_x6_fast grade-compare`` writes each arc's largest change against
release 1.6's model over the breakpoints both tables reach (``grade_compare/*.tsv`` in the
build folder). For the functional model at SS of the release run, by port group, the median
over the arcs of each arc's largest change and the largest of all:

.. list-table::
   :header-rows: 1

   * - ports
     - tables
     - median (ps)
     - largest (ps)
   * - ``hdr_data`` setup and hold
     - 4,096
     - -0.87
     - -134.27
   * - ``hdr_valid``, ``hdr_len``, ``hdr_port`` setup and hold
     - 64
     - -2.2 to -30.2
     - -77.49
   * - ``key_data`` delay, transition
     - 768, 768
     - -40.51, -1.33
     - -162.31, -365.12
   * - ``key_offsets``, ``key_profile``, ``key_type`` delay
     - 140
     - +18.9 to +51.3
     - +106.58
   * - ``key_offsets``, ``key_profile``, ``key_type`` transition
     - 140
     - +175.1 to +208.9
     - +244.34
   * - ``key_valid``, ``key_status`` delay
     - 24
     - -124.38, +7.32
     - -166.84
   * - ``reg_*`` checks, delays and transitions
     - 316
     - +0.57 to +2.98
     - -46.60
   * - ``rst_core_n``, ``rst_reg_n`` checks
     - 8
     - -1.37, -0.60
     - -17.91
   * - ``clk_core`` insertion, minimum period and pulse width
     - 4
     - -60.59
     - -102.58 (minimum period 752.6 to 650.0)

Most largest changes lie at a table's outer breakpoints (the largest load or slew). The
output transitions of ``key_offsets``, ``key_profile`` and ``key_type`` grow by about
175 to 209 ps at the largest load, and those of ``key_data`` and ``key_valid`` shrink, as
repair sized the output buffers otherwise: in the release runs' final netlists 180 of the 471
key outputs are driven by HB1xp67 and 31 by SLVT buffers in the grade, against 138 and none in
release 1.6. At the specified loads every port
meets its budget, as sign-off shows, and the chip re-times with the grade's models. The
files of the other five models are in the same folder.

Mutants
-------

Sign-off's mutant check passes on the grade with 28 of 30 and 17 of 20 caught. Four survivors
are those of the derivative, which the enable check catches. The fifth is new to the grade's
draw:

.. code-block:: text

   survivor 28 (all): rtl/prs_parser.sv:190: bit 0 of a constant inverted in 'upper_nibble(rank0_window, 46 + 4 * place) >= 4'd5', in the logic of u_front.u_parser.data_offset_ok

The mutant takes a TCP data offset of 4 as valid. The locked testbench never sends one, so a
testbench of the project's own (``tb/prs_l4_tb.sv``, ``make l4-check``, commit 1646182 and
the two before it) now walks every TCP data offset and IPv4 IHL at every L3 and L4 place and
fit boundary, with random headers and programmed tables, against the reference model. It
passes on the RTL of all three levels (29,115 headers, 29,127 on the four-extractor level)
and on the five final netlists of the release run, and fails on the survivor with 842 errors
and on three other L4 mutants of ``prs_parser.sv`` with 304 to 1,670 errors, each in a scratch
copy of the RTL. CI runs it on the RTL of each level, and the own checks of ``make signoff``
on each final netlist. The release run of commit 10694ed came before it.

What failed or was not checked
------------------------------

- The spare report fails on the reach of the derivative's array, 20.01 um against 20 um at
  (76.68, 21.87) um, as on release 1.6; the grade keeps the array, and the miss stands in
  signoff/pending.
- The hold buffer counts were not worked on, and their growth was not traced path by path.
- Every port arc of the six timing models is stated against release 1.6's by ``make
  TOP=eumeces_prs_x6_fast grade-compare``, which judges only that both have the same pins
  and arcs and that the LEF equals release 1.6's but for the macro name. It was seen to fail
  on a copy of the LEF with one pin shape moved by 48 nm, and on a copy of a model with one
  pin's arcs removed. The largest changes lie at the tables' outer breakpoints (an output's
  transition at the largest load), where the output buffers' sizes differ.
- The floorplan check's SLVT share, which the grade's plan asks to fail above 25% of cells,
  was seen to fail on a copy of the placed DEF with every LVT cell swapped to SLVT
  (``FAIL  slvt-share  17129 of 37873 cells SLVT (45.2%), at most 25%``).
- The CI flow reaches placement repair only. A clean clone of commit 3d0d51e passed ``make
  ci`` for the three levels side by side in 5.0 minutes (9 steps passed for each), and one of
  commit ccbaf3f, with the L4 walk, in 4.7 minutes (10 steps for each).
