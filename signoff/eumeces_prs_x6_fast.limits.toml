kind = "block"
kit = "asap7"

# the derivative at 1.4 GHz: six extractors and twelve SRAMs, about 44,000
# placed instances estimated, taken twice, since synthesis settings alone move
# the count by half
cells = 88000

[timing]
# crossings and asynchronous inputs: one clk_core period at most
max_delay_ns = 0.714

# clock entries bind in order, so the functional ones come first
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# west edge: header input from the abutting header FIFO, whose launch and wire
# do not shrink with the period
[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"

# east edge: key output to the match stage one block away, an absolute delay
[[timing.port]]
name = "key_*"
modes = ["func"]
output_ns = [0.0, 0.375]
load_ff = 10

# south edge: register port on clk_reg
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# every other port, and every port in scan shift: 40% of its clock's period
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[limits]
# 21 mV (3% of 0.7 V) at 1.25 times the workload's power; static drop is linear in current, so 3% / 1.25
ir_drop_pct = 2.4

[power]
# no characterized macro power: 2 mW per macro at one read every 833 ps is
# 2.34 mW at one read every 714 ps, the energy of a read unchanged (rounded up)
macro_mw.fakeram7_64x28 = 2.34
macro_mw.fakeram7_64x21 = 2.34

[routing]
# signals on M1 to M7; M8 and M9 carry power only
top_layer = "M7"
top_supply_layer = "M9"

# one header per cycle is 1.40 Gpps at 714 ps; the grade asks 1.39
[[goal]]
figure = "throughput_gpps"
value = "bench_headers_per_cycle / period_ns"
min = 1.39

[[goal]]
figure = "bench_latency_cycles"
max = 13

# the extractor count that the block reports at its configuration word
[[goal]]
figure = "bench_extractors"
min = 6
max = 6

# the derivative's outline, so that the grade takes its place on the chip
# floorplan. fixed at the derivative's RTL freeze: the synthesized cell and SRAM area
# at 46% utilization plus the 400 um2 keep-out gives a core of 151.254 x 126.090 um,
# and the die adds the margin of 1.08 um on each side (153.414 x 128.250 um)
[[goal]]
figure = "die_area_um2"
min = 19674
max = 19676

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.19
max = 1.21
