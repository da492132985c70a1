include = "signoff/sll_top.limits.toml"
design = "design.json"

[files]
synth = "build/sll_top/1_synth.v"
odb = "build/sll_top/6_final.odb"
gds = "build/sll_top/6_final.gds"

# Modes: one SDC, selected by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/sll_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/sll_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sll_top.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The hardened lane, from its own build
# The top is floorplanned and routed on the abstract of the placed lane, whose obstructions cover the whole
# outline on M1 to M6; its pins equal those of the routed lane's LEF view.
[[macro]]
name = "sll_lane"
lef = "build/sll_lane/abstract/sll_lane.lef"
gds = "build/sll_lane/6_final.gds"
lib = { slow = "build/sll_lane/views/sll_lane_ss.lib", typical = "build/sll_lane/views/sll_lane_tt.lib", fast = "build/sll_lane/views/sll_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; the RTL ties the spine's scan_out low"

# Register port crossing
# A four-phase handshake: request and acknowledge cross through two-flop synchronizers, and the held access
# and the read data are taken only once the synchronized request or acknowledge shows them stable.
[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_reg_cdc.ack", "u_spine.u_reg_cdc.request"]
reason = "request and acknowledge of the register port handshake, two flops each"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_reg_cdc.hold_write", "u_spine.u_reg_cdc.hold_addr", "u_spine.u_reg_cdc.hold_wdata"]
to = ["u_spine.u_reg_cdc.access_write", "u_spine.u_reg_cdc.access_addr", "u_spine.u_reg_cdc.access_wdata"]
reason = "the access is held on reg_clk while request is high and captured on clk after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_regfile.access_rdata"]
to = ["u_spine.u_reg_cdc.reg_rdata"]
reason = "read data stays unchanged until the next access and is loaded on reg_clk after the synchronized acknowledge"

# Scan inputs in operation and BIST
# The SDC cuts setup from the scan inputs in these modes, which makes them asynchronous inputs here.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func", "bist"]
reason = "scan_en and scan_mode hold every scan flop on its functional input, so no scan input is sampled; the scan-quiet testbench on the final netlists (make scan-quiet-gates) shows every output unchanged while all 43 scan inputs toggle"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "asynchronous reset pins, synchronized by two flops in each domain"


# Scan ports in every mode: chain 42 against reg_clk at the register-port figure, the core chains at the transport
# figure. The first entry that names a port binds it, so chain 42 comes first.
[[timing.port]]
name = ["scan_in[42]", "scan_out[42]"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Shift mode keeps the functional budgets in picoseconds
[[timing.port]]
name = ["phy*"]
modes = ["shift"]
input_ns = [0.0, 0.315]
output_ns = [0.0, 0.315]

[[timing.port]]
name = ["tp*"]
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
