# Eumeces-PRS

Eumeces-PRS is the L2 to L4 header parser of one 800 Gb/s switch pipe, a flat block
(`eumeces_prs`) in the ASAP7 kit clocked at 1.2 GHz. Every cycle it can take a 128-byte header
window, find Ethernet, up to two VLAN tags, up to three MPLS labels, IPv4 or IPv6 and TCP or
UDP, select one of 64 profiles by 16 ternary rules, extract four user-defined 16-bit fields and
pack a 384-bit lookup key, which leaves exactly 12 cycles later. Ten SRAMs hold the extractor
templates and key layouts, and a four-phase register port on a 200 MHz clock writes and reads
them. The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

![final layout](doc/layout.png)

The picture is the final layout of commit 9d78889 (cells grey, the ten SRAMs along the north
and south edges, the keep-out, M5 to M7 straps, no signal wires), drawn by
`make doc/layout.png` (flow/layout_image.tcl).

**Signed off.** `signoff run` gave SIGNOFF PASS on the layout of commit e0b8162 (run record
"Second whole sign-off" in [runs/](runs/index.rst)), and the project's own checks passed on
the same design. No item is pending.

## Targets and results

Figures come from the sign-off run of commit e0b8162, and the rest from the flow's reports
of that build, unless the row says otherwise. Run records are in [runs/](runs/index.rst).

| target | required | measured |
|---|---|---|
| core clock | 833 ps, setup at SS 0.63 V 100 C with 25 ps uncertainty and 5% OCV | +100.6 ps setup slack at SS (functional mode), +470 ps in scan shift |
| hold | at FF with 8 ps uncertainty | +8.8 ps at FF in both modes |
| register clock | 5 ns, asynchronous to the core clock | met in the same run, crossings bounded to 833 ps |
| throughput | at least 1.19 Gpps | 1.2005 Gpps (1.0 header a cycle in the workload run) |
| latency | constant, at most 13 cycles | 12 cycles for every key |
| port budgets | `hdr_*` 330 ps in, `key_*` 375 ps out, `reg_*` 2.5 ns | constraints pass the sign-off `sdc` check |
| outline | 1.2:1, 46% utilization | core 148.77 x 123.93 um (1.200:1), 46.0% at the floorplan, 53.0% after tree and repair |
| keep-out | 20 x 20 um at 35% across, 60% up; no cells, no shapes below M5 | 0 cells and 0 shapes below M5 inside (floorplan check) |
| routing layers | signals on M1 to M7, M8 and M9 power only | signal wire on M2 to M7 only |
| SLVT share | at most 25% of cells | 0.6% (327 of 56,229 cells) |
| static IR drop | 21 mV at 1.25 times peak power, 2.4% at the workload's power | 10.5 mV (1.50%) at 27.8 mW; the SRAMs' 2 mW each is an estimate |
| scan | full scan, chains of at most 400 flops | 41 chains, longest 347 (40 on `clk_core`, 1 on `clk_reg`) |
| size | about 50,000 placed instances, at most 100,000 | 56,229 placed cells with four extractors |
| DRC and LVS | no class of error beyond a stock block's | 0 markers beyond the stock rules (42 of 208 windows), LVS clean |

Timing through the SRAMs rests on their typical-only view with a 10% derate, and their power
on the 2 mW estimate, so those figures are estimates.

## What is closed and what is open

RTL freeze is declared at commit b63e8aa. The synthesized netlist then holds 40,217 cells,
and the floorplan measures 7,574 um2 of cells (scan flops counted at their scan area) and
721 um2 of SRAMs, which at 46% and 1.2:1 with the 400 um2 keep-out give the core of 148.77 x
123.93 um. Later RTL changes need a reason from a report, a review or a failing test.

Closed:

- Specification, interface and design review, with a test or run for every finding.
- Full RTL with four extractors and ten SRAMs, the reference model and its hand-worked cases,
  and the ten-run testbench: 100% of lines and branches, 29 of 30 mutants and 17 of 20 control
  mutants caught.
- Constraints for both modes, synthesis, floorplan, grid from the bump array, placement, scan,
  clock trees, routing, GDS and hand-off views, all from `make`.
- CI: bench, coverage and mutants, the reset check, the flow through placement repair with
  its placed checks, equivalence of the placed netlist, early sign-off, and the floorplan and
  scan checks.

Open:

- Four mutants survive: three force an SRAM enable or the rank-7 clock-gate enable on, which
  only costs power, and one removes the register reset of the held access registers, which are
  reloaded by every request, so no port shows it.
- Paths and power through the SRAMs are estimates: their timing view is typical only (10%
  derate) and their power is the required 2 mW each.
- The placed count (56,229 cells) is above the estimate of about 50,000, because the kit's
  flops have an inverted output only (8,200 inverters keep every register's polarity) and the
  clock tree and hold repair add about 13,000 cells. The ceiling is 100,000.
- The plan asked for M8 and M9 straps covering 45% of each layer for each net. The kit's
  width and spacing rules allow about a third, so each net has 30%. The drop still meets its
  limit with room.
- This design is flat, so flat timing across a hierarchy does not apply.
- The IR map in doc/ is the flow's estimate at placement with assumed activity, not sign-off's
  drop, which is the figure in the table.
