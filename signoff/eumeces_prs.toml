include = "signoff/eumeces_prs.limits.toml"
design = "design.json"

[files]
synth = "build/eumeces_prs/synth/netlist.v"
def = "build/eumeces_prs/final/final.def"
gds = "build/eumeces_prs/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "833" }

# run-time copies of the kit's views without power tables, so the required
# estimate of 2 mW a macro is counted once
[[macro]]
name = "fakeram7_64x28"
model = ["model/sram/fakeram7_64x28.sv"]
lib = { typical = "build/eumeces_prs/lib/fakeram7_64x28.lib" }

[[macro]]
name = "fakeram7_64x21"
model = ["model/sram/fakeram7_64x21.sv"]
lib = { typical = "build/eumeces_prs/lib/fakeram7_64x21.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by two flops in its own domain and used synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_reg_port.request", "u_control.u_access.done"]
reason = "the register port's request level into clk_core and the core's done level back into clk_reg"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_reg_port.held_write", "u_control.u_reg_port.held_addr", "u_control.u_reg_port.held_wdata", "u_control.u_access.read_word"]
reason = "held while the request (or done) is high, and sampled only behind the synchronized level"

# power over the workload's back-to-back minimum frames, between the two
# figures that it prints. feed points: M9 under the 16 um pad of each feeding
# bump, the sense bump at (60, 60) excluded; written by the grid stage
# (flow/pdn.tcl) as grid/power_sources.toml
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
sources.VDD = [
  ["M9", 24.080, 14.000],
  ["M9", 24.080, 18.000],
  ["M9", 24.080, 22.000],
  ["M9", 24.080, 26.000],
  ["M9", 19.080, 14.000],
  ["M9", 19.080, 18.000],
  ["M9", 19.080, 22.000],
  ["M9", 19.080, 26.000],
  ["M9", 14.080, 14.000],
  ["M9", 14.080, 18.000],
  ["M9", 14.080, 22.000],
  ["M9", 14.080, 26.000],
  ["M9", 24.080, 94.000],
  ["M9", 24.080, 98.000],
  ["M9", 24.080, 102.000],
  ["M9", 24.080, 106.000],
  ["M9", 19.080, 94.000],
  ["M9", 19.080, 98.000],
  ["M9", 19.080, 102.000],
  ["M9", 19.080, 106.000],
  ["M9", 14.080, 94.000],
  ["M9", 14.080, 98.000],
  ["M9", 14.080, 102.000],
  ["M9", 14.080, 106.000],
  ["M9", 104.080, 14.000],
  ["M9", 104.080, 18.000],
  ["M9", 104.080, 22.000],
  ["M9", 104.080, 26.000],
  ["M9", 99.080, 14.000],
  ["M9", 99.080, 18.000],
  ["M9", 99.080, 22.000],
  ["M9", 99.080, 26.000],
  ["M9", 94.080, 14.000],
  ["M9", 94.080, 18.000],
  ["M9", 94.080, 22.000],
  ["M9", 94.080, 26.000],
  ["M9", 104.080, 94.000],
  ["M9", 104.080, 98.000],
  ["M9", 104.080, 102.000],
  ["M9", 104.080, 106.000],
  ["M9", 99.080, 94.000],
  ["M9", 99.080, 98.000],
  ["M9", 99.080, 102.000],
  ["M9", 99.080, 106.000],
  ["M9", 94.080, 94.000],
  ["M9", 94.080, 98.000],
  ["M9", 94.080, 102.000],
  ["M9", 94.080, 106.000],
  ["M9", 144.080, 54.000],
  ["M9", 144.080, 58.000],
  ["M9", 144.080, 62.000],
  ["M9", 144.080, 66.000],
  ["M9", 139.080, 54.000],
  ["M9", 139.080, 58.000],
  ["M9", 139.080, 62.000],
  ["M9", 139.080, 66.000],
  ["M9", 134.080, 54.000],
  ["M9", 134.080, 58.000],
  ["M9", 134.080, 62.000],
  ["M9", 134.080, 66.000]
]
sources.VSS = [
  ["M9", 26.580, 54.000],
  ["M9", 26.580, 58.000],
  ["M9", 26.580, 62.000],
  ["M9", 26.580, 66.000],
  ["M9", 21.580, 54.000],
  ["M9", 21.580, 58.000],
  ["M9", 21.580, 62.000],
  ["M9", 21.580, 66.000],
  ["M9", 16.580, 54.000],
  ["M9", 16.580, 58.000],
  ["M9", 16.580, 62.000],
  ["M9", 16.580, 66.000],
  ["M9", 66.580, 14.000],
  ["M9", 66.580, 18.000],
  ["M9", 66.580, 22.000],
  ["M9", 66.580, 26.000],
  ["M9", 61.580, 14.000],
  ["M9", 61.580, 18.000],
  ["M9", 61.580, 22.000],
  ["M9", 61.580, 26.000],
  ["M9", 56.580, 14.000],
  ["M9", 56.580, 18.000],
  ["M9", 56.580, 22.000],
  ["M9", 56.580, 26.000],
  ["M9", 66.580, 94.000],
  ["M9", 66.580, 98.000],
  ["M9", 66.580, 102.000],
  ["M9", 66.580, 106.000],
  ["M9", 61.580, 94.000],
  ["M9", 61.580, 98.000],
  ["M9", 61.580, 102.000],
  ["M9", 61.580, 106.000],
  ["M9", 56.580, 94.000],
  ["M9", 56.580, 98.000],
  ["M9", 56.580, 102.000],
  ["M9", 56.580, 106.000],
  ["M9", 106.580, 54.000],
  ["M9", 106.580, 58.000],
  ["M9", 106.580, 62.000],
  ["M9", 106.580, 66.000],
  ["M9", 101.580, 54.000],
  ["M9", 101.580, 58.000],
  ["M9", 101.580, 62.000],
  ["M9", 101.580, 66.000],
  ["M9", 96.580, 54.000],
  ["M9", 96.580, 58.000],
  ["M9", 96.580, 62.000],
  ["M9", 96.580, 66.000],
  ["M9", 146.580, 14.000],
  ["M9", 146.580, 18.000],
  ["M9", 146.580, 22.000],
  ["M9", 146.580, 26.000],
  ["M9", 141.580, 14.000],
  ["M9", 141.580, 18.000],
  ["M9", 141.580, 22.000],
  ["M9", 141.580, 26.000],
  ["M9", 136.580, 14.000],
  ["M9", 136.580, 18.000],
  ["M9", 136.580, 22.000],
  ["M9", 136.580, 26.000],
  ["M9", 146.580, 94.000],
  ["M9", 146.580, 98.000],
  ["M9", 146.580, 102.000],
  ["M9", 146.580, 106.000],
  ["M9", 141.580, 94.000],
  ["M9", 141.580, 98.000],
  ["M9", 141.580, 102.000],
  ["M9", 141.580, 106.000],
  ["M9", 136.580, 94.000],
  ["M9", 136.580, 98.000],
  ["M9", 136.580, 102.000],
  ["M9", 136.580, 106.000]
]

[[allow]]
what = "constant_output"
names = ["key_status[4]", "key_status[5]", "key_status[6]", "key_status[7]", "key_status[13]", "key_status[14]", "key_status[15]"]
reason = "zero by the specification: the field-taken bits of extractors 4 to 7, which N_EXT = 4 leaves out, and the three unused status bits"
