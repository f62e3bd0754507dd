include = "signoff/eumeces_prs.limits.toml"
design = "design.json"

[files]
synth = "build/eumeces_prs/synth/netlist.v"
def = "build/eumeces_prs/final/final.def"
gds = "build/eumeces_prs/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "in scan shift the tester holds both resets inactive, and the synchronizer flops only shift as chain members"
