# Global and detailed routing

source flow/platform.tcl
set_thread_count $::env(THREADS)
set out_dir $::env(LEVEL_DIR)
set report_dir $out_dir/reports
set design $::env(FLOW_DESIGN)
set sdc_file $::env(SDC_FILE)
set step $::env(ROUTE_STEP)
set start_time [clock seconds]
set max_layer [expr {$design eq "sll_top" ? "M7" : "M6"}]
set input [expr {$step eq "global" ? "4_cts.odb" : "5_1_grt.odb"}]
puts "\[route\] $design, $step route from $out_dir/$input, signals on M2 to $max_layer, $::env(THREADS) threads"

# Read the views at the slow and fast corners
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1212
suppress_message STA 1111
define_corners SS FF
foreach corner {SS FF} {
    foreach lib $lib_files($corner) {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $sram_lib
    if {$design eq "sll_top"} {
        read_liberty -corner $corner $::env(LANE_VIEWS)/sll_lane_[string tolower $corner].lib
    }
}
read_db $out_dir/$input
set block [ord::get_db_block]

# Set parasitics and layers
source $set_rc_tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_dont_use [concat $platform_dont_use {DFFHQx4_* DFFLQx4_* ICG* SDF*}]
source flow/rules.tcl

# Read the constraints of one mode
# Case analysis from the previous mode is cleared first, because read_sdc adds to what is loaded. The
# parasitics are estimated again afterwards, since the SDC's set_load leaves them stale.
proc read_mode {mode} {
    global sdc_file case_pins parasitics
    foreach pin $case_pins {
        unset_case_analysis $pin
    }
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $sdc_file
    apply_design_rules
    if {$parasitics ne ""} {
        estimate_parasitics $parasitics
    }
}
set parasitics ""
set ::clock_tree_built 1
set modes {func bist shift}
if {$design eq "sll_top"} {
    set case_pins [concat [get_ports {scan_en scan_mode}] [get_pins -hierarchical *u_bist_sel_buf/Y]]
} else {
    set case_pins [get_ports {scan_en scan_mode bist_sel}]
}
read_mode func

# Report timing in every mode
proc report_timing_modes {stage} {
    global modes report_dir
    set channel [open $report_dir/$stage.rpt w]
    foreach mode $modes {
        read_mode $mode
        foreach corner {SS FF} {
            set scene [sta::find_scene $corner]
            set line [format "%-5s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $mode $corner \
                [expr {min(0, [sta::worst_slack_scene $scene max]) * 1e12}] \
                [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
                [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
            puts "\[check\] $stage: $line"
            puts $channel $line
        }
    }
    close $channel
    read_mode func
}

# Route globally and read the total overflow from the congestion table
# Overflow is judged here, before any detailed routing. The run stops on any overflow, and when the
# table cannot be read, and leaves the congestion report for the viewer.
proc route_and_check {stage report args} {
    utl::redirectStringBegin
    global_route -congestion_report_file $report -verbose {*}$args
    set grt_log [utl::redirectStringEnd]
    puts -nonewline $grt_log
    set overflow ""
    foreach line [split $grt_log "\n"] {
        if {[regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> total]} {
            set overflow $total
        }
    }
    if {$overflow eq ""} {
        puts "\[route\] error: no total overflow in the global route report"
        exit 1
    }
    puts "\[check\] $stage: global route overflow $overflow"
    if {$overflow > 0} {
        puts "\[route\] error: $overflow overflowed edges, see $report"
        exit 1
    }
}

if {$step eq "global"} {

    # Route globally
    pin_access
    route_and_check 5_1_grt $report_dir/5_1_grt_congestion.rpt -allow_congestion

    # Repair with global route parasitics
    # Slew and capacitance are repaired with the test controls free, as after the tree. Moved and added
    # cells are routed again incrementally, and overflow is judged once more. At the top, incremental
    # routing during hold repair underflowed the usage of edges over a lane (GRT-0228), so the top is
    # repaired on its first routes and then routed again whole.
    set parasitics -global_routing
    read_mode func
    report_timing_modes 5_1_grt_before_repair
    set incremental [expr {$design ne "sll_top"}]
    if {$incremental} {
        global_route -start_incremental
    }
    foreach pin $case_pins {
        unset_case_analysis $pin
    }
    set gates_before [clock_gates]
    repair_design -slew_margin 10 -cap_margin 10
    foreach mode {bist shift func} {
        read_mode $mode
        repair_timing -setup -setup_margin [margin $design grt_setup] -repair_tns 100 -skip_gate_cloning
        repair_hold $design grt 10
    }
    check_clock_gates route $gates_before
    detailed_placement
    if {$incremental} {
        route_and_check 5_1_grt_repair $report_dir/5_1_grt_congestion_repair.rpt -end_incremental
    } else {
        route_and_check 5_1_grt_repair $report_dir/5_1_grt_congestion_repair.rpt
    }
    set violations [check_placement -verbose -report_file_name $report_dir/5_1_grt_violations.rpt]
    if {$violations > 0} {
        puts "\[route\] error: $violations placement violations"
        exit 1
    }
    report_hold_classes 5_1_grt_repair

    # Repair antennas
    # The kit has no antenna rules, so this finds nothing, but it stays in the flow for the check.
    repair_antennas -iterations 3
    set antenna_nets [check_antennas -report_file $report_dir/5_1_grt_antennas.rpt]
    puts "\[route\] $antenna_nets nets with antenna violations"

    report_timing_modes 5_1_grt
    write_db $out_dir/5_1_grt.odb.part
    file rename -force $out_dir/5_1_grt.odb.part $out_dir/5_1_grt.odb
    puts "\[route\] wrote $out_dir/5_1_grt.odb in [expr {[clock seconds] - $start_time}] s"
    exit
}

# Route in detail
# The router's own count of markers after its last iteration must be zero. A database with markers is
# kept under another name for the viewer, and the stage fails.
set drc_report $report_dir/5_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set markers 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $channel
}
puts "\[check\] 5_route: $markers DRC markers after detailed routing"
set antenna_nets [check_antennas -report_file $report_dir/5_route_antennas.rpt]
puts "\[route\] $antenna_nets nets with antenna violations"
if {$markers > 0} {
    write_db $out_dir/5_route_drc.odb
    puts "\[route\] error: $markers DRC markers, database kept as $out_dir/5_route_drc.odb"
    exit 1
}

write_db $out_dir/5_route.odb.part
file rename -force $out_dir/5_route.odb.part $out_dir/5_route.odb
puts "\[route\] wrote $out_dir/5_route.odb in [expr {[clock seconds] - $start_time}] s"
