# Clock tree

source flow/platform.tcl
set_thread_count $::env(THREADS)
set out_dir $::env(LEVEL_DIR)
set report_dir $out_dir/reports
set design $::env(FLOW_DESIGN)
set sdc_file $::env(SDC_FILE)
set start_time [clock seconds]
set max_layer [expr {$design eq "sll_top" ? "M7" : "M6"}]
puts "\[cts\] $design from $out_dir/3_2_scan.odb, $::env(THREADS) threads"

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
read_db $out_dir/3_2_scan.odb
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
            puts "\[cts\] error: no max_clock_tree_path in the lane's $corner view"
            exit 1
        }
        dict set lane_latency $corner $latency
    }
    puts "\[cts\] lane clock pin to register latency [dict get $lane_latency SS] ps at SS, [dict get $lane_latency FF] ps at FF"
}

# Set parasitics and layers
# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M4 to M6 and M5 has 19.
source $set_rc_tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_dont_use [concat $platform_dont_use {DFFHQx4_* DFFLQx4_* ICG* SDF*}]
source flow/rules.tcl

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc location {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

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
set modes {func bist shift}
if {$design eq "sll_top"} {
    set case_pins [concat [get_ports {scan_en scan_mode}] [get_pins -hierarchical *u_bist_sel_buf/Y]]
} else {
    set case_pins [get_ports {scan_en scan_mode bist_sel}]
}
read_mode func

# Report timing in every mode, the tree and the area
# Insertion and skew are taken from the mean of early and late arrival at every register and SRAM
# clock pin, as the port budgets count them. Clock gates are not sinks.
proc report_stage {stage} {
    global report_dir block modes lane_latency sram_name
    set summary {}
    foreach mode $modes {
        read_mode $mode
        foreach corner {SS FF} {
            set scene [sta::find_scene $corner]
            lappend summary [format "%-5s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $mode $corner \
                [expr {min(0, [sta::worst_slack_scene $scene max]) * 1e12}] \
                [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
                [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
        }
    }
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
    set dbu [$block getDbUnitsPerMicron]
    set area [dict create cells 0.0 taps 0.0 macros 0.0]
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            dict set area macros [expr {[dict get $area macros] + $size}]
        } elseif {[string match TAPCELL* [$master getName]]} {
            dict set area taps [expr {[dict get $area taps] + $size}]
        } elseif {![$master isFiller]} {
            dict set area cells [expr {[dict get $area cells] + $size}]
            incr count
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    lappend summary [format "%d cells, %.1f um2, taps %.1f um2, macros %.1f um2, utilization %.1f%%" $count \
        [dict get $area cells] [dict get $area taps] [dict get $area macros] \
        [expr {100 * ([dict get $area cells] + [dict get $area taps] + [dict get $area macros]) / $core_area}]]
    set channel [open $report_dir/$stage.rpt w]
    foreach line $summary {
        puts "\[check\] $stage: $line"
        puts $channel $line
    }
    close $channel
}

if {$design eq "sll_lane"} {

    # Take the SRAM clock gates off the tree
    # Each SRAM is clocked through a clock gate of its own that opens only in its access cycles. The tree
    # builder would hang those gates on a macro tree of their own, clocked well before the flops, so each
    # gate joins the register tree once that is built.
    set sram_gates {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_name} {
            continue
        }
        set sram_pin [$inst findITerm clk]
        set driver [net_driver [$sram_pin getNet]]
        if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            puts "\[cts\] error: the clock of [$inst getName] does not come from a clock gate"
            exit 1
        }
        set gate [$driver getInst]
        if {[llength [[$sram_pin getNet] getITerms]] != 2} {
            puts "\[cts\] error: clock gate [$gate getName] drives more than [$inst getName]"
            exit 1
        }
        set gate_clock [$gate findITerm CLK]
        lappend sram_gates $gate $sram_pin [[$gate_clock getNet] getName]
        $gate_clock disconnect
    }
    puts "\[cts\] [expr {[llength $sram_gates] / 3}] SRAM clock gates taken off the tree"

    # Build the tree
    # Obstruction-aware clustering routes the branches around the SRAM columns and left the right half
    # of the lane 40 ps later than the left, so it is turned off. Buffers can still land beside a column
    # and are legalized afterwards.
    set clock_buffer BUFx12_ASAP7_75t_L
    clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable \
        -no_obstruction_aware -repair_clock_nets

    # Find the leaf nets of the register tree
    # A leaf net is driven by a tree buffer and reaches flops directly. Nets behind a clock gate are left
    # out, because an SRAM gate hangs above the leaves.
    proc leaf_nets {net} {
        set leaves {}
        set has_sink 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend leaves {*}[leaf_nets [$output getNet]]
                    }
                }
            } elseif {[string match SDF* $master] || [string match DFF* $master]} {
                set has_sink 1
            }
        }
        if {$has_sink && [net_driver $net] ne ""} {
            lappend leaves $net
        }
        return $leaves
    }

    # Hang each SRAM clock gate on the register tree
    # The gate is placed at the SRAM clock pin with a leaf buffer of its own after it, so no leaf buffer
    # carries the 25 fF pin. Fed from the net above the nearest leaf, the gate put the SRAMs 19 ps after
    # the latest flop at SS, so it is fed one tree level higher, where the gate stands in for the
    # skipped buffer.
    set leaves {}
    set sram_index 0
    foreach {gate sram_pin root_name} $sram_gates {
        if {![dict exists $leaves $root_name]} {
            dict set leaves $root_name [leaf_nets [$block findNet $root_name]]
        }
        lassign [location $sram_pin] pin_x pin_y
        set best ""
        set best_distance 1e9
        foreach net [dict get $leaves $root_name] {
            lassign [location [net_driver $net]] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            puts "\[cts\] error: no leaf net of $root_name for [[$sram_pin getInst] getName]"
            exit 1
        }
        set parent [[[[net_driver $best] getInst] findITerm A] getNet]
        set feeder [net_driver $parent]
        if {$feeder ne "" && [string match BUF* [[[$feeder getInst] getMaster] getName]]} {
            set parent [[[$feeder getInst] findITerm A] getNet]
        }
        [$gate findITerm CLK] connect $parent
        $gate setLocation [expr {round($pin_x * $dbu)}] [expr {round($pin_y * $dbu)}]
        $gate setPlacementStatus PLACED
        set macro_pin [[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName]
        insert_buffer -net [[[$gate findITerm GCLK] getNet] getName] -load_pins [get_pins $macro_pin] \
            -buffer_cell $clock_buffer -location [list $pin_x $pin_y] -buffer_name clkbuf_sram_$sram_index \
            -net_name clknet_sram_$sram_index
        puts [format "\[cts\] %s clock gate %s fed from %s, beside leaf %s" [[$sram_pin getInst] getName] \
            [$gate getName] [$parent getName] [$best getName]]
        incr sram_index
    }

} else {

    # Build the trunk
    # Buffers stand on the spine's centre line every third of the way from the clk pin up to a tap at
    # the die centre. The placed buffers are BUFx16f, a cell outside the tree's buffer list, because
    # the tree builder skips a root net whose driver is one of its own buffers (CTS-0105).
    set trunk_buffer BUFx16f_ASAP7_75t_L
    set clock_buffer BUFx12_ASAP7_75t_L
    set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
    set pin_x [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2.0 / $dbu}]
    set die [$block getDieArea]
    set tap_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
    set net [[$block findBTerm clk] getNet]
    foreach stage {1 2 3} {
        set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
        set name [expr {$stage == 3 ? "clk_tap" : "clk_trunk_$stage"}]
        set buffer [insert_buffer -net [$net getName] -load_pins $loads -buffer_cell $trunk_buffer \
            -location [list $pin_x [expr {$tap_y * $stage / 3.0}]] -buffer_name $name -net_name $name]
        set net [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet]
    }
    set tap_net $net
    puts [format "\[cts\] trunk from the clk pin to the tap at %.1f %.1f um" $pin_x $tap_y]

    # Branch to the lane clock pins
    # Each lane gets a buffer of its own beside its clock pin, fed straight from the tap.
    set lane_pins {}
    set lane_roots {}
    foreach index {0 1 2 3} {
        set iterm [[$block findInst u_lane$index] findITerm clk]
        lassign [location $iterm] x y
        set x [expr {$x < $pin_x ? $x + 2.0 : $x - 2.0}]
        set buffer [insert_buffer -net [$tap_net getName] -load_pins [get_pins u_lane$index/clk] \
            -buffer_cell $trunk_buffer -location [list $x $y] -buffer_name clk_lane_$index -net_name clk_lane_$index]
        lappend lane_roots [sta::sta_to_db_inst $buffer]
        lappend lane_pins u_lane$index/clk
    }

    # Give the spine sinks a root of their own at the tap
    set lane_root_names [lmap root $lane_roots {$root getName}]
    set spine_loads {}
    foreach pin [get_pins -of_objects [get_nets [$tap_net getName]] -filter "direction == input"] {
        if {[get_full_name [get_cells -of_objects $pin]] ni $lane_root_names} {
            lappend spine_loads $pin
        }
    }
    set spine_root [sta::sta_to_db_inst [insert_buffer -net [$tap_net getName] -load_pins $spine_loads \
        -buffer_cell $trunk_buffer -location [list $pin_x $tap_y] -buffer_name clk_spine -net_name clk_spine]]
    set spine_net [[$spine_root findITerm Y] getNet]

    # Build the spine and register port trees
    # Every net behind a clock gate is listed, or the tree builder leaves it unbuffered.
    set tree_nets [list [$spine_net getName] [[[$block findBTerm reg_clk] getNet] getName]]
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
        }
    }
    clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf $clock_buffer -buf_list $clock_buffer \
        -sink_clustering_enable -repair_clock_nets
    detailed_placement
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_mode func

    # Balance the gated branches against the free ones
    # With a list of root nets the tree builder leaves the branches behind clock gates unbalanced, and
    # they came out 60 ps early. A gate whose registers are early by more than half a stage gets one
    # more buffer ahead of its clock pin in each pass.
    proc clock_gate {iterm} {
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver [net_driver $net]
            if {$driver eq ""} {
                return ""
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                return $inst
            }
            if {![string match BUF* $master] && ![string match INV* $master]} {
                return ""
            }
            set net [[$inst findITerm A] getNet]
        }
        return ""
    }
    proc group_times {gate_of} {
        set times {}
        dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
            set name [get_full_name $pin]
            if {[dict exists $gate_of $name]} {
                dict lappend times [dict get $gate_of $name] [expr {[dict get $corners SS] * 1e12}]
            }
        }
        set means {}
        dict for {gate values} $times {
            dict set means $gate [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
        return $means
    }
    set gate_of {}
    foreach pin [dict keys [dict get [::clock_arrival::latencies] clk]] {
        set name [get_full_name $pin]
        if {$name ni $lane_pins} {
            dict set gate_of $name [clock_gate [sta::sta_to_db_pin $pin]]
        }
    }
    set step 20.0
    for {set pass 0} {$pass < 8} {incr pass} {
        set means [group_times $gate_of]
        set free_mean [dict get $means ""]
        set early {}
        dict for {gate mean} $means {
            if {$gate ne "" && $mean < $free_mean - $step / 2} {
                lappend early $gate
            }
        }
        puts [format "\[cts\] free registers %.1f ps at SS, %d of %d gated groups early" $free_mean \
            [llength $early] [expr {[dict size $means] - 1}]]
        if {[llength $early] == 0} {
            break
        }
        foreach gate $early {
            set clock_pin [$gate findITerm CLK]
            insert_buffer -net [[$clock_pin getNet] getName] -load_pins [get_pins [$gate getName]/CLK] \
                -buffer_cell $clock_buffer -location [location $clock_pin] -buffer_name clk_gate_delay \
                -net_name clk_gate_delay
        }
        estimate_parasitics -placement
        set later [group_times $gate_of]
        set shift 0.0
        foreach gate $early {
            set shift [expr {$shift + [dict get $later $gate] - [dict get $means $gate]}]
        }
        set step [expr {max(5.0, $shift / [llength $early])}]
    }

    # Balance the spine against the lanes
    # The lane flops see the tap through one buffer and the lane's own tree, the spine flops through
    # their tree. Buffer stages go in at the root of whichever side is early until the spine's mean is
    # within half a stage of its target. The spine's figure is the mean of its registers' early and late
    # arrival, while the lanes' figure adds the views' max_clock_tree_path to the lane pin and matched
    # the lanes' late arrival in flat timing within 3 ps. The flat check reads late arrivals, and there
    # the spine came out 23.6 ps after this figure at SS and 16.5 ps after at FF on C5's routed top, and
    # 28.7 to 30.0 ps after at SS on the tree stages of W10 and W11. Balanced to the lanes' figure, W10's
    # spine was 44 ps after the lanes at SS and the flat skew at the tree stage 117.6 ps. The target is
    # the lanes' figure less 12 ps, about half the SS offset: on W11's tree stage the spine is then 20 ps
    # after the lanes at SS and level with them at FF, where spine-to-lane paths take their hold.
    set spine_bias 12.0
    proc side_means {lane_pins lane_latency} {
        set latencies [dict get [::clock_arrival::latencies] clk]
        set spine_sum 0.0
        set spine_count 0
        dict for {pin corners} $latencies {
            if {[get_full_name $pin] ni $lane_pins} {
                set spine_sum [expr {$spine_sum + [dict get $corners SS] * 1e12}]
                incr spine_count
            }
        }
        set lane_sum 0.0
        foreach name $lane_pins {
            set vertex [lindex [[get_pins $name] vertices] 0]
            set arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk SS]
            set lane_sum [expr {$lane_sum + $arrival * 1e12 + [dict get $lane_latency SS]}]
        }
        return [list [expr {$lane_sum / [llength $lane_pins]}] [expr {$spine_sum / $spine_count}]]
    }
    set step 20.0
    for {set stage 0} {$stage < 16} {incr stage} {
        lassign [side_means $lane_pins $lane_latency] lane_mean spine_mean
        set difference [expr {$lane_mean - $spine_bias - $spine_mean}]
        puts [format "\[cts\] lane flops %.1f ps, spine flops %.1f ps at SS, target %.1f ps" $lane_mean $spine_mean \
            [expr {$lane_mean - $spine_bias}]]
        if {abs($difference) <= $step / 2} {
            break
        }
        set roots [expr {$difference > 0 ? [list $spine_root] : $lane_roots}]
        foreach root $roots {
            set driver [$root findITerm Y]
            set root_net [$driver getNet]
            set loads [get_pins -of_objects [get_nets [$root_net getName]] -filter "direction == input"]
            insert_buffer -net [$root_net getName] -load_pins $loads -buffer_cell $clock_buffer \
                -location [location $driver] -buffer_name clk_delay_$stage -net_name clk_delay_$stage
        }
        estimate_parasitics -placement
        lassign [side_means $lane_pins $lane_latency] lane_mean spine_mean
        set step [expr {max(5.0, abs($difference - ($lane_mean - $spine_bias - $spine_mean)))}]
    }
}

# Note the clock gates of the balanced tree
set gates_before [clock_gates]

# Reorder the scan chains by clock leaf
# The chains were stitched by location before the tree existed. Each chain now visits its flops leaf
# by leaf, so that the shift paths see little skew and need fewer hold buffers.
source flow/scan_reorder.tcl
reorder_scan_chains [expr {$design eq "sll_top"}]

# Buffer the static test controls
# Case analysis holds scan_en, scan_mode and bist_sel constant in every mode, so repair_design leaves
# their fanout on one buffer (2,500 SE pins, 85 ns of slew), yet sign-off holds every pin to the
# Liberty slew limit. The case values are lifted for this pass.
foreach pin $case_pins {
    unset_case_analysis $pin
}
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Legalize the tree and the new buffers
detailed_placement

# Read the constraints again with the tree in place
# The port budgets now count from the mean clock arrival at the port registers.
set ::clock_tree_built 1
set parasitics -placement
read_mode func
report_stage 4_cts_tree

# Repair setup and hold in each mode at both corners
# Only one mode can be loaded at a time, so the BIST legs of the SRAM test muxes and the shift paths
# are repaired in their own passes and func comes last. The hold margins cover the step from
# placement estimates to extracted parasitics, and the SRAM inputs need 50 ps of hold by their Liberty.
foreach mode {bist shift func} {
    puts "\[cts\] repairing $mode"
    read_mode $mode
    repair_timing -setup -setup_margin [margin $design cts_setup] -repair_tns 100 -skip_gate_cloning
    repair_hold $design cts 30
}
report_hold_classes 4_cts_repair

check_clock_gates cts $gates_before

# Legalize
# No final mirroring. optimize_mirroring makes one greedy pass in an order that follows where the
# database objects sit in memory, so neighbouring cells ended in either orientation from the same
# input: the top's stage mirrored 9,864 or 9,865 cells and the lane's 9,244, 9,245 or 9,246 in runs
# with equal inputs and thread counts. Without the call two runs of the top's stage gave identical
# databases, for 1.8% more estimated wire.
detailed_placement
set violations [check_placement -verbose -report_file_name $report_dir/4_cts_violations.rpt]
if {$violations > 0} {
    puts "\[cts\] error: $violations placement violations"
    exit 1
}
estimate_parasitics -placement
report_stage 4_cts

# Report the worst paths
set timing_report $report_dir/4_cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 1 > $timing_report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $timing_report
report_clock_skew -digits 1 >> $timing_report

write_db $out_dir/4_cts.odb.part
file rename -force $out_dir/4_cts.odb.part $out_dir/4_cts.odb
puts "\[cts\] wrote $out_dir/4_cts.odb in [expr {[clock seconds] - $start_time}] s"
