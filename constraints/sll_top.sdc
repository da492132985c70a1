# sll_top constraints

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func bist shift}} {
    error "sll_top.sdc: unknown mode $mode"
}

# Create the core and register port clocks
if {$mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
    create_clock -name reg_clk -period 10000 [get_ports reg_clk]
} else {
    create_clock -name clk -period 888 [get_ports clk]
    create_clock -name reg_clk -period 5000 [get_ports reg_clk]
}
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk reg_clk}]
}

# Select the mode
# The BIST select is held on the output of the kit buffer behind its register, never on the flop, because the scan flop has only QN.
set bist_select [get_pins -hierarchical *u_bist_sel_buf/Y]
if {[llength $bist_select] != 1} {
    error "sll_top.sdc: expected one u_bist_sel_buf/Y pin, found [llength $bist_select]"
}
if {$mode eq "func"} {
    # Hold scan off and steer the SRAM test muxes to their functional legs
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 $bist_select
} elseif {$mode eq "bist"} {
    # Hold scan off and steer the SRAM test muxes to their BIST legs
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 1 $bist_select
} else {
    # Shift every chain, with the SRAM chip enables held low by scan_mode
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
}

# Set drivers and loads
if {!([info exists ::timing_views] && $::timing_views)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has only a typical view, so it is derated by 10% wherever its Liberty is loaded at this level.
if {[llength [get_lib_cells -quiet */fakeram_256x64]]} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
}

# Count port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# Budget the PHY ports, left and right edges
set phy_inputs [get_ports -filter "direction == input" phy*]
set phy_outputs [get_ports -filter "direction == output" phy*]
set_input_delay {*}$core_outside -max 315 $phy_inputs
set_input_delay {*}$core_outside -min 0 $phy_inputs
set_output_delay {*}$core_outside -max 315 $phy_outputs
set_output_delay {*}$core_outside -min 0 $phy_outputs

# Budget the transport streams, bottom edge
set transport_inputs [get_ports -filter "direction == input" tp*]
set transport_outputs [get_ports -filter "direction == output" tp*]
set_input_delay {*}$core_outside -max 445 $transport_inputs
set_input_delay {*}$core_outside -min 0 $transport_inputs
set_output_delay {*}$core_outside -max 445 $transport_outputs
set_output_delay {*}$core_outside -min 0 $transport_outputs

# Budget the register port against reg_clk
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_outside -max 2500 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 2500 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# Budget the scan ports, bottom edge
# Chain 42 holds the spine's reg_clk flops and is timed against reg_clk, the other chains against clk.
set core_scan_names {scan_en scan_mode}
for {set chain 0} {$chain < 42} {incr chain} {
    lappend core_scan_names scan_in[$chain]
}
set core_scan_inputs [get_ports $core_scan_names]
set core_scan_outputs [get_ports [string map {scan_in scan_out} [lrange $core_scan_names 2 end]]]
set_input_delay {*}$core_outside -max 445 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 445 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$register_outside -max 2500 [get_ports {scan_in[42]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[42]}]
set_output_delay {*}$register_outside -max 2500 [get_ports {scan_out[42]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[42]}]
if {$mode ne "shift"} {
    # With scan_en and scan_mode held 0 no scan flop selects its scan input, so a scan input reaches no register in operation or BIST, and the scan-quiet testbench on the final netlists (make scan-quiet-gates) holds every output unchanged while the scan inputs toggle. Hold stays checked.
    set_false_path -setup -from [get_ports {scan_in[*]}]
}

# Bound the asynchronous resets
# rst_n and reg_rst_n are asynchronous at the pins and reach only the two-flop synchronizers of sll_reset_sync.
# Each pin is launched at its own clock's ideal edge, so that the bound below has a start. It carries no budget.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
# Bound each pin to its first stages by one core period, the longest bound of the limits, so that a release reaches both synchronizers in the same cycle.
set_max_delay 888 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# A synchronizer first stage has no hold requirement against an asynchronous pin.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Bound the register port crossing
# The held access words and the request cross from reg_clk to clk in sll_reg_cdc, and the core samples the words only after the request has passed its synchronizer, two core cycles later. One core period bounds their skew well inside that.
set_max_delay 888 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge and the core read data cross back to reg_clk, where the read data is loaded only after the synchronized acknowledge. The same one-period bound holds them.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The clocks are asynchronous, so hold between them is not defined. Synchronizers and the held words cover it.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The same holds in the other direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
