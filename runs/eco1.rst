ECO 1
=====

Release 1.2 of ``eumeces_prs`` clocks each SRAM through a buffer (BUFx4) that the tree stage
put beside a sink of the free tree, up to 115 um from the macro. That buffer drives the long
wire and the macro's 25 fF clock pin together, and the flow's clock report of the release 1.2
build gave the SRAM clock pins far more slew than the flops':

.. code-block:: text

   corner   flop_slew_ps  macro_slew_ps    worst_macro
   SS               70.6          151.4 u_back.u_tables.g_layout[3].u_sram.u_macro
   TT               51.4          126.3 u_back.u_tables.g_layout[3].u_sram.u_macro
   FF               42.5          114.4 u_back.u_tables.g_layout[3].u_sram.u_macro

Sign-off's clock slew check counts the flops' clock pins only, so release 1.2 passed it. Four
of the feeds (layouts 1 and 3, templates 2 and 3) stand together at (38, 65) um, west of the
sense bump, where release 1.2 has its worst VDD drop.

The edit
--------

``eco/sram_clock_pins.tcl`` reads release 1.2's routed database as ``make`` rebuilds it, with
the extracted parasitics of that build, and finds the SRAMs (the block masters) and the
buffer net of each clock pin by query. Each clock pin gets a BUFx16f of its own, placed just
outside the macro's 1.08 um halo on the side that faces the logic, level with the pin. The
script takes the nearest run of sites that holds only fillers, removes those fillers (17 in
all), and locks every other cell while the placer checks the new ones, so no cell of the
release moves. Only the 20 touched nets lose their wires: each feed's net, which now ends at
the new buffer, and each new net from the buffer to the pin. They are routed again by an
incremental global route and a detailed route, which ended with no violation, and fill and
the supply connections follow. A step then looks for SRAM inputs whose hold the edit broke at
FF and gives each a named delay cell, routed the same way. It found none on this database.

``make TOP=eumeces_prs_eco1`` runs the ECO in ``build/eumeces_prs_eco1`` after the level's own
``make`` has brought its routed database up to date, and builds the GDS, the views under the
level's name, their read-back check and the clock report from it. The ECO takes about a
minute, its detailed route under 4 seconds.

Attempts
--------

The flow's final timing (SS for setup, FF for hold) and clock report were read after each
run, on the same release 1.2 database. Arrival changes are the SRAM clock pins' mid
arrivals at SS against release 1.2.

.. list-table::
   :header-rows: 1

   * - run
     - pin buffer and its place
     - feed
     - SRAM clock arrival, SS
     - SRAM clock slew, SS
     - flow's setup, hold
     - result
   * - 1
     - BUFx4, 2 um west of the pin, left to the placer
     - unchanged
     - +26 to +36 ps
     - 63 to 75 ps
     - +25.4 ps, +11.0 ps
     - the placer moved three buffers up to 38 um away, since the channel between the
       macros has no free site; the template reads lost 32 ps
   * - 2
     - BUFx12, as in 1
     - unchanged
     - +6 to +29 ps
     - 27 to 57 ps
     - +40.2 ps, +11.0 ps
     - the same three buffers far from their pins
   * - 3
     - BUFx8, as in 1
     - unchanged
     - +8 to +34 ps
     - 36 to 60 ps
     - +35.3 ps, +11.0 ps
     - as 2
   * - 4
     - BUFx12, as in 1
     - BUFx8
     - -9 to +40 ps
     - 27 to 55 ps
     - +28.7 ps, -2.0 ps
     - the larger feeds were legalized away from their sinks; hold missed
   * - 5
     - BUFx12, the nearest free sites outside the halo on the logic side
     - unchanged
     - +4 to +9 ps
     - 28 to 30 ps
     - +52.0 ps, +11.0 ps
     - every buffer beside its pin; 5 ps of read slack lost
   * - 6
     - BUFx16f, as in 5
     - unchanged
     - -0.6 to +2.8 ps
     - 23 to 25 ps
     - +57.0 ps, +11.0 ps
     - chosen
   * - 7
     - BUFx12, as in 5
     - BUFx8
     - -4 to +7 ps
     - 28 to 30 ps
     - +57.0 ps, +11.0 ps
     - as good as 6, but moves ten cells of the release

Release 1.2 reads +57.0 ps and +11.0 ps in the same report. Run 6 keeps every SRAM's clock
within 2.8 ps of its arrival in release 1.2, so the SRAMs keep their lead over the flops
without a change to the feeds, and it moves no cell of the release. The hold repair was
tried once on a copy of the script whose aim was 50 ps instead of 0: it added six named delay
cells (``eco_hold_..._addr_in[0]`` and five more) at the inputs of layout table 0 beside its
pins, which raised that SRAM's worst input hold at FF from 46.6 to 53.0 ps, and the detailed
route and the wiring check ended clean.

SRAM clocks before and after
----------------------------

From the ECO's own report (``build/eumeces_prs_eco1/final/eco_macros.txt``): the mid arrival
and worst slew at the clock pin at SS, the worst setup slack of the SRAM's read paths and of
its inputs at SS, and the worst hold slack of its inputs at FF, all in ps, release 1.2 first.

.. list-table::
   :header-rows: 1

   * - SRAM
     - arrival
     - slew
     - read setup
     - input setup
     - input hold
   * - layout 0
     - 277.2, 276.6
     - 81.7, 23.7
     - 71.5, 71.2
     - 129.7, 128.3
     - 49.5, 46.6
   * - layout 1
     - 230.8, 232.2
     - 139.9, 24.6
     - 165.3, 162.9
     - 99.3, 99.8
     - 86.7, 92.0
   * - layout 2
     - 256.3, 257.2
     - 90.9, 23.7
     - 187.1, 185.2
     - 108.8, 108.8
     - 61.8, 59.8
   * - layout 3
     - 236.3, 236.7
     - 151.4, 24.7
     - 191.8, 190.6
     - 103.6, 103.1
     - 83.1, 90.5
   * - layout 4
     - 257.4, 257.8
     - 91.2, 23.0
     - 182.5, 181.3
     - 109.2, 108.8
     - 62.6, 60.6
   * - layout 5
     - 274.1, 276.4
     - 128.6, 24.3
     - 162.6, 159.3
     - 120.3, 121.7
     - 59.5, 62.4
   * - template 0
     - 262.1, 264.4
     - 102.7, 23.4
     - 79.6, 76.4
     - 129.0, 130.4
     - 55.8, 55.0
   * - template 1
     - 267.8, 270.6
     - 119.0, 24.1
     - 100.1, 96.4
     - 119.6, 121.5
     - 73.7, 74.4
   * - template 2
     - 231.2, 232.2
     - 140.4, 25.1
     - 63.6, 61.7
     - 96.1, 96.3
     - 68.2, 73.6
   * - template 3
     - 226.7, 228.7
     - 130.8, 24.1
     - 61.5, 58.6
     - 76.9, 78.0
     - 98.0, 101.6

The flops' mean arrival is 360.2 ps at SS in both, so every SRAM still leads the flops by 84
to 132 ps. The clock report of the ECO's build:

.. code-block:: text

   corner   flop_slew_ps  macro_slew_ps    worst_macro
   SS               70.6           25.1 u_back.u_tables.g_template[2].u_sram.u_macro
   TT               51.4           18.8 u_back.u_tables.g_template[2].u_sram.u_macro
   FF               42.5           15.7 u_back.u_tables.g_template[2].u_sram.u_macro

The flops' rows of the report (arrivals, skew, port registers' distance from the mean) are
those of release 1.2 to the tenth of a ps.

The chip's view
---------------

``make TOP=eumeces_prs_eco1 view-compare`` holds every port arc of the six timing models
(setup, hold and clock to output of every port, 6,668 tables in each functional and 6,676 in
each shift model) within 1 ps of release 1.2's, and compares the LEF byte for byte:

.. code-block:: text

   eumeces_prs_SS.lib ...: 6668 port arc tables compared, worst difference +0.28 (scan_in[34] clk_core setup_rising rise_constraint), tolerance 1.0
   eumeces_prs_TT.lib ...: 6668 port arc tables compared, worst difference +0.19 (...)
   eumeces_prs_FF.lib ...: 6668 port arc tables compared, worst difference +0.12 (...)
   (the shift models: the same worst differences)
   view compare: LEF equal

The clock pins' own figures are printed and not judged, since the ECO moves them by design:
the insertion delay to the earliest sink, which is an SRAM, moved by up to +8.5 ps (SS, fall),
and the minimum period of ``clk_core`` fell by 3.6 ps at FF. The insertion delay to the
latest sink moved by at most 0.01 ps.

The comparison was seen to fail on two bad copies of release 1.2's SS model, one with a hold
value raised by 1.5 ps and one with a setup arc taken out:

.. code-block:: text

   liberty compare: hdr_valid clk_core hold_rising rise_constraint: 218.47 against 216.97
   liberty compare: fail, 1 faults
   liberty compare: missing in the model: hdr_valid clk_core setup_rising rise_constraint
   liberty compare: missing in the model: hdr_valid clk_core setup_rising fall_constraint
   liberty compare: fail, 2 faults

Sign-off
--------

``make TOP=eumeces_prs_eco1 signoff SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record`` on the build of
commit 36d25a8 (the level rebuilt byte for byte as release 1.2, and the ECO on it) gave
SIGNOFF PASS in both modes at every corner, with the power at the peak window, in 83
minutes beside two other sign-off runs. Its figures are the ECO's rows of
``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 418 s
           note: netlist: frozen.except allows 20 changes
           note: clock_tree: frozen.except allows 20 changes
   PASS  slack        36 of 36 items passed, 1306 s
   PASS  power        4 of 4 items passed, 2352 s
           note: activity is counted from 28619 to 31940.6 ns of the run's 31956.4
   PASS  ir           2 of 2 items passed, 2754 s
   PASS  clocks       16 of 16 items passed, 4957 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eumeces_prs_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   setup/func/SS 0.060379 ns, u_back.u_tables.g_template[3].u_sram.u_macro/rd_out[23] to u_back.g_extractor[3].g_present.u_extractor.rank7_index[6]$_DFF_P_/D
   hold/func/FF 0.006882 ns, hdr_data[624] to u_front.window[624]$_DFF_P_/D
   drop/VDD 1.858 % (at most 2.4), 13 mV at u_front.g_gate[2].u_gate.u_icg_44 (64.584, 74.25)
   drop/VSS 1.7614 % (at most 2.4), 12.3 mV at u_back.u_tables.g_template[3].u_sram.u_macro (92.959, 122.232)
   slew/func/TT 48.376 ps (at most 60), u_front.window[5510]$_DFF_P_/CLK; 0 of 13934 pins over
   port_skew/func/SS/clk_core 0.028283 ns (at most 0.04165), u_back.key_valid$_DFF_P_/CLK at 0.3904, mean 0.3621

The frozen check started from release 1.2's final DEF as ``make`` rebuilds it and kept ports,
pins, pin order, outline, placement, logic, netlist and clock tree. Its figures:
``cells_added=10 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=24``. The 24 nets
are the 20 that the ECO routed again and four neighbours that the detailed route moved aside.
The check reports a changed net by the instance whose pin moved to another net, and it refuses
an ``except`` name that matches no change, so the ten SRAMs stand in the list for their
rewired clock nets, beside the ten buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (4298034)
     - ECO 1
   * - worst SRAM clock slew, SS, TT and FF (flow's clock report)
     - 151.4, 126.3, 114.4 ps
     - 25.1, 18.8, 15.7 ps
   * - SRAM clock arrival at SS, mid, earliest and latest SRAM
     - 226.7 to 277.2 ps
     - 228.7 to 276.6 ps
   * - worst flop clock slew at TT (sign-off)
     - 48.4 ps
     - 48.4 ps
   * - setup slack, SS, functional and shift modes
     - +63.5 ps, +375.4 ps
     - +60.4 ps, +375.2 ps
   * - hold slack, FF
     - +5.9 ps
     - +6.9 ps
   * - power at the peak window
     - 71.99 mW
     - 72.10 mW
   * - worst drop at the peak, VDD and VSS
     - 13.39 mV (1.91%), 12.29 mV (1.76%)
     - 13.01 mV (1.86%), 12.33 mV (1.76%)
   * - worst drop at 1.25 times the peak
     - 16.7 mV
     - 16.3 mV
   * - placed instances, cell area
     - 40,218, 8,157.8 um2
     - 40,228, 8,161.0 um2
   * - clock skew, port registers' distance from the mean, SS
     - 61.6 ps, 28.3 ps
     - 61.6 ps, 28.3 ps

The worst setup path is the same read of template 3 into extractor 3's ``rank7_index[6]``,
3.1 ps shorter on slack because that SRAM's clock comes 2.0 ps later. The worst hold path is
the same header input, whose register's clock the ECO does not touch; its slack moved by
1 ps with the neighbouring wires. The worst VDD point left the four SRAM feeds west of the
sense bump, which now drive a buffer input instead of a 25 fF pin, for a clock gate of the
parser beside the keep-out.

Own checks
----------

``make signoff`` then ran the project's own checks on the ECO's final design, the comparison
of its views with the level's among them:

.. code-block:: text

   reset check: 0 errors in 149 clk_core and 22 clk_reg samples, 1 read acknowledged   (RTL and final netlist)
   workload: enables of 10 SRAMs and 810 of 812 clock gates checked in every cycle   (each of ten runs)
   workload: peak window 28738.916 to 32060.504 ns, 3988 cycles, valid duty 1.0000,
             1.0000 reads per cycle of each of 10 SRAMs
   scan chains: 13934 scan flops on 41 chains, longest 347, 13934 probed with inversions
                from build/eumeces_prs_eco1/views/eumeces_prs_chains.txt, 0 findings
   scan shift: 0 chains failed of 41, 6566 bits checked, 13934 flops checked
   floorplan: 17 passed, 0 failed        (placed design, the level's)
   floorplan: 16 passed, 0 failed        (the ECO's routed design, utilization printed only)
   liberty compare: pass, 0 faults       (each of the six models)
   view compare: LEF equal

``make`` had run the views' read-back check on the ECO's views, and every run passed with the
differences of release 1.2 (0.80 ps for the functional SS model, 0.95, 0.80 and 0.73 ps for
the shift models).

Not checked
-----------

- The SRAMs' clock pins are judged by the flow's clock report only. Sign-off's slew check
  counts the flops' clock pins, and its electrical check found no pin over the Liberty and SDC
  limits.
- The SRAMs have a typical view only, so their arrival and the read and write paths above are
  estimates, as in release 1.2.

Release run
-----------

Release 1.4 is commit 4d6b075, which adds the records above to the ECO of 36d25a8 and changes
the ECO's report names and the inputs of its pictures (c0696ce). It was cloned into an empty
folder with the locked limits beside it. ``make TOP=eumeces_prs`` and ``make
TOP=eumeces_prs_x6`` built both levels side by side in 9 minutes, ``make TOP=eumeces_prs_eco1``
the ECO and its views in 6 minutes, and ``make`` then found nothing to rebuild and passed the
views checks of all three. Each of the three was signed off by ``make TOP=NAME signoff
SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--release`` side by side, which is what ``make signoff`` runs in
turn, the ECO after both levels. All three gave SIGNOFF PASS with every recorded figure
equal, in 52 to 59 minutes:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 437 s
   PASS  slack        36 of 36 items passed, 1569 s
   PASS  power        4 of 4 items passed, 1797 s
   PASS  ir           2 of 2 items passed, 2196 s
   PASS  clocks       16 of 16 items passed, 3435 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS eumeces_prs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: cells_added=10 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=24

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS eumeces_prs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS eumeces_prs_x6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The level's synthesized netlist, final DEF and final netlist were byte for byte those of
release 1.2's build, and the ECO's final DEF and netlist those of the recorded run. The own
checks of all three final designs gave the lines of the recorded runs, and the ECO's view
comparison the same differences (0.28 ps at most, LEF equal). ``make ci`` passed from a clean
clone of 4d6b075 in 15 minutes.
