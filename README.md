# Eumeces-PRS

Eumeces-PRS is the L2 to L4 header parser of one 800 Gb/s switch pipe, a flat block in the
ASAP7 kit clocked at 1.2 GHz. Every cycle it can take a 128-byte header window, find Ethernet,
up to two VLAN tags, up to three MPLS labels, IPv4 or IPv6 and TCP or UDP, select one of 64
profiles by 16 ternary rules, extract six user-defined 16-bit fields and pack a 384-bit lookup
key, which leaves exactly 12 cycles later. One SRAM for each extractor holds its templates and
six hold the key layouts, twelve in all, and a four-phase register port on a 200 MHz clock
writes and reads them. At this size, `eumeces_prs_x6`, the block has 43,347 placed instances
and 1,200 spare cells for later metal-only fixes on a die of 153.4 x 128.3 um. The design is
described in the [specification](doc/spec.rst), its ports and registers in the [interface
specification](doc/interface.rst), the review of the plan in the [design
review](doc/design_review.rst), and the chip team's part in the [integration
notes](doc/integration.rst).

![final layout of eumeces_prs_x6](doc/layout_x6.png)

The picture is the signed-off layout of `eumeces_prs_x6` (release 1.6, design 47e8063), its
standard cells coloured by unit and its spare cells in magenta, with the SRAMs along the north
and south edges, the keep-out and the pin edges. It is drawn by `make TOP=eumeces_prs_x6
doc/layout_x6.png` (flow/unit_picture.py), its clock trunk over the layout by `make
TOP=eumeces_prs_x6 doc/clock_trunk_x6.png` ([doc/clock_trunk_x6.png](doc/clock_trunk_x6.png)),
and its spare clusters by `make TOP=eumeces_prs_x6 doc/spares_x6.png`
([doc/spares_x6.png](doc/spares_x6.png)).

The same RTL is also hardened with four extractors and ten SRAMs, the block's first
hand-off, which the chip team already holds. Each level's package sets its extractor count:

| level | extractors | SRAMs | die (um) | placed instances | state |
|---|---|---|---|---|---|
| `eumeces_prs_x6` | 6 | 12 | 153.414 x 128.250 | 43,347 and 1,200 spare cells | release 1.6, commit bbd21a5 (design 47e8063), signed off with four targets missed; release 1.5 (commit 0742417, design 8169b6b) before it |
| `eumeces_prs` | 4 | 10 | 150.93 x 126.09 | 40,218 | release 1.2, commit ac06501 (design 4298034), signed off; the start of ECO 1 |
| `eumeces_prs_eco1` | 4 | 10 | 150.93 x 126.09 | 40,228 | release 1.4 of `eumeces_prs`, commit 4d6b075 (ECO of 36d25a8), signed off |
| `eumeces_prs_x6_eco2` | 6 | 12 | 153.414 x 128.250 | 43,347 and 1,200 spare cells, 4 of them used | release 1.7, commit e676b38, ECO 2 of release 1.6 (TPID 0x9100), signed off |

**Release 1.7.** `eumeces_prs_x6_eco2` takes type field 0x9100 as a VLAN TPID, made as a
metal-only ECO on release 1.6's routed database with four spare cells of cluster 0_4 (run
record "ECO 2", notes [doc/release-1.7.rst](doc/release-1.7.rst)): no cell added, removed,
moved or resized, M1 to M5 and V1 to V4 changed, M6 to M9 and their vias held. Its recorded
sign-off of commit b882563 gave SIGNOFF PASS in both modes at every corner, with setup
+84.1 ps at SS, hold +5.4 ps at FF and drop 1.79% and 1.77%. From a clean checkout of commit
e676b38, `make` and `make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS for both levels,
ECO 1 and ECO 2, every record check 22 of 22, and the views checks passed on all four; the
three released designs built from that commit are byte for byte those of their release
commits. The own checks passed on the four-extractor level and ECO 1, and failed on the
derivative and ECO 2 on the spare report's reach, and on ECO 2 also on the 1.0 ps tolerance of
the models' comparison at SS (1.43 ps on `hdr_data[976]`). The used spares and new wires are
drawn by `make TOP=eumeces_prs_x6_eco2 doc/x6_eco2.png` ([doc/x6_eco2.png](doc/x6_eco2.png)).
Release 1.7 is for chips that need 0x9100; it has release 1.6's pins, LEF and placement.

**Release 1.6.** `eumeces_prs_x6` gets 50 clusters of spare cells, so that a logic fix after
tapeout can be made in metal alone, and its trunk's clones aim at their region's mean arrival,
which the trace of release 1.5's hold buffers found behind most of those between copies of the
window ranks (run record "Spare cells", release notes
[doc/release-1.6.rst](doc/release-1.6.rst)). The hold buffers fall from 3,606 to 3,080 and the
peak power from 81.64 to 81.03 mW. From a clean checkout of commit bbd21a5, `make` and `make
signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS for both levels and ECO 1, every figure
equal to the recorded runs, and the views checks and the own checks passed on all three but for
the derivative's spare report, which fails on its reach. Four of its targets are missed and
stand in signoff/pending: the farthest core site lies 20.01 um from a spare cluster against 20
um, the spread of the registers is 52.0 ps against 40 ps, the header inputs take 669 hold
buffers against 611, and the peak power is 81.03 mW against 80.46 mW. Release 1.6 replaces
release 1.5 for new integrations.

**Release 1.5.** `eumeces_prs_x6` gets a designed clock trunk in place of the tree builder's
tree above the clock gates (run record "Clock trunk", release notes
[doc/release-1.5.rst](doc/release-1.5.rst)): the mean `clk_core` insertion delay falls from
371.1 to 264.9 ps at SS, the 16 taps arrive within 3.9 ps of each other and every SRAM leads
the flops' mean by 77 to 81 ps. From a clean checkout of commit 0742417, `make` and `make
signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS for both levels and ECO 1, every figure
equal to the recorded runs, and the own checks, the views checks and the ECO's view comparison
passed on all three. Three of its targets are missed and stand in
signoff/pending: the spread of the registers (50.6 ps against 40 ps), the hold buffers behind
the header inputs (753 against 611) and the peak power (81.64 mW against 80.46 mW). Release
1.5 replaced release 1.3 for new integrations.

**Release 1.3, signed off.** From a clean checkout of commit 2b311d8, `make` and `make signoff
SIGNOFF_FLAGS=--release` gave SIGNOFF PASS on both levels in both modes at every corner, with
the power and drop at each level's peak window and every figure equal to the level's recorded
run, and the project's own checks and the views' read-back check passed on both final designs
(run record "Release 1.3"). The released level's synthesized netlist, final DEF and final
netlist from that build are byte for byte those of release 1.2. Its release notes are
[doc/release-1.3.rst](doc/release-1.3.rst).

**Release 1.4, signed off.** `eumeces_prs_eco1` is ECO 1, a script on release 1.2's routed
database that puts a buffer at each SRAM's clock pin, and its design is release 1.4 of the
four-extractor level (run record "ECO 1", release notes
[doc/release-1.4.rst](doc/release-1.4.rst)). From a clean checkout of commit 4d6b075, `make`
and `make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS for both levels and the ECO,
every figure equal to the recorded runs, and the own checks, the views checks and the ECO's
comparison of its views with release 1.2's passed on all three.

## Targets and results

The figures of `eumeces_prs_x6` are release 1.6's, from its recorded sign-off of commit
47e8063 (run record "Spare cells"), which the release run of commit bbd21a5 repeated; the rows
of ECO 2 are from its recorded sign-off of commit b882563, which the release run of commit
e676b38 repeated (run record "ECO 2"). Those of `eumeces_prs` are release 1.4's, from
the recorded run of ECO 1 on commit 36d25a8, which the release run of commit 4d6b075 repeated
(run record "ECO 1"); the ECO's frozen start is release 1.2's routed design. Figures marked
"flow's clock report" come from `make clock-report` of the same builds.

| target | required | `eumeces_prs_x6`, release 1.6 | `eumeces_prs`, release 1.4 (ECO 1) |
|---|---|---|---|
| core clock | 833 ps, setup at SS 0.63 V 100 C with 25 ps uncertainty and 5% OCV | +84.1 ps setup slack at SS (functional mode), +467.1 ps in scan shift | +60.4 ps, +375.2 ps in scan shift |
| hold | at FF with 8 ps uncertainty | +5.4 ps at FF in both modes | +6.9 ps |
| register clock | 5 ns, asynchronous to the core clock | met in the same run, crossings bounded to 833 ps | met, the same bound |
| throughput | at least 1.19 Gpps | 1.2005 Gpps (1.0 header a cycle in the workload run) | 1.2005 Gpps |
| latency | constant, at most 13 cycles | 12 cycles for every key | 12 cycles |
| extractors | four to eight accepted, six planned | 6 (configuration word read in the workload run) | 4 |
| port budgets | `hdr_*` 330 ps in, `key_*` 375 ps out, `reg_*` 2.5 ns | the constraints pass the sign-off `sdc` check, port registers within 25.8 ps of the mean arrival (41.7 ps allowed) | passed, within 28.3 ps |
| outline | 1.2:1, 46% utilization, fixed at RTL freeze | die 153.414 x 128.250 um (19,675.3 um2, 1.196:1), core 151.254 x 126.090 um, 51.79% after tree and repair, 52.53% with the spare cells | die 150.93 x 126.09 um (19,030.8 um2, 1.197:1), core 148.77 x 123.93 um, 49.2% after tree and repair |
| keep-out | 20 x 20 um at 35% across, 60% up; no cells, no shapes below M5 | 0 cells and 0 shapes below M5 inside (floorplan check) | the same |
| routing layers | signals on M1 to M7, M8 and M9 power only | signal wire on M2 to M7 only | the same |
| SLVT share | at most 25% of cells | 0.4% | 0.4% |
| clock slew | sign-off's limit of 60 ps at TT, with 10% in hand | 46.4 ps at the worst flop clock pin (sign-off), 16.8 ps at the worst SRAM clock pin (flow's clock report) | 48.4 ps at the worst flop clock pin, 18.8 ps at the worst SRAM clock pin (flow's clock report; release 1.2: 126.3 ps) |
| peak power | back-to-back minimum frames, every SRAM read in every cycle | 81.0 mW over the workload's peak window of 3,988 cycles, 24.0 mW of it the SRAM estimate | 72.1 mW over its peak window of 3,988 cycles, 20.0 mW of it the SRAM estimate |
| static IR drop | 21 mV at 1.25 times peak power, 2.4% at the peak power | VDD 12.51 mV (1.79%), VSS 12.40 mV (1.77%) at 81.0 mW, so 15.6 and 15.5 mV at 1.25 times | VDD 13.01 mV (1.86%), VSS 12.33 mV (1.76%) at 72.1 mW, so 16.3 and 15.4 mV at 1.25 times |
| scan | full scan, chains of at most 400 flops | 41 chains, longest 357 (40 on `clk_core`, 1 on `clk_reg`), the 100 spare flops on none | 41 chains, longest 347 |
| size | about 50,000 placed instances, at most 100,000 | 43,347 placed instances and 1,200 spare cells | 40,228 placed instances |
| DRC and LVS | no class of error beyond a stock block's | 0 markers beyond the stock rules, LVS clean | the same |
| release 1.3: outline in the limits | die area 19,674 to 19,676 um2, aspect 1.19 to 1.21 | 19,675.3 um2, 1.196 | |
| releases 1.5 and 1.6: insertion delay | mean `clk_core` insertion at most 300 ps at SS | 262.5 ps (release 1.5: 264.9 ps, release 1.3: 371.1 ps), flow's clock report | |
| release 1.5: spread | earliest to latest register at most 40 ps at SS | **missed**: 52.0 ps (release 1.5: 50.6 ps, release 1.3: 61.9 ps), in signoff/pending | |
| releases 1.5 and 1.6: taps | the 16 taps within 5 ps at SS, TT and FF | 4.2, 2.9 and 2.2 ps, no lead at the taps | |
| release 1.5: header hold | hold buffers behind the header inputs at most half of release 1.3's 1,222 | **missed**: 669 (release 1.5: 753), in signoff/pending | |
| release 1.5: power | peak at most 1% above release 1.3's 79.67 mW, clock classes apart | **missed**: 81.03 mW, the clock 11.75 mW against 10.44 mW (release 1.5: 81.64 and 12.44 mW), in signoff/pending | |
| releases 1.5 and 1.6: sign-off | PASS in both modes at every corner, setup at least +42 ps, hold met, drop within 2.4%, flop and SRAM clock pins at most 54 ps at TT | PASS, +84.1 ps, +5.4 ps, 1.79% and 1.77%, 46.4 and 16.8 ps | |
| release 1.6: spares | 1.5% to 3% of the functional placed instances, every function in every cluster, every input tied, output open and flop on a stated clone, the same list from placement to the final database (spare report) | 2.77%, all of them met | |
| release 1.6: reach | every core site outside the keep-out and the SRAMs within 20 um of a spare cluster | **missed**: 20.01 um at (76.68, 21.87) um, in signoff/pending | |
| release 1.6: size | functional placed instances at most 1% above release 1.5's 43,797, less the hold buffers that the traced fix removes | 43,347, with 526 hold buffers fewer | |
| release 1.6: power | peak at most 0.4 mW above release 1.5's 81.64 mW | 81.03 mW, the spare cells 0.15 mW of it | |
| ECO 2: frozen | no cell of release 1.6 added, removed, moved or resized; M6 to M9 and the vias above M5 held | cells_added, cells_removed, cells_resized and cells_moved 0; 15 of 15 frozen items, 14 nets changed | |
| ECO 2: setup, hold and drop | at least +42 ps at SS, hold met, drop within 2.4% on each rail | +84.1 ps, +5.4 ps, 1.79% and 1.77%, no slew, capacitance or fanout violation | |
| ECO 2: masks | M1 to M5 and their vias at most | M1 to M5 and V1 to V4 | |
| ECO 2: the chip's view | port arcs compared with release 1.6's, the same LEF | largest +1.43 ps at SS (`hdr_data[976]`), +0.90 at TT, +0.63 at FF; LEF equal; over ECO 1's 1.0 ps tolerance at SS | |
| ECO 1: SRAM clock pins | at most 54 ps at TT, flop clock pins at most 54 ps | | 18.8 ps (flow's clock report), 48.4 ps |
| ECO 1: setup and hold | at least +42 ps at SS, hold met with the repair target of 10 ps, drop within 2.4% on each rail | | +60.4 ps, +6.9 ps, 1.86% and 1.76% |
| ECO 1: the chip's view | port arcs of every timing model within 1 ps of release 1.2's, the same LEF | | within 0.28 ps (`make TOP=eumeces_prs_eco1 view-compare`), LEF equal |
| ECO 1: frozen | ports, pins, pin order, outline, placement, logic kept | | 10 cells added, none removed, resized or moved, 24 nets rerouted |
| release 1.2: placed instances | within 2% of 1.1's 40,709 | | 40,218 in release 1.2 |
| release 1.1: power, judged at the peak window | below 1.0's 73.51 mW, and outside the 20.0 mW SRAM estimate at least 10% below 53.51 mW | | **missed**: 72.10 mW, 52.10 mW outside the estimate (release 1.2: 71.99 and 51.99 mW; 1.1: 73.47 and 53.47 mW) |

Paths through the SRAMs rest on their typical-only view, derated by the kit's own corner
ratios (1.60 late, 0.66 early), and the power on the required estimate of 2 mW a macro, so
those figures are estimates.

## Hand-off

`make` builds both levels and then ECO 1 and ECO 2 from the committed files, and `make
TOP=eumeces_prs_x6`, `make TOP=eumeces_prs`, `make TOP=eumeces_prs_eco1` or `make
TOP=eumeces_prs_x6_eco2` one of them: synthesis, the layout to GDS, the hand-off views in
`build/LEVEL/views` (GDS, LEF, Liberty of the functional and the shift mode at SS, TT and FF,
the netlist with scan, SPEF at each corner, the SDC of each mode at each corner, the scan chain
order with each flop's inversion), their read-back check and the clock report. ECO 1 reads the
four-extractor level's routed database and writes its own into `build/eumeces_prs_eco1`, and
ECO 2 reads the derivative's into `build/eumeces_prs_x6_eco2`, where make also applies
`eco/tpid_9100.patch` to copies of the RTL, model and bench and synthesizes the patched RTL.
Each ECO's views keep its level's name. `make signoff` runs the sign-off command on each
level's build and on each ECO's, and then the project's own checks of each final design: every
check runs, and the target fails at the end naming those that failed. A goal without `TOP=`
tries every level and ECO in turn and fails at the end naming each one that failed (since
commit 8957bf2; the release run gave each design its own `TOP=`). For an ECO they also
compare its views with the level's (`make TOP=eumeces_prs_eco1 view-compare`), and for ECO 2
run its cases file on the patched model and every run of the patched bench on its final
netlist.

The peak-load IR maps are [doc/ir_map_x6.png](doc/ir_map_x6.png) and
[doc/ir_map.png](doc/ir_map.png) (the four-extractor level with ECO 1), and the bump
assignments used are [doc/bumps_x6.csv](doc/bumps_x6.csv) and [doc/bumps.csv](doc/bumps.csv);
each map is drawn at its level's peak window, which its title names. `make power-split` gives
the sign-off power by cell class, the clock's classes apart. The derivative's views also hold
its spare map (`eumeces_prs_x6_spares.csv`: each spare's name, cell, cluster, place, tie net
and clock net), which `make TOP=eumeces_prs_x6 spare-report` writes with the spare report, for
the block's own later ECOs. The release notes give what
[release 1.7](doc/release-1.7.rst), [release 1.6](doc/release-1.6.rst), [release 1.5](doc/release-1.5.rst), [release 1.4](doc/release-1.4.rst),
[release 1.3](doc/release-1.3.rst),
[release 1.2](doc/release-1.2.rst) and
[release 1.1](doc/release-1.1.rst) change and what [release 1.0](doc/release-1.0.rst) held,
and how each is built from its commit.

## What is closed and what is open

The four-extractor level's RTL freeze is declared at commit b63e8aa and the derivative's at
commit 6371e02, each with its outline: the floorplan takes each level's core from its
settings, and the specification derives it from the level's measured area at the freeze.
Both outlines stand in the locked limits.

Closed:

- Specification, interface and design review (with the reviews of the 1.1 changes and of the
  derivative), with a test or run for every finding.
- Full RTL, whose registers hold the complement wherever an inverter only restored polarity,
  with the extractor count set once in each level's package; the four-extractor level's RTL
  proved equal to that of releases 1.1 and 1.0 (`make rtl-equivalence`). The reference model
  and its hand-worked cases, and the ten-run testbench with 100% of lines and branches on both
  levels, whose workload run gives the peak window and prints the extractor count from the
  configuration word. A second bench around it checks every clock gate, clone and SRAM enable
  in every cycle, and that the peak window takes a header and reads every SRAM in each of its
  cycles.
- Constraints for both modes, with the SRAMs derated by the kit's corner ratios, synthesis,
  floorplan, grid from the bump array, placement, scan, clock gates cloned by region below a
  pipeline gate and sized by their clock slew, clock trees with the chains ordered by clock
  region, routing, GDS, hand-off views and their read-back check, for both levels from `make`,
  with what differs between them in one settings file a level (`flow/levels/`).
- Release 1.3: `eumeces_prs_x6` signed off from a clean checkout with the release bars, its
  own checks, composition, hand-off views and peak-load IR map (run records "Derivative
  sign-off" and "Release 1.3").
- Release 1.5 of the derivative: a designed clock trunk, an H-tree of four branches a node to
  16 taps with the pipeline gate copied at each tap and the gates and buffers below sized to
  one arrival, signed off in its recorded run with the mean insertion delay at 264.9 ps
  against 371.1 ps, the taps within 3.9 ps and every SRAM 77 to 81 ps ahead of the flops
  (run record "Clock trunk").
- Release 1.6 of the derivative: 50 clusters of spare cells from a script that derives their
  places from the core, the macros and the keep-out, tied, clocked on stated clones and kept
  apart by every stage and check, with a spare report that was seen to fail on a faulty copy;
  and the trace of release 1.5's hold buffers between the window copies, whose cause (clones of
  one region aimed apart) the trunk now removes: 3,080 hold buffers against 3,606, signed off
  in its recorded run (run record "Spare cells").
- Release 1.7, ECO 2 on the derivative (`eumeces_prs_x6_eco2`): the TPID 0x9100 patch, the
  netlist edit on four spare cells, the routing of the changed nets with every other net held,
  the spare report on the ECO's database, the tests of the change and the picture of the used
  spares and new wires, signed off in its recorded run and from a clean checkout of commit
  e676b38 with the three released designs unchanged byte for byte (run record "ECO 2").
- Release 1.4, ECO 1 on the four-extractor level: a buffer at each SRAM clock pin, 18.8 ps at
  TT against 126.3 ps, signed off from a clean checkout with its frozen check, its own checks
  and its views within 0.28 ps of release 1.2's port arcs with the same LEF (run record
  "ECO 1").
- CI for both levels side by side: bench, coverage and mutants, the enable check, the reset
  check, the flow through placement repair with its placed checks, equivalence of the placed
  netlist, early sign-off, and the floorplan and scan checks.

Open:

- The power target of release 1.1, judged again at the peak window, is missed: less than
  release 1.0 outside the SRAM estimate by 10% asks for 48.16 mW, and the four-extractor level
  draws 51.99 mW in release 1.2 and 52.10 mW with ECO 1 (1.1: 53.47 mW). At the peak the
  flops' clock pins take nearly half of the block's power whatever the layout does. Three
  layout changes aimed at the classes that serve no function there are recorded in the run
  record "Power at the peak and clock slew".
- The drop at 1.25 times the peak is 15.5 mV of the 21 mV limit on the derivative's worse rail,
  which leaves 5.5 mV for the package and the chip's levels above M9, and 16.3 mV on the
  four-extractor level with ECO 1, which leaves 4.7 mV (integration notes).
- The port paths keep hold buffers, 708 on the derivative (669 behind the header inputs,
  against the 611 that release 1.5 asked, half of release 1.3's 1,222) and 1,573 on the
  four-extractor level (1,520 behind the header inputs). On the four-extractor level the
  rank-0 registers are clocked after the mean arrival; three ways to clock them earlier are
  recorded in "Port registers ahead of the mean". The derivative's trunk clocks its west
  column ahead of the mean, and the inputs still need hold delay at FF (run record "Clock
  trunk").
- The spread of the derivative's registers, 52.0 ps at SS in release 1.6 (release 1.5:
  50.6 ps), misses its 40 ps, and its peak power, 81.03 mW (release 1.5: 81.64 mW), misses
  the 80.46 mW allowed, as the sizing that evens the arrivals took larger region buffers and
  gates. Both stand in signoff/pending with the header hold buffers.
- The derivative's farthest core site lies 20.01 um from a spare cluster's centre against the
  20 um asked, because a cluster's cells stand on rows and sites while the plan's grid leaves
  0.04 um; it stands in signoff/pending, and ECO 2 makes no base-layer change for it.
- ECO 2's timing models move by up to 1.43 ps at SS against release 1.6's (`hdr_data[976]`,
  and 1.22 ps on `hdr_data[861]`), above the 1.0 ps tolerance that ECO 1 set for the models'
  comparison, since the nets from those inputs' buffers to their registers pass beside the new
  wires; the chip re-times the header inputs with the new models (run record "ECO 2",
  integration notes). The ECO's bench runs that must fail, and the locked bench on its netlist,
  are run by hand.
- The SLVT share is 0.45% on release 1.6 and on ECO 2 (the final stage's `figures.txt`,
  `slvt_pct`, from the build of this session); the table's 0.4% is that figure rounded.
- Clock skew is 61.6 ps at SS on the four-extractor level (51.7 ps in release 1.1, 35.0 ps in
  1.0), there between rank-8 registers of an extractor below the pipeline gate (337.5 ps) and
  rule registers on the free clock (399.1 ps), and 52.0 ps on the derivative with its trunk
  in release 1.6 (50.6 ps in release 1.5). The regions of 256 flops
  widened it: the flow's clock report gives 50.2 ps with regions of 128 and 62.0 ps with 256
  on the same design otherwise. The port registers lie within 28.3 ps of the mean against
  41.7 ps allowed (run records "Clock skew" and "Release 1.2").
- Sign-off's mutant check lists four survivors on the derivative (29 of 30 and 17 of 20
  caught) and five on the four-extractor level (29 of 30 and 16 of 20), above its bars. The
  enable check catches every one on mutated copies of the RTL, and sign-off refuses a bench
  that reaches inside the design, so that check runs as the project's own (run records
  "Clock-gate and SRAM enable checks", "Release 1.1" and "Derivative sign-off").
- ECO 1 moves the timing models' clock figures that it changes by design, which the
  comparison prints and does not judge: the insertion delay to the earliest sink, an SRAM,
  by up to 8.5 ps, and the minimum period of `clk_core` by 3.6 ps at FF.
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

The test command is `make ci` (run by `.ci/run`, which installs make, Tcl, Python and patch).
It runs both levels side by side at 4 threads each, and took 4.5 minutes from a clean clone of
commit 3841821 with an empty environment on this session's machine ("ci: 9 passed, 0 failed"
for each level); an earlier machine took 13 minutes. CI stops at placement repair, so the
derivative's spare cells are in its placed checks, equivalence, early sign-off and floorplan
and scan checks, while the clock trunk, which the tree stage builds, and the spare report,
which reads the final database, are left to `make` and `make signoff`. ECO 1 and ECO 2 need the routed database, so CI
leaves them to `make` and `make signoff`.
