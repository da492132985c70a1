# Placement

source flow/platform.tcl
set_thread_count $::env(THREADS)
set out_dir $::env(LEVEL_DIR)
set report_dir $out_dir/reports
set step $::env(PLACE_STEP)
set design [expr {$step eq "top" ? "sll_top" : "sll_lane"}]
set max_layer [expr {$step eq "top" ? "M7" : "M6"}]
puts "\[place\] $design, step $step, signals on M2 to $max_layer, $::env(THREADS) threads"

# Read the views and the checkpoint
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
source $platform_dir/liberty_suppressions.tcl
foreach lib $lib_files(SS) {
    read_liberty $lib
}
read_liberty $sram_lib
if {$step eq "top"} {
    read_lef $::env(LANE_DIR)/abstract/sll_lane.lef
    read_liberty $::env(LANE_DIR)/abstract/sll_lane_SS.lib
}
set input [expr {$step eq "detail" ? "3_1_gpl.odb" : "2_floorplan.odb"}]
read_db $out_dir/$input
set block [ord::get_db_block]

# Read the constraints and hold them to every object and endpoint
# STA only warns about names that match nothing and about unconstrained endpoints, so both are caught
# here and stop the run. Until the chains are stitched, scan_out ports have no driver that a clock
# reaches, and those endpoints alone are let through.
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
set stitched 1
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
        set stitched 0
        break
    }
}
set sdc_faults 0
set waived 0
set in_endpoints 0
foreach line [split $sdc_messages "\n"] {
    if {[regexp {unconstrained endpoints} $line]} {
        set in_endpoints 1
        continue
    }
    if {$in_endpoints && [regexp {^\s+(\S+)$} $line -> endpoint]} {
        if {!$stitched && [string match scan_out* $endpoint]} {
            incr waived
        } else {
            incr sdc_faults
        }
        continue
    }
    set in_endpoints 0
    if {[regexp {not found|no clock|multiple clocks|combinational loop} $line]} {
        incr sdc_faults
    }
}
if {$sdc_faults > 0} {
    puts "\[place\] error: $sdc_faults constraint faults in $::env(SDC_FILE)"
    exit 1
}
if {$waived > 0} {
    puts "\[place\] note: $waived scan_out endpoints wait for the chains"
}
puts "\[place\] constraints read from $::env(SDC_FILE) with no unmatched object or unconstrained endpoint"

# Set parasitics and layers
# The platform estimates clock wires at 51 ohm/um, but the tree runs on M5, which has 19.
source $set_rc_tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.25
set_dont_use [concat $platform_dont_use {DFFHQx4_* DFFLQx4_* ICG* SDF*}]

proc report_slack {label} {
    estimate_parasitics -placement
    set worst [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
    puts [format "\[place\] %s: worst setup slack %.1f ps, TNS %.1f ps at SS" $label [expr {$worst * 1e12}] [expr {$tns * 1e12}]]
}

if {$step ne "detail"} {

    # Split tie cells to one per load
    foreach tie [list $tie_hi_cell $tie_lo_cell] {
        lassign $tie cell port
        set lib_port [lindex [get_lib_pins */$cell/$port] 0]
        repair_tie_fanout -separation 1.0 [get_full_name $lib_port]
    }

    # Buffer the ports
    # buffer_ports skips inputs under case analysis, so those get a buffer of their own. Inputs that drive
    # nothing yet (scan_in before stitching) are left alone.
    buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
    set extra_buffers 0
    foreach port [get_ports -filter "direction == input"] {
        set name [get_full_name $port]
        if {$name eq "clk" || $name eq "reg_clk"} {
            continue
        }
        set net [[$block findBTerm $name] getNet]
        set loads [$net getITerms]
        if {[llength $loads] == 0} {
            continue
        }
        if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            continue
        }
        set base [string map {[ _ ] ""} $name]
        insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name input_${base}_buffer \
            -net_name ${base}_buffered
        puts "\[place\] buffer on $name, which buffer_ports skips"
        incr extra_buffers
    }
    puts "\[place\] port buffers in place, $extra_buffers added beside buffer_ports"

    # Hold the top's cells in the spine
    # Left free, the global placer diverged in the narrow spine and legalization then put 292 spine
    # registers into the PHY strips and channels, where their clocks came 100 to 180 ps late (run T2).
    # A region fence does not serve, because the placer counts the lanes into the region's fixed area
    # and gives it a negative density. The strips are blocked for global placement instead, with each
    # PHY port buffer fixed beside its pin, and opened again for legalization and repair.
    set strip_blockages {}
    set density 0.60
    if {$step eq "top"} {
        set density 0.70
        set dbu [$block getDbUnitsPerMicron]
        set core [$block getCoreArea]
        set lane_x {}
        foreach lane {u_lane0 u_lane2} {
            set box [[$block findInst $lane] getBBox]
            lappend lane_x [$box xMin] [$box xMax]
        }
        lassign [lsort -integer $lane_x] left_outer left_inner right_inner right_outer
        foreach {x0 x1} [list [$core xMin] $left_outer $right_outer [$core xMax]] {
            lappend strip_blockages [odb::dbBlockage_create $block $x0 [$core yMin] $x1 [$core yMax]]
        }
        set phy_buffers {}
        foreach bterm [$block getBTerms] {
            if {![string match phy* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
                continue
            }
            set pin_box [[lindex [$bterm getBPins] 0] getBBox]
            set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            foreach iterm [[$bterm getNet] getITerms] {
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} {
                    continue
                }
                set width [[$inst getMaster] getWidth]
                set x [expr {[$pin_box xMin] < ([$core xMin] + [$core xMax]) / 2 ? \
                    ($left_outer + [$core xMin]) / 2 : ($right_outer + [$core xMax]) / 2 - $width}]
                $inst setLocation $x [expr {$pin_y - [[$inst getMaster] getHeight] / 2}]
                $inst setPlacementStatus FIRM
                lappend phy_buffers $inst
            }
        }
        puts "\[place\] PHY strips blocked, [llength $phy_buffers] PHY port buffers held beside their pins"
    }

    # Place globally
    # Timing-driven placement weights the nets of the worst paths. Routability mode inflates cells
    # where the RUDY estimate is congested, which matters at the columns' pin edges.
    global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1
    foreach blockage $strip_blockages {
        odb::dbBlockage_destroy $blockage
    }
    if {$step eq "top"} {
        foreach inst $phy_buffers {
            $inst setPlacementStatus PLACED
        }
    }
    report_slack "global placement"
    write_db $out_dir/3_1_gpl.odb
    puts "\[place\] wrote $out_dir/3_1_gpl.odb"
    if {$step eq "global"} {
        exit
    }
}

# Legalize the top before repair
# Timing-driven placement adds buffers of its own, which join no blockage check, so the cells are
# legalized before repair sees their wires.
if {$step eq "top"} {
    detailed_placement -max_displacement {3000 300}
    report_slack "legalized"
}

# Repair slew, capacitance, fanout and long wires
source flow/rules.tcl
apply_design_rules
set gates_before [clock_gates]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
report_slack "repair_design"

# Repair setup
# Hold waits for the clock tree.
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_last_gasp -skip_gate_cloning
report_slack "repair_timing"

check_clock_gates place $gates_before

# Legalize
detailed_placement
improve_placement
optimize_mirroring
set violations [check_placement -verbose -report_file_name $report_dir/3_place_violations.rpt]
if {$violations > 0} {
    puts "\[place\] error: $violations placement violations"
    exit 1
}

# Check the grid with every cell placed
foreach net {VDD VSS} {
    check_power_grid -net $net
}
report_slack "detailed placement"

# Report timing, area and Vt mix
set timing_report $report_dir/3_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_wns -digits 1 >> $timing_report
set core [$block getCoreArea]
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "\[place\] utilization %.1f%% of the core, cells and macros" \
    [expr {100.0 * $used_area / ([$core dx] * double([$core dy]))}]]
set flavors [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
        dict incr flavors $flavor
        incr cells
    }
}
dict for {flavor count} $flavors {
    puts [format "\[place\] %-2s %6d cells, %.1f%%" $flavor $count [expr {100.0 * $count / max($cells, 1)}]]
}

write_db $out_dir/3_place.odb.part

# Estimate congestion by a global route that is not kept
utl::redirectStringBegin
global_route -allow_congestion -congestion_report_file $report_dir/3_place_congestion.rpt -verbose
set route_messages [utl::redirectStringEnd]
puts -nonewline $route_messages
if {[regexp -line {^Total\s+(\d+)\s+(\d+)\s+(\S+)%\s+(\d+) /\s+(\d+) /\s+(\d+)} $route_messages -> \
        resource demand usage horizontal vertical overflow]} {
    puts "\[place\] global route estimate: $usage% of the routing resource used, overflow $overflow"
} else {
    puts "\[place\] error: no congestion summary in the global route output"
    exit 1
}

# Draw the placed layout
# The picture is painted from the database into a palette PNG, one pixel per 0.1 um in the lane.
proc png_chunk {type data} {
    set body [encoding convertto iso8859-1 $type]$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
proc paint {box color} {
    upvar #0 picture_rows rows
    global picture_scale picture_width picture_height
    lassign $box x0 y0 x1 y1
    set left [expr {max(0, int($x0 * $picture_scale))}]
    set right [expr {min($picture_width - 1, max($left, int($x1 * $picture_scale) - 1))}]
    set bottom [expr {max(0, int($y0 * $picture_scale))}]
    set top [expr {min($picture_height - 1, max($bottom, int($y1 * $picture_scale) - 1))}]
    set run [string repeat $color [expr {$right - $left + 1}]]
    for {set y $bottom} {$y <= $top} {incr y} {
        set row [expr {$picture_height - 1 - $y}]
        lset rows $row [string replace [lindex $rows $row] $left $right $run]
    }
}
proc box_um {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set picture_scale [expr {$step eq "top" ? 4.0 : 10.0}]
lassign [box_um [$block getDieArea]] - - die_right die_top
set picture_width [expr {int(ceil($die_right * $picture_scale))}]
set picture_height [expr {int(ceil($die_top * $picture_scale))}]
set picture_rows [lrepeat $picture_height [string repeat \x01 $picture_width]]
set palette {ffffff f0f0f0 9cc3e6 3f7f3f e8a33c 808080 2f3f5f d02020 f5d7a0 e0b060 c00000 6a5acd}
paint [box_um [$block getCoreArea]] \x00
foreach blockage [$block getBlockages] {
    paint [box_um [$blockage getBBox]] \x09
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [box_um [$inst getBBox]]
    set name [$master getName]
    if {[$master isBlock]} {
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set margin [expr {double([$halo xMin]) / [$block getDbUnitsPerMicron]}]
            lassign $box x0 y0 x1 y1
            paint [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \x08
        }
        paint $box [expr {$name eq $sram_name ? "\x06" : "\x0b"}]
        if {$name eq $sram_name} {
            lassign $box x0 y0 x1 y1
            set edge [expr {[$inst getOrient] eq "MY" ? $x1 - 0.4 : $x0}]
            paint [list $edge $y0 [expr {$edge + 0.4}] $y1] \x07
        }
    } elseif {[string match TAPCELL* $name]} {
        paint $box \x05
    } elseif {[string match SDF* $name] || [string match DFF* $name]} {
        paint $box \x03
    } elseif {[string match BUF* $name] || [string match INV* $name]} {
        paint $box \x04
    } else {
        paint $box \x02
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        lassign [box_um [$bpin getBBox]] x0 y0 x1 y1
        paint [list [expr {$x0 - 0.3}] [expr {$y0 - 0.1}] [expr {$x1 + 0.3}] [expr {$y1 + 0.1}]] \x0a
    }
}
set raw ""
foreach row $picture_rows {
    append raw \x00 $row
}
set plte ""
foreach color $palette {
    append plte [binary format H6 $color]
}
set picture_file $report_dir/3_place.png
set channel [open $picture_file wb]
puts -nonewline $channel \x89PNG\r\n\x1a\n
puts -nonewline $channel [png_chunk IHDR [binary format IIccccc $picture_width $picture_height 8 3 0 0 0]]
puts -nonewline $channel [png_chunk PLTE $plte]
puts -nonewline $channel [png_chunk IDAT [zlib compress [encoding convertto iso8859-1 $raw]]]
puts -nonewline $channel [png_chunk IEND ""]
close $channel
puts "\[place\] wrote $picture_file, ${picture_width} x ${picture_height} pixels"

file rename -force $out_dir/3_place.odb.part $out_dir/3_place.odb
puts "\[place\] wrote $out_dir/3_place.odb"
