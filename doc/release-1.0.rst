Release 1.0
===========

Release 1.0 of ``eumeces_prs`` is the block as it is handed to chip integration. It is
commit 34ca2eb. From a clean checkout of it, ``make`` builds the layout and the hand-off
views, and ``make signoff SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS in both modes at every
corner.

Contents
--------

- The RTL with four extractors and ten SRAMs, frozen at commit b63e8aa, its reference model
  and its testbench of ten runs, with a second bench that checks every clock-gate and SRAM
  enable.
- Constraints of the functional and scan shift modes.
- The flow from synthesis to GDS, with the outline frozen at 150.93 x 126.09 um, the power
  grid designed from the bump array, and the scan chains ordered by clock leaf.
- The hand-off views built by ``make views``: GDS, LEF abstract, Liberty at SS, TT and FF,
  the netlist with scan, SPEF at each corner, the constraints of each mode at each corner and
  the scan chain order. ``make views-check`` reads them back.
- The peak-load IR map (``doc/ir_map.png``) and the bump assignment used (``doc/bumps.csv``).
- The specification, the interface specification, the design review and the integration
  notes.

Signed-off figures
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS, functional and shift modes
     - +80.4 ps and +477.7 ps
   * - hold slack, FF, both modes
     - +7.9 ps
   * - throughput and latency
     - 1.2005 Gpps (one header a cycle at 833 ps), 12 cycles
   * - die
     - 150.93 x 126.09 um (19,030.8 um2, 1.197:1), core utilization 51.9%
   * - placed instances
     - 52,096, SLVT 0.4%
   * - power at the peak workload
     - 27.7 mW, of which 20.0 mW is the SRAM estimate
   * - static drop, worse rail
     - 10.51 mV (1.50%), 13.1 mV at 1.25 times against 21 mV
   * - clock skew, port registers' distance from the mean, clock slew at TT
     - 35.0 ps, 14.6 ps, 26.5 ps
   * - DRC, LVS
     - no marker beyond the stock rules (42 of 208 windows), LVS clean
   * - coverage, mutants
     - 100% of lines and branches, 29 of 30 and 17 of 20 mutants caught

These figures come from the sign-off run of commit 369e531, made from a clean checkout with
``make`` and ``make signoff`` (run record "Release 1.0"). The release commit differs from it
only in records, documents and the make rule that writes the path excerpts, none of which is
an input of a stage.

Open items
----------

- Every path through an SRAM, and the power and IR drop, rest on estimates: the SRAMs have a
  typical timing view only, derated by the kit's own corner ratios, and count the required
  2 mW each.
- Sign-off's mutant check lists four survivors that only the project's own enable check
  catches, because sign-off refuses a bench that reaches inside the design. Its bars are met.
- The placed count of 52,096 instances is above the estimate of about 50,000, for the
  polarity inverters of the kit's scan flops and the hold buffers. The ceiling is 100,000.
- M8 and M9 straps cover 30% of each layer for each net, not the planned 45%, which the kit's
  rules do not allow.
- The timing models cover the functional mode only and model the reset pins tighter than the
  block's own constraints. No chip-level route was tried against the LEF.
- Only R0 placement of the block is signed off.
