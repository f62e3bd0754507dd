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

[[macro]]
name = "fakeram7_64x28"
model = ["model/sram/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["model/sram/fakeram7_64x21.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
