Release 1.6
===========

Release 1.6 of ``eumeces_prs_x6`` places 50 clusters of spare cells, so that a logic fix
found after tapeout can be made in metal alone, and removes the cause of most of the hold
buffers between copies of the window ranks that release 1.5 left untraced. It replaces
release 1.5 for new integrations: the function, the RTL, the ports, the pins, the outline,
the SRAM places, the grid and the clock trunk's structure are unchanged, while the cells,
the timing models' clock figures and port arcs move a little. The four-extractor level stays
as release 1.4 builds it (release 1.2 with ECO 1), byte for byte.

Release 1.6 is commit bbd21a5. Its derivative's layout is that of design commit
47e8063, and the commits between them change only the generator of the spare report's faulty
copy and records. Its recorded sign-off (commit 47e8063) gave SIGNOFF PASS in both modes at
every corner. From a
clean checkout of bbd21a5, ``make`` and ``make signoff SIGNOFF_FLAGS=--release``, run for
each level side by side, gave SIGNOFF PASS for ``eumeces_prs_x6``, ``eumeces_prs`` and
``eumeces_prs_eco1``, each with its record check 22 of 22, so every figure equal to the
recorded runs. The views checks passed on all three, and so did the own checks, the ECO's
view comparison among them, except the derivative's spare report, which failed on its reach
alone (run record "Spare cells"). The derivative's final DEF, netlist and parasitics from that
build are byte for byte those of the recorded build, and the four-extractor level's and ECO
1's final DEF and netlist those of release 1.4.

What changed
------------

- ``flow/spares.tcl``, which the derivative's settings select, places a cluster of 22 spare
  cells and two tie cells at the centre of each cell of an 8 x 6 grid over the core and one
  in each strip east of the last SRAMs, 1,200 instances in all, in the placement repair stage
  ahead of the timing-driven placement. Five clusters move off the keep-out or an SRAM's halo,
  and each move is stated. Every input is tied low by its cluster's ties, every output is
  open, and the two scan flops of each cluster are clocked by the nearest gate clone of
  ``clk_core`` in their tile. The spares are fixed from then on.
- The stages and the project's checks leave cells named ``spare_`` to the spare report
  (``make TOP=eumeces_prs_x6 spare-report``), which the own checks run, and the views gain the
  spare map ``eumeces_prs_x6_spares.csv``.
- The trunk's clones aim at the mean arrival of their region's registers, so that the clones
  of adjacent rank gates arrive together, and free registers that share a tile with no region
  get buffers after their free gate to reach the aim.
- ``make congestion-map`` prints the global routes' demand around a point.

Signed-off figures
------------------

From the recorded sign-off of commit 47e8063 and the flow's spare report, clock report,
composition and power split of the same build, against release 1.5:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - placed instances, functional and spare
     - 43,797, none
     - 43,347, 1,200
   * - spares: share of the functional placed instances, farthest core site from a cluster
     -
     - 2.77%, 20.01 um (target 20 um, missed by 0.01 um)
   * - hold buffers in all, between copies of the window ranks, behind the header inputs
     - 3,606, 1,523, 753
     - 3,080, 1,067, 669 (target 611, missed)
   * - mean ``clk_core`` insertion delay at SS, TT, FF
     - 264.9, 196.9, 159.3 ps
     - 262.5, 194.9, 157.5 ps
   * - earliest to latest register at SS
     - 50.6 ps
     - 52.0 ps (target 40 ps, missed)
   * - the 16 taps at SS, TT, FF
     - within 3.9, 2.5 and 2.1 ps
     - within 4.2, 2.9 and 2.2 ps
   * - setup slack at SS (functional, shift), hold slack at FF
     - +68.4, +464.8, +3.1 ps
     - +84.1, +467.1, +5.4 ps
   * - power at the peak window, of it the clock and the spares
     - 81.64 mW, 12.44 mW
     - 81.03 mW, 11.75 mW and 0.15 mW (target 80.46 mW, missed)
   * - static drop at the peak, VDD and VSS
     - 11.85 mV (1.69%), 12.37 mV (1.77%)
     - 12.51 mV (1.79%), 12.40 mV (1.77%)
   * - worst clock slew at TT, flop and SRAM pins
     - 46.9, 16.6 ps
     - 46.4, 16.8 ps
   * - utilization after the tree and repair, functional cells
     - 52.15%
     - 51.79% (52.53% with the spares)

Targets of release 1.6
----------------------

- Spares at 1.5% to 3% of the functional placed instances, every spare function in every
  cluster, every input tied, every output open, every flop on a stated clone and the same list
  from placement to the final database (spare report): met, 2.77%.
- Every core site outside the keep-out and the SRAMs within 20 um of a spare cluster: missed,
  20.01 um at (76.68, 21.87) um.
- Functional placed instances at most 1% above release 1.5's 43,797, less the hold buffers
  that the traced fix removes: met, 43,347, with 526 hold buffers fewer.
- Peak power at most 0.4 mW above release 1.5's 81.64 mW: met, 81.03 mW, of which the spare
  cells take 0.15 mW.
- The targets of release 1.5 apply again. Met: mean ``clk_core`` insertion delay 262.5 ps at SS
  against 300 ps, the taps within 4.2, 2.9 and 2.2 ps against 5 ps with no lead at the taps,
  and SIGNOFF PASS with +84.1 ps, +5.4 ps, 1.79% and 1.77%, and clock pins of 46.4 and
  16.8 ps. Missed: the spread (52.0 ps against 40 ps), the header inputs' hold buffers (669
  against 611) and the peak power (81.03 mW against 80.46 mW).

For the chip
------------

The LEF, pins, blockages and the GDS's outline are those of release 1.5, and the timing
models' arcs are of the same kind. The mean insertion delay of ``clk_core`` falls by 2.4 ps at
SS (1.8 ps at FF), and the port arcs move with it by about as much; a chip balanced to release
1.5 stays within its margins but should take the new models. The views gain the spare map
``eumeces_prs_x6_spares.csv`` (name, cell, cluster, place, tie net and clock net of every spare),
which is for the block's own later ECOs and not for the chip's flow. The spares add 0.15 mW at
the peak and a few microwatts of leakage to each copy.

Open
----

- The farthest core site lies 20.01 um from a spare cluster's centre against the 20 um asked:
  the grid's corners lie 19.96 um from its centres, and a cluster's cells stand on rows and
  sites (run record "Spare cells").
- The spread of the registers is 52.0 ps at SS against 40 ps. On release 1.6's placement the
  trunk without the clones' new aim gives 51.3 ps, and the aim adds 0.7 ps.
- 669 hold buffers remain behind the header inputs against the 611 asked, 84 fewer than in
  release 1.5.
- The peak power is 81.03 mW against the 80.46 mW allowed, 0.61 mW less than release 1.5.
- All four stand in signoff/pending. No metal-only ECO has been made with the spares yet.
  Paths and power through the SRAMs remain estimates.
