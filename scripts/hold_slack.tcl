# Hold slack of every endpoint at FF

source flow/platform.tcl
set_thread_count 1
set design $::env(FLOW_DESIGN)
set database $::env(HOLD_DATABASE)
set source $::env(HOLD_PARASITICS)
set out_file $::env(HOLD_OUT)
puts "\[hold_slack\] $design from $database, parasitics $source"

# Read the fast corner only
# With one corner loaded the pin properties give the FF figures directly.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1212
suppress_message STA 1111
define_corners FF
foreach lib $lib_files(FF) {
    read_liberty $lib
}
read_liberty $sram_lib
if {$design eq "sll_top"} {
    read_liberty $::env(LANE_VIEWS)/sll_lane_ff.lib
}
if {![file exists $database]} {
    puts "\[hold_slack\] error: no database $database"
    exit 1
}
read_db $database
source $set_rc_tcl
set_wire_rc -clock -layer M5

# Load one mode and its parasitics
# Parasitics come after the SDC, whose set_load leaves them stale.
set ::clock_tree_built 1
if {$design eq "sll_top"} {
    set case_pins [concat [get_ports {scan_en scan_mode}] [get_pins -hierarchical *u_bist_sel_buf/Y]]
} else {
    set case_pins [get_ports {scan_en scan_mode bist_sel}]
}
proc read_mode {mode} {
    global case_pins source
    foreach pin $case_pins {
        unset_case_analysis $pin
    }
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $::env(SDC_FILE)
    switch -- $source {
        placement {
            estimate_parasitics -placement
        }
        global_route {
            estimate_parasitics -global_routing
        }
        default {
            read_spef $source
        }
    }
}

# Write one line for each endpoint
# Class scan is a scan chain step, a check at an SI pin, and class other is every other endpoint.
set channel [open $out_file.part w]
foreach mode {func bist shift} {
    read_mode $mode
    set count 0
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            continue
        }
        set class [expr {[get_property $pin name] eq "SI" ? "scan" : "other"}]
        puts $channel [format "%s %s %.2f %s" $mode $class $slack [get_full_name $pin]]
        incr count
    }
    puts "\[hold_slack\] $mode: $count endpoints with a hold check"
    if {$count == 0} {
        puts "\[hold_slack\] error: no endpoints in $mode"
        exit 1
    }
}
close $channel
file rename -force $out_file.part $out_file
puts "\[hold_slack\] wrote $out_file"
