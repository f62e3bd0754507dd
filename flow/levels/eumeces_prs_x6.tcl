# six extractors and twelve srams

# the core fixed at RTL freeze: 8,581 um2 of cells and SRAMs at 46% and 1.2:1,
# plus the keep-out, rounded to whole sites and rows
set frozen_core {151.254 126.090}

# clock tree
# each macro's clock pin gets a buffer of its own beside it, so the pin sees a
# short net, and the feed's buffer stands beside a tap on the trunk. a BUFx4
# pair took 97 ps and left the macros 55 ps ahead of the flops' mean; a
# BUFx8 feed and a BUFx16f at the pin take about 75
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_pin_buffer BUFx16f_ASAP7_75t_L
set macro_buffer_delay 75

# clock trunk
# an H-tree from the port to the centres of 4 x 4 tiles: the root beside the
# port, the centre, four branches and the taps, on the upper layers at
# double spacing; each tap gate as the pipeline gate
set clock_trunk 1
set trunk_clock clk_core
set trunk_tiles {4 4}
set trunk_branches 4
set trunk_masters {BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set trunk_layers M6:M7
set trunk_gate_master ICGx5_ASAP7_75t_L
set trunk_tie_master TIEHIx1_ASAP7_75t_L
# tap gates, region buffers and clones are sized in turn to one mean
# arrival of their registers at SS (ps)
set trunk_gate_masters {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set trunk_region_masters {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set trunk_clone_masters {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set trunk_register_arrival 285
# the west column's registers, the header inputs' port registers among them,
# aim this much earlier. with none their hold at FF took 1,548 buffers, and
# with 25 ps under an aim of 280 ps 834, since the west regions came out
# 12 ps after the mean
set trunk_west_lead 35
# clones aim at the mean arrival of their region's registers, which the
# region buffer's sizing left, rather than at the region's aim
set trunk_clone_aim region
# free registers that no region shares a tile with are delayed by these,
# to within the tolerance (ps) of their aim
set trunk_delay_master BUFx2_ASAP7_75t_L
set trunk_delay_tolerance 8
set trunk_delay_limit 12

# repair
# the trunk clocks some capture registers earlier than the builder's tree,
# which took the template reads and the rule paths to +26 ps at SS; repair
# aims at the setup target of +42 ps with a little in hand
set cts_setup_margin 50
set route_setup_margin 45
# padded hold ends took setup slack: on global routes two buffers went in after
# an extractor's rank 7 index adder, whose hold met by 24 ps at SS and 66 ps at
# FF without them, and made that template read the worst setup path (+36 ps)
set route_hold_padding 0

# spare cells
# a cluster at the centre of each of 8 x 6 cells of the core and one in each
# strip east of the last srams, so that every site lies within about 20 um
# of one. the mix follows the functions of release 1.5's final netlist that
# a logic fix takes most: inverters (3,534), buffers (6,000, most from
# repair), and-or gates, xor and xnor for the field compares, and the
# design's flop. LVT, since a metal-only change can't swap the threshold
set spare_grid {8 6}
set spare_cells {
  INVx1_ASAP7_75t_L 3 INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 3 BUFx4_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 3 NOR2x1_ASAP7_75t_L 2 AOI22x1_ASAP7_75t_L 2 OAI22x1_ASAP7_75t_L 2
  XNOR2x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 2
}
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_ties 2
set spare_rows 4
set spare_clock clk_core
set spare_clock_pin CLK
# farthest that a cluster moves off an obstacle (um)
set spare_move_limit 15
