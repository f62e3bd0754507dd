Release 1.4
===========

Release 1.4 of the four-extractor level ``eumeces_prs`` is release 1.2's layout with ECO 1,
which gives each SRAM's clock pin a buffer of its own. The function, the RTL, the ports, the
pins, the LEF, the port timing of the models, the locked limits and every cell of release
1.2 are unchanged. The six-extractor block, ``eumeces_prs_x6``, stays the main hand-off as
release 1.3.

Release 1.4 is commit 4d6b075, whose ECO is that of commit 36d25a8 (the later commit c0696ce
changes only the names in the ECO's own report and the inputs of its pictures). From a clean
checkout of 4d6b075, ``make`` builds both levels and then the ECO on the four-extractor
level's routed database, and ``make signoff SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS for
``eumeces_prs``, ``eumeces_prs_x6`` and ``eumeces_prs_eco1`` with every figure equal to the
recorded runs, and the project's own checks and the views checks passed on all three final
designs (run record "ECO 1").

What changed
------------

Release 1.2 fed each SRAM's clock pin from a buffer beside a sink of the free tree, up to
115 um away, so the pin saw the long wire and reached 126.3 ps of slew at TT, twice the 60 ps
that sign-off holds each flop's clock pin to. ECO 1 is a script on release 1.2's routed
database (``eco/sram_clock_pins.tcl``) that:

- places a BUFx16f beside each of the ten SRAM clock pins, just outside the macro's halo on
  the side that faces the logic, on sites that held only fillers;
- locks every other cell, so no cell of release 1.2 moves, and routes only the 20 nets
  between each feed, its new buffer and the pin again;
- mends hold at SRAM inputs only where the edit broke it, with named cells (none were needed);
- fills the gaps and connects the supplies.

``make TOP=eumeces_prs_eco1`` builds it in ``build/eumeces_prs_eco1``, with the views under
the level's name. Its sign-off configuration ``signoff/eumeces_prs_eco1.toml`` includes the
locked limits of the level and a frozen check from release 1.2's routed design, which kept
ports, pins, pin order, outline, placement, logic, netlist and clock tree apart from the ten
buffers and the ten SRAMs whose clock nets they take over (10 cells added, none removed,
resized or moved, 24 nets rerouted).

Signed-off figures
------------------

From the recorded sign-off of ECO 1 (commit 36d25a8), which the release run of 4d6b075
repeated, and from the flow's clock report of the same build:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.4
   * - worst SRAM clock slew at TT (flow's clock report)
     - 126.3 ps
     - 18.8 ps
   * - SRAM clock arrival at SS, earliest to latest SRAM
     - 226.7 to 277.2 ps
     - 228.7 to 276.6 ps
   * - worst flop clock slew at TT (limit 60 ps)
     - 48.4 ps
     - 48.4 ps
   * - setup slack, SS, functional and shift modes
     - +63.5 ps and +375.4 ps
     - +60.4 ps and +375.2 ps
   * - hold slack, FF, both modes
     - +5.9 ps
     - +6.9 ps
   * - power at the peak window, of it the SRAM estimate
     - 71.99 mW, 20.0 mW
     - 72.10 mW, 20.0 mW
   * - static drop at the peak, VDD and VSS
     - 13.39 mV (1.91%), 12.29 mV (1.76%)
     - 13.01 mV (1.86%), 12.33 mV (1.76%)
   * - worst drop at 1.25 times the peak, of the 21 mV limit
     - 16.7 mV
     - 16.3 mV
   * - placed instances, cell area
     - 40,218, 8,157.8 um2
     - 40,228, 8,161.0 um2
   * - port arcs of the timing models against release 1.2
     -
     - within 0.28 ps, the same LEF

Throughput (1.2005 Gpps), latency (12 cycles), the outline, the keep-out, the layers, the
scan chains, the clock skew (61.6 ps) and the port registers' distance from the mean
(28.3 ps) are those of release 1.2, and DRC and LVS are clean beyond the stock rules.

Targets of release 1.4
----------------------

- SIGNOFF PASS of ``eumeces_prs_eco1`` in both modes at every corner with the power at the
  peak window: met.
- Every SRAM clock pin at most 54 ps at TT, every flop clock pin at most 54 ps: met, 18.8 ps
  and 48.4 ps.
- Setup at SS at least +42 ps, hold at FF met with the repair target of 10 ps, drop on each
  rail within 2.4% at the peak power: met, +60.4 ps, +6.9 ps, 1.86% and 1.76%.
- Port arcs of the functional and shift models at SS, TT and FF within 1 ps of release 1.2's,
  and the same LEF: met, within 0.28 ps, LEF equal byte for byte. The clock pins' own
  figures, which the ECO moves by design, are printed beside them and not judged: the
  insertion delay to the earliest sink, an SRAM, moved by up to 8.5 ps, and the minimum
  period of ``clk_core`` fell by 3.6 ps at FF.

Open items
----------

- The power target of release 1.1 stays missed at the peak: 52.10 mW outside the SRAM
  estimate against 48.16 mW. The total, 72.10 mW, is below release 1.0's 73.51 mW.
- The port paths keep 1,573 hold buffers, and the clock skew is 61.6 ps at SS, as in
  release 1.2.
- Sign-off's mutant check lists five survivors (29 of 30 and 16 of 20 caught, above its
  bars); the project's enable check catches each on a mutated copy of the RTL.
- Paths and power through the SRAMs are estimates (typical-only view, 2 mW each).
- M8 and M9 cover 30% per net, not the planned 45%, under the kit's rules.
- Only R0 placement is signed off.

Building the releases
---------------------

Release 1.4 is built by ``make TOP=eumeces_prs_eco1`` from commit 4d6b075, which first
builds release 1.2's layout (``make TOP=eumeces_prs``, byte for byte the same). Release 1.3 is
commit 2b311d8, 1.2 is ac06501, 1.1 is af3a071 and 1.0 is 34ca2eb; each is built by ``make``
from a clean checkout of its commit.
