# Eumeces-PRS

Eumeces-PRS is the L2 to L4 header parser of one 800 Gb/s switch pipe, a flat block in the
ASAP7 kit clocked at 1.2 GHz. Every cycle it can take a 128-byte header window, find Ethernet,
up to two VLAN tags, up to three MPLS labels, IPv4 or IPv6 and TCP or UDP, select one of 64
profiles by 16 ternary rules, extract six user-defined 16-bit fields and pack a 384-bit lookup
key, which leaves 12 cycles later. One SRAM for each extractor holds its templates and six
hold the key layouts, and a four-phase register port on a 200 MHz clock writes and reads them.
The chip carries eight copies. The same RTL is hardened at two sizes, each set by its level's
package: `eumeces_prs_x6` with six extractors and twelve SRAMs, the main hand-off, and
`eumeces_prs` with four extractors and ten SRAMs, the first hand-off. `eumeces_prs_x6_fast`
is the six-extractor block at 714 ps (1.4 GHz) for a faster bin of the chip, on the same
outline and pins. The design is described
in the [specification](doc/spec.rst), its ports and registers in the [interface
specification](doc/interface.rst), the review of the plan in the [design
review](doc/design_review.rst), and the chip team's part in the [integration
notes](doc/integration.rst).

![final layout of eumeces_prs_x6](doc/layout_x6.png)

The picture is the final layout of `eumeces_prs_x6` in release 1.6 (design commit 47e8063),
drawn by `make TOP=eumeces_prs_x6 doc/layout_x6.png`: standard cells coloured by unit, spare
cells in magenta, the SRAMs along the north and south edges, the keep-out and the pin edges.
Make draws the [clock trunk](doc/clock_trunk_x6.png), the [spare cells](doc/spares_x6.png) and
the [wires of ECO 2](doc/x6_eco2.png) in the same way, with the picture's file as the target
(`TOP=eumeces_prs_x6_eco2` for the last).

## Targets and results

A chip takes one of four designs today. Release 1.6 is the derivative, release 1.7 is the
derivative with ECO 2 (type field 0x9100 taken as a VLAN TPID, made in metal on release 1.6's
spare cells), release 1.4 is the four-extractor level with ECO 1 (a buffer at each SRAM
clock pin on release 1.2's layout), and release 1.8 is the derivative's speed grade at
714 ps, whose column holds its own targets where they differ.

| target | required | `eumeces_prs_x6` | `eumeces_prs_x6_eco2` | `eumeces_prs_eco1` | `eumeces_prs_x6_fast` |
|---|---|---|---|---|---|
| release | | 1.6, commit bbd21a5 | 1.7, commit e676b38 | 1.4, commit 4d6b075 | 1.8, commit 10694ed |
| extractors, SRAMs | four to eight, six planned | 6, 12 | 6, 12 | 4, 10 | 6, 12 |
| core clock | 833 ps, setup at SS 0.63 V 100 C, 25 ps uncertainty, 5% OCV | +84.1 ps, +467.1 ps in scan shift | +84.1 ps | +60.4 ps, +375.2 ps in scan shift | 714 ps: +59.1 ps (+36 ps asked), +354.7 ps in scan shift |
| hold | at FF, 8 ps uncertainty | +5.4 ps in both modes | +5.4 ps | +6.9 ps | +10.1 ps in both modes |
| register clock | 5 ns, asynchronous to the core clock | met, crossings held to 833 ps | met, the same | met, the same | met, crossings held to 714 ps |
| throughput | at least 1.19 Gpps | 1.2005 Gpps, one header a cycle | 1.2005 Gpps | 1.2005 Gpps | 1.4006 Gpps (1.39 asked) |
| latency | constant, at most 13 cycles | 12 cycles | 12 cycles | 12 cycles | 12 cycles |
| port budgets | `hdr_*` 330 ps in, `key_*` 375 ps out, `reg_*` 2.5 ns | met, port registers within 25.8 ps of the mean arrival (41.7 ps allowed) | met | met, within 28.3 ps | met, within 24.7 ps (35.7 ps allowed) |
| outline | 1.2:1, 46% utilization, fixed at RTL freeze | 153.414 x 128.250 um (1.196:1), 51.79% after tree and repair, 52.53% with the spares | release 1.6's | 150.93 x 126.09 um (1.197:1), 49.2% after tree and repair | release 1.6's, 47.91% at placement repair (8,945.5 of 8,962 um2), 52.23% after tree and repair |
| keep-out | 20 x 20 um at 35% across, 60% up, no cells, no shapes below M5 | none inside (floorplan check) | none inside | none inside | none inside |
| routing layers | signals on M1 to M7, M8 and M9 power only | signal wire on M2 to M7 | the same, new wire on M2 to M5 | signal wire on M2 to M7 | signal wire on M7 at most |
| SLVT share | at most 25% of cells | 0.45% | 0.45% | 0.4% | 3.77%, 0.069 mW of leakage at TT |
| clock slew | sign-off's 60 ps at TT, with 10% in hand | 46.4 ps at flop clock pins, 16.8 ps at SRAM clock pins | clock nets equal to release 1.6's | 48.4 ps, 18.8 ps | 44.4 ps at flop clock pins, 16.6 ps at SRAM clock pins |
| peak power | back-to-back minimum frames, every SRAM read each cycle | 81.03 mW over 3,988 cycles, 24.0 mW of it the SRAM estimate | 81.03 mW | 72.10 mW over 3,988 cycles, 20.0 mW of it the SRAM estimate | 95.04 mW over 3,988 cycles, 28.08 mW of it the SRAM estimate (100 mW asked) |
| static IR drop | 21 mV at 1.25 times the peak, 2.4% at the peak | VDD 12.51 mV (1.79%), VSS 12.40 mV (1.77%), so 15.6 and 15.5 mV at 1.25 times | 12.51 and 12.40 mV (1.79% and 1.77%) | VDD 13.01 mV (1.86%), VSS 12.33 mV (1.76%), so 16.3 and 15.4 mV at 1.25 times | VDD 13.9 mV (1.98%), VSS 14.3 mV (2.04%), so 17.3 and 17.9 mV at 1.25 times |
| scan | full scan, chains of at most 400 flops | 41 chains, longest 357, the 100 spare flops on none | release 1.6's chains | 41 chains, longest 347 | 41 chains, longest 357, the 100 spare flops on none |
| size | about 50,000 placed instances | 43,347 and 1,200 spare cells | the same, 4 spares used | 40,228 | 44,546 and 1,200 spare cells, 3,788 hold buffers against release 1.6's 3,080 |
| DRC and LVS | no class of error beyond a stock block's | no marker beyond the stock rules, LVS clean | the same | the same | no marker beyond the stock rules, LVS clean |
| timing models of an ECO | port arcs within 1.0 ps of its base release's, the same LEF | | **missed**: up to 1.43 ps at SS (`hdr_data[976]`), LEF equal | within 0.28 ps of release 1.2's, LEF equal | not an ECO: LEF equal to release 1.6's but for the name, every port arc stated against release 1.6's |

The figures of `eumeces_prs_x6` are from its recorded sign-off of commit 47e8063 (run record
"Spare cells"), those of ECO 2 from its recorded sign-off of commit b882563 (run record "ECO
2"), and those of `eumeces_prs_eco1` from the recorded sign-off of ECO 1 on commit 36d25a8
(run record "ECO 1"), and those of the grade from its recorded sign-off of commit cbb39e5
(run record "Speed grade"). The release runs of commits bbd21a5, e676b38, 4d6b075 and
10694ed repeated them. The SRAM clock slew comes from `make clock-report` of the same builds, the SLVT
share of the derivative and ECO 2 from the final stage's figures of a build of commit b882563,
and the grade's leakage from its sign-off power at TT.
Paths through the SRAMs rest on their typical-only view, derated by the kit's corner ratios
(1.60 late, 0.66 early), and the power on the required estimate of 2 mW a macro (2.34 mW
at the grade's 714 ps), so those figures are estimates.

## Open items

Every level and both ECOs give SIGNOFF PASS in both modes at every corner, but the design is
not signed off. The project's own checks fail on the spare report's reach (the derivative, ECO
2 and the grade) and on ECO 2's model comparison. The misses stand in
[signoff/pending](signoff/pending) with their figures and causes. The release notes give what
each release changes, its figures and open items, and how it is built from its commit:
[1.8](doc/release-1.8.rst), [1.7](doc/release-1.7.rst), [1.6](doc/release-1.6.rst), [1.5](doc/release-1.5.rst),
[1.4](doc/release-1.4.rst), [1.3](doc/release-1.3.rst), [1.2](doc/release-1.2.rst),
[1.1](doc/release-1.1.rst) and [1.0](doc/release-1.0.rst). The runs are listed in the [table of
runs](runs/index.rst).

- The derivative's registers spread 52.0 ps at SS against 40 ps (release 1.6).
- The derivative's header inputs take 669 hold buffers against 611 (release 1.6).
- The derivative draws 81.03 mW at the peak against 80.46 mW (release 1.6).
- The derivative's farthest core site lies 20.01 um from a spare cluster's centre against 20 um (release 1.6).
- ECO 2's timing models move by up to 1.43 ps at SS against 1.0 ps, so the chip re-times the header inputs with them (release 1.7).
- ECO 2's bench runs that must fail, and the locked bench on its netlist, are run by hand (release 1.7).
- The four-extractor level draws 52.10 mW outside the SRAM estimate at the peak against the 48.16 mW asked in release 1.1 (release 1.4).
- Sign-off's mutant check leaves four survivors on the derivative and five on the four-extractor level, which the project's enable check catches (releases 1.3 and 1.4), and five on the grade, the fifth (a TCP data offset of 4 taken as valid) caught by the project's L4 walk (release 1.8).
- The M8 and M9 straps cover 30% of each layer for each net, not the planned 45%, under the kit's rules (release 1.4).
- At 1.25 times the peak the block's drop leaves 5.4 mV (derivative), 3.1 mV (grade) and 4.7 mV (four-extractor level) of the 21 mV for the package and the chip (integration notes).
- The grade's farthest core site lies 20.01 um from a spare cluster's centre against 20 um, the derivative's array kept (release 1.8).
- The grade takes 3,788 hold buffers against release 1.6's 3,080, stated and not worked on (release 1.8).

## Building

`make` builds the three levels and then ECO 1 and ECO 2 from the committed files, and `make
TOP=eumeces_prs_x6`, `make TOP=eumeces_prs`, `make TOP=eumeces_prs_x6_fast`, `make
TOP=eumeces_prs_eco1` or `make TOP=eumeces_prs_x6_eco2` one of them. Each build runs synthesis, the layout to GDS, the
hand-off views in `build/LEVEL/views` (GDS, LEF, Liberty of both modes at SS, TT and FF, the
netlist with scan and its chain order, SPEF and SDC at each corner), their read-back check and
the clock report. ECO 1 starts from the four-extractor level's routed database and ECO 2 from
the derivative's, where make also applies `eco/tpid_9100.patch` to copies of the RTL, model
and bench. Each ECO's views keep its level's name.

`make signoff` runs the sign-off command on each build and then the project's own checks of
each final design, for an ECO the comparison of its views with its level's (`make
TOP=eumeces_prs_x6_eco2 view-compare`), and for the grade the comparison of its LEF and
models with the derivative's (`make TOP=eumeces_prs_x6_fast grade-compare`). Every check runs, and the target fails at the end
naming those that failed. A goal without `TOP=` goes on in the same way past a level that fails
(since commit 8957bf2). The peak-load IR maps are [doc/ir_map_x6.png](doc/ir_map_x6.png),
[doc/ir_map_x6_fast.png](doc/ir_map_x6_fast.png) and [doc/ir_map.png](doc/ir_map.png), with
the bump assignments used in [doc/bumps_x6.csv](doc/bumps_x6.csv),
[doc/bumps_x6_fast.csv](doc/bumps_x6_fast.csv) and [doc/bumps.csv](doc/bumps.csv). `make power-split`
gives the sign-off power by cell class, and `make TOP=eumeces_prs_x6 spare-report` writes the
derivative's spare map beside its views.

## Tools and tests

Required: the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed
off), the synthesis, layout, simulation and equivalence tools named in the [tools
notes](tools/README.rst) with their versions and the steps each one runs, and the open tools
KLayout (GDS merge), OpenROAD (placement-stage pictures), Python 3 with numpy and ImageMagick
with the DejaVu fonts (hand-off pictures), make and Tcl.

The test command is `make ci` (run by `.ci/run`, which installs make, Tcl, Python and patch).
It runs the three levels side by side at 4 threads each: sign-off's bench, coverage and mutant
checks, the enable, L4 walk and reset checks, the flow through placement repair with its placed checks,
equivalence of the placed netlist with the RTL, early sign-off, and the floorplan and scan
checks. A clean clone of commit 63dd517 passed it in 6.0 minutes with an empty environment on a
15-core x86_64 machine ("ci: 10 passed, 0 failed" for each level), and one of commit cf8a020
took 13 minutes beside other runs. CI stops at placement repair, so the clock trunk, the spare
report and both ECOs, which need the later stages or the routed database, are left to `make`
and `make signoff`. The design is flat, so no timing across a hierarchy is run.
