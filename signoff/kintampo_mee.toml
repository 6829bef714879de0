include = ["signoff/kintampo_mee.limits.toml", "$sources"]
design = "design.json"

# Give each tool four times its default time, since the flat block has about 130,000 cells
patience = 4

[vars]
flow = "build/flow"
# The M8 crossings at the 0 um alignment; make signoff runs the IR check again at 5, 10 and 15 um
sources = "signoff/power_sources.toml"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_model.v", "tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_model.v", "tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram_model.v", "tb/macros/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into 16 chains after global placement"

[power]
mode = "func"
workload = "test=workload"
