# Lane timing model from synthesis

source flow/platform.tcl
suppress_msg 1212

# Load the synthesized lane at SS
foreach lib $lib_files(SS) {
    read_liberty $lib
}
read_liberty $sram_lib
read_verilog $::env(SYNTH_OUT)/1_synth.v
link_design sll_lane

# Write the model from the functional constraints without drivers
set ::env(SIGNOFF_MODE) func
set ::timing_views 1
source constraints/sll_lane.sdc
write_timing_model -library_name sll_lane_synth -cell_name sll_lane $::env(MODEL)
puts "synth_lane_model: wrote $::env(MODEL)"
