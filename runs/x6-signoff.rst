Derivative sign-off
===================

The derivative ``eumeces_prs_x6`` at commit a90f610 (design as of b103f47, whose later
commits change only records) was built by ``make TOP=eumeces_prs_x6`` at 4 threads
(synthesis to GDS, views, their read-back check, clock report) and signed off by ``make
signoff TOP=eumeces_prs_x6 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``, which took about 53
minutes with the project's own checks. Its figures are the derivative's rows of
``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 446 s
   PASS  bench        14 of 14 items passed, 677 s
   PASS  power        4 of 4 items passed, 1373 s
           note: activity is counted from 33968.5 to 37290.1 ns of the run's 37305.9
   PASS  ir           2 of 2 items passed, 1617 s
   PASS  mutants      2 of 2 items passed, 1674 s
   PASS  clocks       16 of 16 items passed, 2641 s
   PASS  sdc          23 of 23 items passed, 2644 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eumeces_prs_x6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS 0.072848 ns, u_back.u_tables.g_template[1].u_sram.u_macro/rd_out[23] to u_back.g_extractor[1].g_present.u_extractor.rank7_index[6]$_DFF_P_/D
   hold/func/FF 0.006794 ns, hdr_data[276] to u_front.window[276]$_DFF_P_/D
   drop/VDD 1.684 % (at most 2.4), 11.8 mV at u_back.u_tables.g_layout[5].u_sram.u_macro (143.425, 121.704)
   drop/VSS 1.7551 % (at most 2.4), 12.3 mV at u_back.u_tables.g_template[3].u_sram.u_macro (94.633, 124.392)
   slew/func/TT 45.606 ps (at most 60), u_back.g_extractor[5].g_present.u_extractor.rank8_candidate[1][15]$_DFF_P_/CLK; 0 of 14354 pins over
   port_skew/func/SS/clk_core 0.028341 ns (at most 0.04165), u_back.key_valid$_DFF_P_/CLK at 0.4002, mean 0.3718

The mutant check lists four survivors, the same kinds as on the released level: the register
reset stuck off, the enables of the SRAMs of templates 1 and 3 stuck on, and the rank-7 gate
of the merge stuck open. Each was written into a copy of the RTL, and the enable check on
the derivative failed on every one:

.. code-block:: text

   BENCH FAIL reg_reset, core cycle 39856: enable of ...u_reg_port.u_held_gate.u_icg... is 0, expected 1
   BENCH FAIL workload, core cycle 4: ce_in of ...g_template[1].u_sram.u_macro... is high with no header in rank 5 and no access to it
   BENCH FAIL workload, core cycle 4: ce_in of ...g_template[3].u_sram.u_macro... is high with no header in rank 5 and no access to it
   BENCH FAIL contention, core cycle 39696: enable of ...u_merge.u_rank7_gate.u_icg... is 1, and 0 at another gate of the same kind and rank

A copy whose configuration word returned two extractors too few failed the workload run:

.. code-block:: text

   FIGURE extractors 4
   BENCH FAIL workload, core cycle 102: configuration word reads 00000004, N_EXT is 6

Own checks
----------

``make signoff`` then ran the project's own checks on the final design:

.. code-block:: text

   reset check: 0 errors in 149 clk_core and 22 clk_reg samples, 1 read acknowledged   (RTL and final netlist)
   workload: enables of 12 SRAMs and 853 of 856 clock gates checked in every cycle   (each of ten runs)
   workload: peak window 34218.390 to 37539.978 ns, 3988 cycles, valid duty 1.0000,
             1.0000 reads per cycle of each of 12 SRAMs
   scan chains: 14354 scan flops on 41 chains, longest 357, 14354 probed with inversions
                from build/eumeces_prs_x6/views/eumeces_prs_x6_chains.txt, 0 findings
   scan shift: 0 chains failed of 41, 6146 bits checked, 14354 flops checked
   floorplan: 17 passed, 0 failed        (placed design)
   floorplan: 16 passed, 0 failed        (routed design, utilization printed only)

``make ci``, which runs both levels side by side at 4 threads each, passed from a clean clone
of a90f610 in 973 seconds, with this sign-off running on the same machine, and from a clean
clone of 7b27bac in 1,085 seconds. ``make`` from another clean clone of 7b27bac built both
levels in 20 minutes, beside that CI run, and gave each level's final DEF and netlist byte for
byte as signed off.

The three clock gates that the enable check leaves out are the two read-word gates, whose
enable the specification does not state, and the core's read-word gate's clone. The views
check of the same build passed, with the functional SS model within 1.37 ps of the block's
own timing on 38 arcs and the shift models within 1.50, 1.12 and 1.17 ps on 168 arcs at SS,
TT and FF.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``eumeces_prs`` (release 1.2, 4298034)
     - ``eumeces_prs_x6`` (b103f47)
   * - setup slack at SS, functional and shift
     - +63.5 ps, +375.4 ps
     - +72.8 ps, +353.5 ps
   * - hold slack at FF, both modes
     - +5.9 ps
     - +6.8 ps
   * - placed instances
     - 40,218
     - 43,435
   * - cell area, utilization
     - 8,158 um2, 49.2%
     - 8,695 um2, 50.8%
   * - wire length
     - 409.8 mm
     - 469.9 mm
   * - clock slew, worst flop clock pin at TT
     - 48.4 ps
     - 45.6 ps
   * - clock slew, worst SRAM clock pin at TT (flow's clock report)
     - 126.3 ps
     - 42.5 ps
   * - port registers from the mean arrival at SS
     - 28.3 ps
     - 28.3 ps
   * - SLVT share (flow's final report)
     - 0.4%
     - 0.85%
   * - power at the peak window
     - 71.99 mW
     - 79.67 mW
   * - sign-off's macro figure: estimate and the SRAM pins' switching
     - 20.0 mW and 0.38 mW
     - 24.0 mW and 0.49 mW
   * - worst drop at the peak, VDD and VSS
     - 13.39 mV, 12.29 mV
     - 11.79 mV, 12.29 mV
   * - worst drop at 1.25 times the peak
     - 16.7 mV
     - 15.4 mV

The derivative's SRAM clock pins each have a buffer of their own beside the pin, so their
slew stays below that of the flops. Its worst VDD point moved from the SRAM clock buffers west
of the sense bump, where release 1.2 has three of them together, to the north-east layout
table.

Composition
-----------

``make composition`` and ``make power-split`` on the same build:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - power at the peak (mW)
   * - logic from synthesis (with 217 cells rebuilt by repair and 55 ties)
     - 18,279
     - 7.13 (other logic, with the repair buffers)
   * - polarity inverters at flop outputs
     - 975
     - 0.20
   * - flops
     - 14,354
     - 34.85
   * - clock gates
     - 856
     - 7.80
   * - clock tree buffers
     - 138
     - 2.64
   * - port buffers
     - 1,660
     - 1.25
   * - hold buffers
     - 3,329
     - 1.27
   * - setup and slew repair buffers
     - 3,844
     - (in other logic)
   * - placed total
     - 43,435
     - 79.67, of which 24.0 is the SRAM estimate and 0.49 the SRAM pins

The planned size was about 45,000 placed instances, and the derivative has 43,435. It has
804 fewer hold buffers than the released level, largely because its hold repair on global routes pads
no end that meets the margin (run record "Derivative setup slack and hold padding").

The released level at the head
------------------------------

``make TOP=eumeces_prs`` at commit b103f47, which changed the routing stage's script for the
derivative, gave a synthesized netlist, placed and routed DEFs, final DEF and final netlist
byte for byte equal to those of a build of release 1.2's commit ac06501 made alongside, and
the views check gave release 1.2's figures (0.80 ps for the functional model, 0.95, 0.80 and
0.73 ps for the shift models). The released level was therefore not signed off again. Its
own checks passed on that final netlist, the reset check now on the final netlist too:

.. code-block:: text

   reset check: 0 errors in 149 clk_core and 22 clk_reg samples, 1 read acknowledged
   workload: peak window 28738.916 to 32060.504 ns, 3988 cycles, valid duty 1.0000,
             1.0000 reads per cycle of each of 10 SRAMs
   scan shift: 0 chains failed of 41, 6566 bits checked, 13934 flops checked
   floorplan: 17 passed, 0 failed

``make rtl-equivalence`` proved the RTL, now one body shared by both tops, equal to that of
release 1.1's design (37ec125).
