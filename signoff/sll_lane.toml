include = "signoff/sll_lane.limits.toml"
design = "designs/sll_lane.json"

[files]
synth = "build/sll_lane/1_synth.v"
odb = "build/sll_lane/6_final.odb"
gds = "build/sll_lane/6_final.gds"

# Modes: one SDC, selected by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/sll_lane.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/sll_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sll_lane.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; the RTL ties scan_out low"
