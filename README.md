# Eumeces-PRS

Eumeces-PRS is the L2 to L4 header parser of one 800 Gb/s switch pipe, a flat block
(`eumeces_prs`) in the ASAP7 kit clocked at 1.2 GHz. Every cycle it can take a 128-byte header
window, find Ethernet, up to two VLAN tags, up to three MPLS labels, IPv4 or IPv6 and TCP or
UDP, select one of 64 profiles by 16 ternary rules, extract four user-defined 16-bit fields and
pack a 384-bit lookup key, which leaves exactly 12 cycles later. Ten SRAMs hold the extractor
templates and key layouts, and a four-phase register port on a 200 MHz clock writes and reads
them. The design is described in the [specification](doc/spec.rst), its ports and registers in the
[interface specification](doc/interface.rst), the review of the plan in the
[design review](doc/design_review.rst), and the chip team's part in the
[integration notes](doc/integration.rst).

![final layout](doc/layout.png)

The picture is the signed-off layout of commit 369e531, its standard cells coloured by unit, with the
SRAMs along the north and south edges, the keep-out and the pin edges. It is drawn by
`make doc/layout.png` (flow/unit_picture.py).

**Signed off, release 1.0.** Release 1.0 is commit 34ca2eb, tagged `v1.0`. From a clean
checkout of it, `make` and `make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS in both
modes at every corner, with every figure equal to the recorded run of commit 369e531 that
the table below gives, and the project's own checks and the views check passed on the same
design (run record "Release 1.0" in [runs/](runs/index.rst)). No item is pending.

## Targets and results

Figures come from the sign-off run of commit 369e531 (run record "Release 1.0" in
[runs/](runs/index.rst)), and the rest from the flow's reports of the same build, unless the
row says otherwise.

| target | required | measured |
|---|---|---|
| core clock | 833 ps, setup at SS 0.63 V 100 C with 25 ps uncertainty and 5% OCV | +80.4 ps setup slack at SS (functional mode), +477.7 ps in scan shift |
| hold | at FF with 8 ps uncertainty | +7.9 ps at FF in both modes |
| register clock | 5 ns, asynchronous to the core clock | met in the same run, crossings bounded to 833 ps |
| throughput | at least 1.19 Gpps | 1.2005 Gpps (1.0 header a cycle in the workload run) |
| latency | constant, at most 13 cycles | 12 cycles for every key |
| port budgets | `hdr_*` 330 ps in, `key_*` 375 ps out, `reg_*` 2.5 ns | the constraints pass the sign-off `sdc` check, port registers within 14.6 ps of the mean arrival |
| outline | 1.2:1, 46% utilization, fixed at RTL freeze | die 150.93 x 126.09 um (19,030.8 um2, 1.197:1) (the frozen outline), core 148.77 x 123.93 um, 46.0% at the floorplan, 51.9% after tree and repair |
| keep-out | 20 x 20 um at 35% across, 60% up; no cells, no shapes below M5 | 0 cells and 0 shapes below M5 inside (floorplan check) |
| routing layers | signals on M1 to M7, M8 and M9 power only | signal wire on M2 to M7 only |
| SLVT share | at most 25% of cells | 0.4% (196 of 52,096 cells) |
| static IR drop | 21 mV at 1.25 times peak power, 2.4% at the workload's power | VSS 10.51 mV (1.50%), VDD 8.97 mV at 27.7 mW, so 13.1 and 11.2 mV at 1.25 times; the SRAMs' 2 mW each is an estimate |
| scan | full scan, chains of at most 400 flops | 41 chains, longest 347 (40 on `clk_core`, 1 on `clk_reg`) |
| size | about 50,000 placed instances, at most 100,000 | 52,096 placed instances with four extractors |
| DRC and LVS | no class of error beyond a stock block's | 0 markers beyond the stock rules (42 of 208 windows), LVS clean |

Paths through the SRAMs rest on their typical-only view, derated by the kit's own corner
ratios (1.60 late, 0.66 early), and the power on the required estimate of 2 mW a macro, so
those figures are estimates.

## Hand-off

`make` builds everything from the committed files: synthesis, the layout to GDS, the hand-off
views in `build/eumeces_prs/views` (GDS, LEF, Liberty at SS, TT and FF, the netlist with scan,
SPEF at each corner, the SDC of each mode at each corner, the scan chain order), their
read-back check and the clock report. `make signoff` runs the sign-off command on that build
and then the project's own checks of the final design. The peak-load IR map is
[doc/ir_map.png](doc/ir_map.png) and the bump assignment used is
[doc/bumps.csv](doc/bumps.csv). The [release notes](doc/release-1.0.rst) give what release 1.0
holds.

## What is closed and what is open

RTL freeze is declared at commit b63e8aa, and the outline is frozen with it: the floorplan
takes the core of 148.77 x 123.93 um from the settings, and the specification derives it from
the freeze's measured area.

Closed:

- Specification, interface and design review, with a test or run for every finding.
- Full RTL with four extractors and ten SRAMs, the reference model and its hand-worked cases,
  and the ten-run testbench with 100% of lines and branches. A second bench around it checks
  every clock-gate and SRAM enable in every cycle.
- Constraints for both modes, with the SRAMs derated by the kit's corner ratios, synthesis,
  floorplan, grid from the bump array, placement, scan, clock trees with the chains ordered by
  clock leaf, routing, GDS, hand-off views and their read-back check, all from `make`.
- CI: bench, coverage and mutants, the enable check, the reset check, the flow through
  placement repair with its placed checks, equivalence of the placed netlist, early sign-off,
  and the floorplan and scan checks.

Open:

- Sign-off's mutant check still lists four survivors (29 of 30 and 17 of 20 caught, above its
  bars). Three turn an SRAM read or a rank's clock on when nothing uses it, and one stops the
  register reset, which no port shows from the check's all-ones start. Sign-off refuses a bench
  that reaches inside the design, so the enable check that catches all four runs as the
  project's own check (run record "Clock-gate and SRAM enable checks").
- Paths and power through the SRAMs are estimates, as above.
- The placed count (52,096) is above the estimate of about 50,000, because the kit's scan
  flops have an inverted output only (10,464 inverters keep every register's polarity) and
  hold repair adds 6,569 buffers at 5% variation. The ceiling is 100,000. The causes and what
  was fixed are in the run record "Instance count and hold buffers".
- The plan asked for M8 and M9 straps covering 45% of each layer for each net. The kit's
  width and spacing rules allow about a third, so each net has 30%. The drop still meets its
  limit with room.
- This design is flat, so flat timing across a hierarchy does not apply.

## Tools and tests

Required: the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed
off), the synthesis, layout, simulation and equivalence tools named in
[tools notes](tools/README.rst) with their versions, and the open tools KLayout (GDS
merge), OpenROAD (placement-stage pictures), Python 3 with numpy and ImageMagick with the
DejaVu fonts (hand-off pictures), make and Tcl.

The test command is `make ci` (run by `.ci/run`, which installs make, Tcl and Python). It
takes about 15 minutes at 4 threads.
