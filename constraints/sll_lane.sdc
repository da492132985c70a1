# sll_lane constraints

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func bist shift}} {
    error "sll_lane.sdc: unknown mode $mode"
}

# Create the core clock
if {$mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
} else {
    create_clock -name clk -period 888 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Select the mode
if {$mode eq "func"} {
    # Hold scan off and steer the SRAM test muxes to their functional legs
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports bist_sel]
} elseif {$mode eq "bist"} {
    # Hold scan off and steer the SRAM test muxes to their BIST legs
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 1 [get_ports bist_sel]
} else {
    # Shift every chain, with the SRAM chip enables held low by scan_mode
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
}

# Set drivers and loads
# Timing views for the top are written without drivers, because write_timing_model adds the clock port's driver to every arc.
if {!([info exists ::timing_views] && $::timing_views)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Count port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budget the PHY edge
set phy_inputs [get_ports {phy_rx_valid phy_rx_dword[*] phy_rx_prim phy_tx_ready phy_link_up}]
set phy_outputs [get_ports {phy_tx_dword[*] phy_tx_prim}]
set_input_delay {*}$outside -max 420 $phy_inputs
set_input_delay {*}$outside -min 0 $phy_inputs
set_output_delay {*}$outside -max 420 $phy_outputs
set_output_delay {*}$outside -min 0 $phy_outputs

# Budget the spine edge
set spine_inputs [get_ports {rst_n txf_valid txf_dword[*] txf_sof txf_eof rxf_ready cfg_enable cfg_timeout[*] cfg_flush tick bist_sel bist_cmd_* bist_res_sel[*]}]
set spine_outputs [get_ports {txf_ready rxf_valid rxf_dword[*] rxf_sof rxf_eof sts_* bist_res_fail bist_res_addr[*]}]
set_input_delay {*}$outside -max 470 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 470 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Budget the scan ports on the spine edge
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 470 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 470 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
