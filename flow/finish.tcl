# Fill and final checks

source flow/platform.tcl
set_thread_count $::env(THREADS)
set out_dir $::env(LEVEL_DIR)
set report_dir $out_dir/reports
set design $::env(FLOW_DESIGN)
set sdc_file $::env(SDC_FILE)
set start_time [clock seconds]
set input [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "$out_dir/5_route.odb"}]
puts "\[finish\] $design from $input, $::env(THREADS) threads"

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
read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the lane's clock pin to register latency from its views
# A lane clock pin then stands for the lane's flops in the insertion and skew figures.
set lane_latency {}
if {$design eq "sll_top"} {
    foreach corner {SS FF} {
        set channel [open $::env(LANE_VIEWS)/sll_lane_[string tolower $corner].lib]
        set lane_lib [read $channel]
        close $channel
        if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
            $lane_lib -> latency]} {
            puts "\[finish\] error: no max_clock_tree_path in the lane's $corner view"
            exit 1
        }
        dict set lane_latency $corner $latency
    }
    puts "\[finish\] lane clock pin to register latency [dict get $lane_latency SS] ps at SS, [dict get $lane_latency FF] ps at FF"
}

# Fill every row
# Taps stay where the floorplan put them. Each gap is filled with the flavor of its neighbours, so
# every flavor's filler is offered. Decap cells are left out, because their M1 can break spacing to
# wires that are already routed.
set fillers {}
foreach flavor $vt_flavors {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
set violations [check_placement -verbose -report_file_name $report_dir/6_final_placement.rpt]
if {$violations > 0} {
    puts "\[finish\] error: $violations placement violations after fill"
    exit 1
}

# Count the free sites left in the rows
set cell_sites 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        incr cell_sites [expr {[$master getWidth] * [$master getHeight]}]
    }
}
set row_sites 0
foreach row [$block getRows] {
    set box [$row getBBox]
    incr row_sites [expr {[$box dx] * [$box dy]}]
}
set unfilled [expr {double($row_sites - $cell_sites) / $dbu / $dbu}]
puts [format "\[finish\] rows %.1f um2, unfilled %.3f um2" [expr {double($row_sites) / $dbu / $dbu}] $unfilled]
if {$unfilled > 0.01} {
    puts "\[finish\] error: rows are not filled"
    exit 1
}

# Connect the supplies of every cell
global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    puts "\[finish\] error: $unconnected supply pins without a net"
    exit 1
}
puts "\[finish\] every supply pin connected"
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Rename nets that carry an instance's name
# The top's tree buffers and their nets get the same numbered names, and readers of the netlist and SPEF
# then take such a net for the instance: Yosys refuses the netlist and OpenSTA drops its parasitics.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
        continue
    }
    set suffix 0
    while {[$block findNet ${name}_net$suffix] ne "NULL" || [$block findInst ${name}_net$suffix] ne "NULL"} {
        incr suffix
    }
    $net rename ${name}_net$suffix
    incr renamed
}
puts "\[finish\] renamed $renamed nets that carried an instance's name"

# Write the final database, DEF and netlist
# They are written before extraction, which drops the router's patches from the database.
write_db $out_dir/6_final.odb.part
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
puts "\[finish\] wrote $out_dir/6_final.def and $out_dir/6_final.v"

# Extract parasitics
# The kit has one set of extraction rules, so the same SPEF serves every corner.
source $set_rc_tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
puts "\[finish\] wrote $out_dir/6_final.spef"

# Read the constraints of one mode
# The SPEF is read again after the SDC, because the SDC's set_load leaves the parasitics stale. It is
# read once for each corner: read once with both corners loaded, the FF figures came out with a mean
# insertion 6.9 ps low and hold 1.0 ps low against a session with FF alone.
proc read_mode {mode} {
    global sdc_file case_pins out_dir
    foreach pin $case_pins {
        unset_case_analysis $pin
    }
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $sdc_file
    foreach corner {SS FF} {
        read_spef -corner $corner $out_dir/6_final.spef
    }
}
set ::clock_tree_built 1
if {$design eq "sll_top"} {
    set case_pins [concat [get_ports {scan_en scan_mode}] [get_pins -hierarchical *u_bist_sel_buf/Y]]
} else {
    set case_pins [get_ports {scan_en scan_mode bist_sel}]
}

# Report timing in every mode with extracted parasitics
set summary {}
foreach mode {func bist shift} {
    read_mode $mode
    foreach corner {SS FF} {
        set scene [sta::find_scene $corner]
        lappend summary [format "%-5s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $mode $corner \
            [expr {min(0, [sta::worst_slack_scene $scene max]) * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
    set timing_report $report_dir/6_final_timing_$mode.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
        -digits 1 > $timing_report
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $timing_report
}

# Report the clock insertion and skew
# Both are taken from the mean of early and late arrival at every register and SRAM clock pin, as the
# port budgets count them. Clock gates are not sinks.
read_mode func
set latencies [::clock_arrival::latencies]
foreach clock [dict keys $latencies] {
    foreach corner {SS FF} {
        set times {}
        set sram_times {}
        set lane_times {}
        dict for {pin corners} [dict get $latencies $clock] {
            set time [expr {[dict get $corners $corner] * 1e12}]
            set cell [[[$pin instance] cell] name]
            if {$cell eq "sll_lane"} {
                set time [expr {$time + [dict get $lane_latency $corner]}]
                lappend lane_times $time
            } elseif {$cell eq $sram_name} {
                lappend sram_times $time
            }
            lappend times $time
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set line [format "%s %s insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps over %d pins" \
            $clock $corner $low $high $mean [expr {$high - $low}] [llength $times]]
        if {[llength $sram_times]} {
            append line [format ", SRAM clock pins %.1f to %.1f ps" \
                [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]
        }
        if {[llength $lane_times]} {
            append line [format ", lane flops %.1f to %.1f ps" \
                [tcl::mathfunc::min {*}$lane_times] [tcl::mathfunc::max {*}$lane_times]]
        }
        lappend summary $line
    }
}

# Report the area and utilization
set area [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        dict set area macros [expr {[dict get $area macros] + $size}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        dict set area taps [expr {[dict get $area taps] + $size}]
    } elseif {[$master isFiller]} {
        dict set area fill [expr {[dict get $area fill] + $size}]
    } else {
        dict set area cells [expr {[dict get $area cells] + $size}]
        incr count
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
lappend summary [format "%d cells, %.1f um2, taps %.1f um2, macros %.1f um2, fill %.1f um2, utilization %.1f%%" \
    $count [dict get $area cells] [dict get $area taps] [dict get $area macros] [dict get $area fill] \
    [expr {100 * ([dict get $area cells] + [dict get $area taps] + [dict get $area macros]) / $core_area}]]

set channel [open $report_dir/6_final.rpt w]
foreach line $summary {
    puts "\[check\] 6_final: $line"
    puts $channel $line
}
close $channel

file rename -force $out_dir/6_final.odb.part $out_dir/6_final.odb
puts "\[finish\] wrote $out_dir/6_final.odb in [expr {[clock seconds] - $start_time}] s"
