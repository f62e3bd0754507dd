# Eumeces-PRS

Eumeces-PRS is the L2 to L4 header parser of one 800 Gb/s switch pipe, a flat block in the
ASAP7 kit clocked at 1.2 GHz. Every cycle it can take a 128-byte header window, find Ethernet,
up to two VLAN tags, up to three MPLS labels, IPv4 or IPv6 and TCP or UDP, select one of 64
profiles by 16 ternary rules, extract user-defined 16-bit fields and pack a 384-bit lookup key,
which leaves exactly 12 cycles later. One SRAM for each extractor holds its templates and six
hold the key layouts, and a four-phase register port on a 200 MHz clock writes and reads them.
The design is described in the [specification](doc/spec.rst), its ports and registers in the
[interface specification](doc/interface.rst), the review of the plan in the
[design review](doc/design_review.rst), and the chip team's part in the
[integration notes](doc/integration.rst).

The same RTL is hardened at two levels, which differ only in the extractor count that each
level's package sets:

| level | extractors | SRAMs | die (um) | placed instances | state |
|---|---|---|---|---|---|
| `eumeces_prs` | 4 | 10 | 150.93 x 126.09 | 40,218 | release 1.2, signed off |
| `eumeces_prs_x6` | 6 | 12 | 153.414 x 128.250 | 43,435 | signed off at design commit b103f47, not yet released |

![final layout](doc/layout.png)

The picture is the signed-off layout of release 1.2 (commit 4298034), its standard cells
coloured by unit, with the SRAMs along the north and south edges, the keep-out and the pin
edges. The derivative's is [doc/layout_x6.png](doc/layout_x6.png). They are drawn by
`make doc/layout.png` and `make TOP=eumeces_prs_x6 doc/layout_x6.png` (flow/unit_picture.py).

**Signed off, release 1.2.** Release 1.2 is commit ac06501, whose design is that of commit
4298034. From a clean checkout of ac06501, `make` and `make signoff SIGNOFF_FLAGS=--release`
gave SIGNOFF PASS in both modes at every corner, with the power and the IR drop taken at the
peak window of the workload and every figure equal to the recorded run of commit 4298034
that the table below gives, and the project's own checks and the views check passed on the
same design (run record "Release 1.2" in [runs/](runs/index.rst)). Built from commit
b103f47, which changed the flow for the derivative, its synthesized netlist, final DEF and
final netlist are byte for byte those of a build of ac06501. Releases 1.0 (34ca2eb) and 1.1 (af3a071, design 37ec125) stay buildable from their
commits.

**Signed off, derivative.** `eumeces_prs_x6`, built by `make TOP=eumeces_prs_x6` from commit
a90f610 (design as of b103f47), gave SIGNOFF PASS in both modes at every corner with its
locked limits and the power at its own peak window, in the recorded run whose figures are
its rows of `runs/signoff.csv`, and its own checks passed (run record "Derivative sign-off").
Its RTL freeze and outline were declared at commit 6371e02. Its release run follows once its
outline is in its locked limits.

## Targets and results

Figures come from the recorded sign-off runs, of commit 4298034 for `eumeces_prs` (run record
"Release 1.2") and of commit a90f610, design b103f47, for `eumeces_prs_x6` (run record
"Derivative sign-off", both in [runs/](runs/index.rst)), and the rest from the flow's reports
of the same builds, unless the row says otherwise.

| target | required | `eumeces_prs` (release 1.2) | `eumeces_prs_x6` |
|---|---|---|---|
| core clock | 833 ps, setup at SS 0.63 V 100 C with 25 ps uncertainty and 5% OCV | +63.5 ps setup slack at SS (functional mode), +375.4 ps in scan shift | +72.8 ps, +353.5 ps in scan shift |
| hold | at FF with 8 ps uncertainty | +5.9 ps at FF in both modes | +6.8 ps |
| register clock | 5 ns, asynchronous to the core clock | met in the same run, crossings bounded to 833 ps | met, the same bound |
| throughput | at least 1.19 Gpps | 1.2005 Gpps (1.0 header a cycle in the workload run) | 1.2005 Gpps |
| latency | constant, at most 13 cycles | 12 cycles for every key | 12 cycles |
| extractors | four to eight accepted, six planned | 4 (configuration word read in the workload run) | 6 |
| port budgets | `hdr_*` 330 ps in, `key_*` 375 ps out, `reg_*` 2.5 ns | the constraints pass the sign-off `sdc` check, port registers within 28.3 ps of the mean arrival (41.7 ps allowed) | passed, within 28.3 ps |
| outline | 1.2:1, 46% utilization, fixed at RTL freeze | die 150.93 x 126.09 um (19,030.8 um2, 1.197:1), core 148.77 x 123.93 um, 49.2% after tree and repair | die 153.414 x 128.250 um (19,675.3 um2, 1.196:1), core 151.254 x 126.090 um, 50.8% after tree and repair |
| keep-out | 20 x 20 um at 35% across, 60% up; no cells, no shapes below M5 | 0 cells and 0 shapes below M5 inside (floorplan check) | the same |
| routing layers | signals on M1 to M7, M8 and M9 power only | signal wire on M2 to M7 only | the same |
| SLVT share | at most 25% of cells | 0.4% | 0.85% |
| clock slew | sign-off's limit of 60 ps at TT, with 10% in hand | 48.4 ps at the worst flop clock pin; the SRAM clock pins reach 126.3 ps (flow's clock report) | 45.6 ps at the worst flop clock pin, 42.5 ps at the worst SRAM clock pin (flow's clock report) |
| peak power | back-to-back minimum frames, every SRAM read in every cycle | 72.0 mW over the workload's peak window of 3,988 cycles, 20.0 mW of it the SRAM estimate | 79.7 mW over its peak window of 3,988 cycles, 24.0 mW of it the SRAM estimate |
| static IR drop | 21 mV at 1.25 times peak power, 2.4% at the peak power | VDD 13.39 mV (1.91%), VSS 12.29 mV (1.76%) at 72.0 mW, so 16.7 and 15.4 mV at 1.25 times | VDD 11.79 mV (1.68%), VSS 12.29 mV (1.76%) at 79.7 mW, so 14.7 and 15.4 mV at 1.25 times |
| scan | full scan, chains of at most 400 flops | 41 chains, longest 347 (40 on `clk_core`, 1 on `clk_reg`) | 41 chains, longest 357 |
| size | about 50,000 placed instances, at most 100,000 | 40,218 placed instances | 43,435 placed instances |
| DRC and LVS | no class of error beyond a stock block's | 0 markers beyond the stock rules, LVS clean | the same |
| release 1.2: placed instances | within 2% of 1.1's 40,709 | 40,218 | |
| release 1.2: setup and hold | at least +42 ps at SS, hold met with the repair target of 10 ps | +63.5 ps, +5.9 ps | +72.8 ps, +6.8 ps (the same bars) |
| release 1.1: power, judged at the peak window | below 1.0's 73.51 mW, and outside the 20.0 mW SRAM estimate at least 10% below 53.51 mW | **missed**: 1.2 draws 71.99 mW, 51.99 mW outside the estimate (1.1: 73.47 and 53.47 mW) | |

Paths through the SRAMs rest on their typical-only view, derated by the kit's own corner
ratios (1.60 late, 0.66 early), and the power on the required estimate of 2 mW a macro, so
those figures are estimates.

## Hand-off

`make` builds both levels from the committed files, and `make TOP=eumeces_prs` or
`make TOP=eumeces_prs_x6` one of them: synthesis, the layout to GDS, the hand-off views in
`build/LEVEL/views` (GDS, LEF, Liberty of the functional and the shift mode at SS, TT and FF,
the netlist with scan, SPEF at each corner, the SDC of each mode at each corner, the scan chain
order with each flop's inversion), their read-back check and the clock report. Every view
carries its level's name. `make signoff` runs the sign-off command on each level's build and
then the project's own checks of its final design. The peak-load IR maps are
[doc/ir_map.png](doc/ir_map.png) and [doc/ir_map_x6.png](doc/ir_map_x6.png), and the bump
assignments used are [doc/bumps.csv](doc/bumps.csv) and [doc/bumps_x6.csv](doc/bumps_x6.csv);
each map is drawn at its level's peak window, which its title names. `make power-split` gives
the sign-off power by cell class. The release notes give what
[release 1.2](doc/release-1.2.rst) and [release 1.1](doc/release-1.1.rst) change and what
[release 1.0](doc/release-1.0.rst) held.

## What is closed and what is open

The released level's RTL freeze is declared at commit b63e8aa and the derivative's at commit
6371e02, each with its outline: the floorplan takes each level's core from its settings, and
the specification derives it from the level's measured area at the freeze.

Closed:

- Specification, interface and design review (with the reviews of the 1.1 changes and of the
  derivative), with a test or run for every finding.
- Full RTL, whose registers hold the complement wherever an inverter only restored polarity,
  with the extractor count set once in each level's package; the released level's RTL proved
  equal to that of releases 1.1 and 1.0 (`make rtl-equivalence`, run again on the present
  head against 37ec125). The reference model and its hand-worked cases, and the ten-run
  testbench with 100% of lines and branches on both levels, whose workload run gives the peak
  window and prints the extractor count from the configuration word. A second bench around it
  checks every clock gate, clone and SRAM enable in every cycle, and that the peak window
  takes a header and reads every SRAM in each of its cycles.
- Constraints for both modes, with the SRAMs derated by the kit's corner ratios, synthesis,
  floorplan, grid from the bump array, placement, scan, clock gates cloned by region below a
  pipeline gate and sized by their clock slew, clock trees with the chains ordered by clock
  region, routing, GDS, hand-off views and their read-back check, for both levels from `make`,
  with what differs between them in one settings file a level (`flow/levels/`).
- The derivative `eumeces_prs_x6`, signed off with its own checks, composition and peak-load
  IR map (run records "Derivative trial synthesis", "Derivative floorplan and placement",
  "Derivative setup slack and hold padding" and "Derivative sign-off").
- CI for both levels side by side: bench, coverage and mutants, the enable check, the reset
  check, the flow through placement repair with its placed checks, equivalence of the placed
  netlist, early sign-off, and the floorplan and scan checks.

Open:

- The power target of release 1.1, judged again at the peak window, is missed: less than
  release 1.0 outside the SRAM estimate by 10% asks for 48.16 mW, and release 1.2 draws
  51.99 mW (1.1: 53.47 mW). At the peak the flops' clock pins take nearly half of the block's
  power whatever the layout does. Three layout changes aimed at the classes that serve no
  function there are recorded in the run record "Power at the peak and clock slew": hold
  repair again on global routes (more buffers, dropped), regions of 256 flops (1.5 mW less,
  kept) and regions of 512 (SRAM reads left 19 ps, dropped).
- The released level's drop at 1.25 times the peak is 16.7 mV of the 21 mV limit on the worse
  rail, which leaves 4.3 mV for the package and the chip's levels above M9, and the
  derivative's 15.4 mV leaves 5.6 mV (integration notes).
- The released level's SRAM clock pins reach 126.3 ps at TT in the flow's clock report, since
  each SRAM's clock buffer stands beside its tree sink and drives the wire to the macro.
  Sign-off's clock slew check counts the flops' clock pins only, and release 1.2 stays as it
  was built. The derivative puts a buffer at each SRAM's clock pin and reaches 42.5 ps.
- The released level's port paths keep 1,573 hold buffers, 1,520 of them behind the header
  inputs, because the rank-0 registers are clocked after the mean arrival; three ways to
  clock them earlier are recorded in "Port registers ahead of the mean". The derivative keeps
  1,266.
- Clock skew is 61.6 ps at SS on both levels (51.7 ps in release 1.1, 35.0 ps in 1.0), on the
  released level between rank-8 registers of an extractor below the pipeline gate (337.5 ps)
  and rule registers on the free clock (399.1 ps). The regions of 256 flops widened it: the
  flow's clock report gives 50.2 ps with regions of 128 and 62.0 ps with 256 on the same
  design otherwise. The port registers lie within 28.3 ps of the mean against 41.7 ps allowed
  (run records "Clock skew" and "Release 1.2").
- Sign-off's mutant check lists five survivors on the released level (29 of 30 and 16 of 20
  caught) and four on the derivative (29 of 30 and 17 of 20), above its bars. The enable check
  catches every one on mutated copies of the RTL, and sign-off refuses a bench that reaches
  inside the design, so that check runs as the project's own (run records "Clock-gate and
  SRAM enable checks", "Release 1.1" and "Derivative sign-off").
- Paths and power through the SRAMs are estimates, as above.
- The plan asked for M8 and M9 straps covering 45% of each layer for each net. The kit's
  width and spacing rules allow about a third, so each net has 30%. The drop meets its limit
  at the peak.
- The design is flat, so flat timing across a hierarchy does not apply.

## Tools and tests

Required: the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed
off), the synthesis, layout, simulation and equivalence tools named in
[tools notes](tools/README.rst) with their versions, and the open tools KLayout (GDS
merge), OpenROAD (placement-stage pictures), Python 3 with numpy and ImageMagick with the
DejaVu fonts (hand-off pictures), make and Tcl.

The test command is `make ci` (run by `.ci/run`, which installs make, Tcl and Python). It runs
both levels side by side at 4 threads each, and took 16 and 18 minutes from clean clones of
commits a90f610 and 7b27bac, with other runs on the same machine.
