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


# Lane port budgets, the project's own (top 400 ps across the boundary, 70 ps of margin)
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["phy_*"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["rst_n", "txf_*", "rxf_*", "cfg_*", "tick", "sts_*", "bist_*", "scan_*"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
