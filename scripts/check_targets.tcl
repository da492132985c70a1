# Floorplan, Vt, layer and scan targets

set levels $::env(TARGET_LEVELS)
set routed [dict create sll_lane $::env(TARGET_LANE_ROUTED) sll_top $::env(TARGET_TOP_ROUTED)]
set work $::env(TARGET_WORK)
file mkdir $work
set passed 0
set failed 0

proc verdict {name level figure limit ok} {
    global passed failed
    set word [expr {$ok ? "PASS" : "FAIL"}]
    puts "check_targets: $name $level $figure (limit $limit) $word"
    if {$ok} {
        incr passed
    } else {
        incr failed
    }
}

proc cannot_run {name level message} {
    global failed
    puts "check_targets: $name $level cannot run, $message FAIL"
    incr failed
}

proc um {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Tell a counted standard cell, which is neither fill, decap, tap nor end cap
proc counted_cell {master} {
    return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

# Open each level
# Each level is read into a database of its own, so both stay open together.
set blocks [dict create]
set files [dict create sll_lane $::env(TARGET_LANE_DB) sll_top $::env(TARGET_TOP_DB)]
foreach level $levels {
    set file [dict get $files $level]
    if {![file readable $file]} {
        puts "check_targets: $level has no database $file"
        continue
    }
    set database [odb::dbDatabase_create]
    odb::read_db $database $file
    set block [[$database getChip] getBlock]
    if {[$block getName] ne $level} {
        puts "check_targets: $file holds [$block getName], not $level"
        continue
    }
    dict set blocks $level $block
    puts "check_targets: $level from $file, [llength [$block getInsts]] instances"
}

# Open the placed lane
# The utilization target is judged on the placed lane. At the placed stage its block is the one above.
set placed_file [file dirname $::env(TARGET_LANE_DB)]/3_place.odb
if {[info exists ::env(TARGET_LANE_PLACED_DB)] && $::env(TARGET_LANE_PLACED_DB) ne ""} {
    set placed_file $::env(TARGET_LANE_PLACED_DB)
}
set placed_block ""
if {"sll_lane" in $levels} {
    if {[dict exists $blocks sll_lane] && [file normalize $placed_file] eq [file normalize $::env(TARGET_LANE_DB)]} {
        set placed_block [dict get $blocks sll_lane]
    } elseif {![file readable $placed_file]} {
        puts "check_targets: sll_lane has no placed database $placed_file"
    } else {
        set database [odb::dbDatabase_create]
        odb::read_db $database $placed_file
        set block [[$database getChip] getBlock]
        if {[$block getName] ne "sll_lane"} {
            puts "check_targets: $placed_file holds [$block getName], not sll_lane"
        } else {
            set placed_block $block
            puts "check_targets: placed sll_lane from $placed_file, [llength [$block getInsts]] instances"
        }
    }
}

# Apply edits in memory
# A bad input names a Tcl file that changes the open databases, which are never written.
if {[info exists ::env(TARGET_EDIT)] && $::env(TARGET_EDIT) ne ""} {
    source $::env(TARGET_EDIT)
    puts "check_targets: applied $::env(TARGET_EDIT) in memory"
}

# Measure the partition utilization
# Fill and decap are left out and taps count as cells. Unplaced cells are counted apart, because a
# figure that includes them does not describe a layout.
proc lane_area {block} {
    set cells 0.0
    set macros 0.0
    set unplaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        set area [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
    return [list [expr {100.0 * ($cells + $macros) / $core_area}] $cells $macros $core_area $unplaced]
}

# Name the class of a cell that the flow added after placement
# The tools name a new cell by a prefix, which may follow a hierarchy or a net name with a slash.
proc growth_class {inst} {
    set name [$inst getName]
    if {[regexp {(^|/)(clkbuf|clkload|delaybuf|clk_)} $name]} {
        return "clock tree"
    }
    if {[regexp {(^|/)hold[0-9]} $name]} {
        return "hold buffers"
    }
    if {[regexp {(^|/)(place|rebuffer|split|wire|load_slew|clone|gain|max_)} $name]} {
        return "repair buffers"
    }
    if {[regexp {(^|/)(input|output)} $name]} {
        return "port buffers"
    }
    if {[string match TIE* [[$inst getMaster] getName]]} {
        return "tie cells"
    }
    return "other cells"
}

# Sum the growth from the placed lane by class
proc lane_growth {placed block} {
    set growth [dict create]
    foreach class {"clock tree" "hold buffers" "repair buffers" "port buffers" "tie cells" "other cells" "resized cells" "removed cells"} {
        dict set growth $class {0 0.0}
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        set area [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
        set before [$placed findInst [$inst getName]]
        if {$before eq "NULL"} {
            set class [growth_class $inst]
        } elseif {[[$before getMaster] getName] ne [$master getName]} {
            set class "resized cells"
            set area [expr {$area - [um $placed [[$before getMaster] getWidth]] * [um $placed [[$before getMaster] getHeight]]}]
        } else {
            continue
        }
        lassign [dict get $growth $class] count sum
        dict set growth $class [list [incr count] [expr {$sum + $area}]]
    }
    foreach inst [$placed getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [$block findInst [$inst getName]] ne "NULL"} {
            continue
        }
        lassign [dict get $growth "removed cells"] count sum
        dict set growth "removed cells" [list [incr count] \
            [expr {$sum - [um $placed [$master getWidth]] * [um $placed [$master getHeight]]}]]
    }
    return $growth
}

# Judge the placed lane and report the checked stage beside it
# The outline is derived from the netlist for 53% at placement, so the placed figure is held to one
# point around it. Clock tree, hold and route repair come later and are listed by class, not judged.
set name utilization
if {"sll_lane" in $levels && $placed_block eq ""} {
    cannot_run $name sll_lane "no placed database"
} elseif {"sll_lane" in $levels} {
    lassign [lane_area $placed_block] placed_figure cell_area macro_area core_area unplaced
    set faults {}
    if {![dict exists $blocks sll_lane]} {
        lappend faults "no database at the checked stage"
    } elseif {[dict get $blocks sll_lane] ne $placed_block} {
        set stage [file rootname [file tail $::env(TARGET_LANE_DB)]]
        lassign [lane_area [dict get $blocks sll_lane]] figure stage_cells - - stage_unplaced
        if {$stage_unplaced} {
            lappend faults "$stage_unplaced cells of $stage are not placed, so its growth cannot be stated"
        } else {
            puts [format "check_targets:     %s %.1f%%, cells %.0f um2, %+.1f points over placed (not judged)" \
                $stage $figure $stage_cells [expr {$figure - $placed_figure}]]
            dict for {class entry} [lane_growth $placed_block [dict get $blocks sll_lane]] {
                lassign $entry count sum
                puts [format "check_targets:         %-15s %6d cells %+8.1f um2 %+5.2f points" $class $count $sum \
                    [expr {100.0 * $sum / $core_area}]]
            }
        }
    }
    if {$unplaced} {
        cannot_run $name sll_lane "$unplaced cells of [file tail $placed_file] are not placed"
    } else {
        set figure [format "%.1f%% placed (%s), cells %.0f um2 and macros %.0f um2 over the core %.0f um2" \
            $placed_figure [file tail $placed_file] $cell_area $macro_area $core_area]
        if {[llength $faults]} {
            append figure ", [join $faults {; }]"
        }
        verdict $name sll_lane $figure "53% +/- 1 point placed" \
            [expr {abs($placed_figure - 53.0) <= 1.0 && ![llength $faults]}]
    }
}

# Measure the channels between the lanes
# Lanes that overlap in x are stacked, and the gap between them is a channel. Lanes that overlap in y face
# each other across the spine, which holds logic and is only listed. Rows and cells in a channel are
# counted too, because the floorplan leaves it to routing.
set name channel_width
if {"sll_top" in $levels && ![dict exists $blocks sll_top]} {
    cannot_run $name sll_top "no database"
} elseif {"sll_top" in $levels} {
    set block [dict get $blocks sll_top]
    set lanes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sll_lane" && [$inst isPlaced]} {
            lappend lanes $inst
        }
    }
    set widths {}
    foreach first $lanes {
        foreach second $lanes {
            if {[$first getId] >= [$second getId]} {
                continue
            }
            set first_box [$first getBBox]
            set second_box [$second getBBox]
            set x0 [expr {max([$first_box xMin], [$second_box xMin])}]
            set x1 [expr {min([$first_box xMax], [$second_box xMax])}]
            set y0 [expr {max([$first_box yMin], [$second_box yMin])}]
            set y1 [expr {min([$first_box yMax], [$second_box yMax])}]
            if {$x1 > $x0 && $y0 >= $y1} {
                set kind channel
                lassign [list $x0 $y1 $x1 $y0] left bottom right top
            } elseif {$y1 > $y0 && $x0 >= $x1} {
                set kind spine
                lassign [list $x1 $y0 $x0 $y1] left bottom right top
            } else {
                continue
            }
            set width [um $block [expr {$kind eq "channel" ? $top - $bottom : $right - $left}]]
            set rows 0
            foreach row [$block getRows] {
                set box [$row getBBox]
                if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
                    incr rows
                }
            }
            set cells 0
            foreach inst [$block getInsts] {
                if {![counted_cell [$inst getMaster]] || ![$inst isPlaced]} {
                    continue
                }
                set box [$inst getBBox]
                if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
                    incr cells
                }
            }
            set pair "[$first getName] and [$second getName]"
            puts [format "check_targets:     %s %s: %.3f um, %d rows and %d cells in it" $kind $pair $width $rows $cells]
            if {$kind eq "channel"} {
                lappend widths [list $width $pair $rows $cells]
            }
        }
    }
    if {[llength $lanes] != 4} {
        cannot_run $name sll_top "found [llength $lanes] placed lanes, expected 4"
    } elseif {[llength $widths] != 2} {
        cannot_run $name sll_top "found [llength $widths] channels between stacked lanes, expected 2"
    } else {
        lassign [lindex [lsort -real -decreasing -index 0 $widths] 0] widest pair rows cells
        verdict $name sll_top [format "%.3f um between %s, widest of 2 channels, %d rows and %d cells in it" \
            $widest $pair $rows $cells] "10 um" [expr {$widest <= 10.0}]
    }
}

# Count the SLVT share by level and over the whole design
set name slvt_share
set shares [dict create]
foreach level $levels {
    if {![dict exists $blocks $level]} {
        cannot_run $name $level "no database"
        continue
    }
    set slvt 0
    set cells 0
    foreach inst [[dict get $blocks $level] getInsts] {
        set master [$inst getMaster]
        if {![counted_cell $master]} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    dict set shares $level [list $slvt $cells]
    set share [expr {100.0 * $slvt / max($cells, 1)}]
    verdict $name $level [format "%.1f%%, %d of %d cells" $share $slvt $cells] "28%" [expr {$cells > 0 && $share <= 28.0}]
}
if {[llength $levels] == 2 && [dict size $shares] != 2} {
    cannot_run $name design "the share over the design needs both levels"
} elseif {[dict size $shares] == 2} {
    set lane_count 0
    foreach inst [[dict get $blocks sll_top] getInsts] {
        if {[[$inst getMaster] getName] eq "sll_lane"} {
            incr lane_count
        }
    }
    lassign [dict get $shares sll_lane] lane_slvt lane_cells
    lassign [dict get $shares sll_top] top_slvt top_cells
    set slvt [expr {$lane_count * $lane_slvt + $top_slvt}]
    set cells [expr {$lane_count * $lane_cells + $top_cells}]
    set share [expr {100.0 * $slvt / max($cells, 1)}]
    verdict $name design [format "%.1f%%, %d of %d cells with %d lanes" $share $slvt $cells $lane_count] "28%" \
        [expr {$lane_count == 4 && $share <= 28.0}]
}

# Check the routing layers
# Signal wires, signal pins and the routing setting stop at M6 in the lane and M7 at the top. Supply stays
# on M6 in the lane and goes up to M9 at the top. Before routing only the setting and the pins are judged.
set name routing_layers
proc layer_name {block level} {
    return [expr {$level ? [[[$block getTech] findRoutingLayer $level] getName] : "none"}]
}
proc highest_wire_level {wire decoder} {
    set highest 0
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
            set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            set layer [$via getTopLayer]
        } else {
            set layer [$decoder getLayer]
        }
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
            set highest [$layer getRoutingLevel]
        }
    }
    return $highest
}
foreach level $levels {
    if {![dict exists $blocks $level]} {
        cannot_run $name $level "no database"
        continue
    }
    set block [dict get $blocks $level]
    set tech [$block getTech]
    set signal_limit [expr {$level eq "sll_lane" ? "M6" : "M7"}]
    set supply_limit [expr {$level eq "sll_lane" ? "M6" : "M9"}]
    set signal_level [[$tech findLayer $signal_limit] getRoutingLevel]
    set supply_level [[$tech findLayer $supply_limit] getRoutingLevel]
    set faults {}
    if {[$block getMaxRoutingLayer] != $signal_level} {
        lappend faults "routing setting at [layer_name $block [$block getMaxRoutingLayer]]"
    }
    set decoder [odb::dbWireDecoder]
    set wired 0
    set highest_signal 0
    set over 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        incr wired
        set highest [highest_wire_level [$net getWire] $decoder]
        set highest_signal [expr {max($highest_signal, $highest)}]
        if {$highest > $signal_level} {
            incr over
            if {$over <= 3} {
                lappend faults "[$net getName] reaches [layer_name $block $highest]"
            }
        }
    }
    if {$over > 3} {
        lappend faults "[expr {$over - 3}] more nets above $signal_limit"
    }
    set highest_supply 0
    set supply_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set stripe_layers {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    set layer [$via getTopLayer]
                } else {
                    set layer [$box getTechLayer]
                    lappend stripe_layers [$layer getName]
                }
                set highest_supply [expr {max($highest_supply, [$layer getRoutingLevel])}]
            }
        }
        lappend supply_nets [$net getName]

        # Require the top's mesh on M8 and M9 for every supply
        if {$level eq "sll_top"} {
            foreach mesh_layer {M8 M9} {
                if {$mesh_layer ni $stripe_layers} {
                    lappend faults "no [$net getName] stripe on $mesh_layer"
                }
            }
        }
    }
    if {![llength $supply_nets]} {
        lappend faults "no supply net"
    }
    if {$highest_supply > $supply_level} {
        lappend faults "supply reaches [layer_name $block $highest_supply]"
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set pin_level [[$box getTechLayer] getRoutingLevel]
                set pin_limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $signal_level}]
                if {$pin_level > $pin_limit} {
                    lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    if {$wired == 0 && [dict get $routed $level]} {
        lappend faults "a routed stage with no signal wire"
    }
    set figure [expr {$wired ? "signal wires up to [layer_name $block $highest_signal] on $wired [expr {$wired == 1 ? "net" : "nets"}]" \
        : "no signal wires yet, setting and pins judged"}]
    append figure ", supply up to [layer_name $block $highest_supply]"
    if {$level eq "sll_top" && ![llength [lsearch -all $faults "no * stripe on *"]]} {
        append figure " with M8 and M9 stripes on [join [lsort $supply_nets] { and }]"
    }
    if {[llength $faults]} {
        append figure ", [join [lrange $faults 0 5] {; }]"
    }
    set limit "signal $signal_limit, supply $supply_limit[expr {$level eq "sll_top" ? " with M8 and M9" : ""}]"
    verdict $name $level $figure $limit [expr {[llength $faults] == 0}]
}

# Trace the scan chains
# The chains are traced by the project's chain list script, the top's across each lane by the lane's list.
set name scan_chains
set chain_lists [dict create]
foreach level $levels {
    set list_variable [expr {$level eq "sll_lane" ? "TARGET_LANE_CHAINS" : "TARGET_TOP_CHAINS"}]
    set chain_list $work/${level}_chains.txt
    if {[info exists ::env($list_variable)] && $::env($list_variable) ne ""} {
        set chain_list $::env($list_variable)
        puts "check_targets: $level chains read from $chain_list"
    } elseif {![dict exists $blocks $level]} {
        cannot_run $name $level "no database"
        continue
    } else {
        file delete $chain_list
        set ::env(SCAN_DB) [dict get $files $level]
        set ::env(SCAN_LIST) $chain_list
        set ::env(SCAN_NETLIST) ""
        set ::env(SCAN_LANE_LIST) [expr {[dict exists $chain_lists sll_lane] ? [dict get $chain_lists sll_lane] : ""}]
        set log $work/${level}_chains.log
        if {[catch {exec timeout 600 openroad -no_init -exit scripts/scan_chain_list.tcl > $log 2>@1}]} {
            set last [lindex [split [string trim [exec tail -n 1 $log]] \n] end]
            cannot_run $name $level "the chain trace failed ($last), log in $log"
            continue
        }
        puts "check_targets: $level chains traced by scripts/scan_chain_list.tcl, log in $log"
    }
    if {![file readable $chain_list]} {
        cannot_run $name $level "no chain list $chain_list"
        continue
    }
    dict set chain_lists $level $chain_list
    set channel [open $chain_list]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set lengths {}
    set unread {}
    foreach line $lines {
        if {[string match #* $line]} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 8 || ![string is integer -strict [lindex $fields 4]]} {
            lappend unread $line
            continue
        }
        lappend lengths [list [lindex $fields 4] [lindex $fields 0]]
    }
    if {[llength $unread] || ![llength $lengths]} {
        cannot_run $name $level "[llength $unread] unreadable lines and [llength $lengths] chains in $chain_list"
        continue
    }
    set lengths [lsort -integer -decreasing -index 0 $lengths]
    lassign [lindex $lengths 0] longest chain
    set over 0
    foreach entry $lengths {
        if {[lindex $entry 0] > 600} {
            incr over
        }
    }
    verdict $name $level "longest $longest flops (chain $chain) of [llength $lengths] chains, $over over" "600 flops" \
        [expr {$longest <= 600}]
}

# Read insertion delay and skew from the clock check
set name insertion_delay
set clock_dir $::env(TARGET_CLOCK_DIR)
set results [glob -nocomplain $clock_dir/*_*.txt]
set newest_database 0
dict for {level file} $files {
    if {[dict exists $blocks $level]} {
        set newest_database [expr {max($newest_database, [file mtime $file])}]
    }
}
set expected [expr {[llength $::env(TARGET_CLOCK_MODES)] * [llength $::env(TARGET_CLOCK_CORNERS)]}]
set figures {}
foreach result $results {
    set channel [open $result]
    set fields [split [string trim [read $channel]] \t]
    close $channel
    if {[llength $fields] == 7 && [file mtime $result] >= $newest_database} {
        lappend figures $fields
    }
}
if {[llength $figures] != $expected} {
    cannot_run $name flat "[llength $figures] current results of $expected in $clock_dir, run make check-clock with the same STAGE"
    cannot_run clock_skew flat "no complete result of the clock check"
} else {
    lassign [lindex [lsort -real -decreasing -index 3 $figures] 0] scope mode corner insertion - sinks
    verdict $name $scope "$insertion ps at $mode $corner over $sinks sinks, worst of $expected sessions" "595 ps" \
        [expr {$insertion <= 595.0}]
    lassign [lindex [lsort -real -decreasing -index 4 $figures] 0] scope mode corner - skew sinks
    verdict clock_skew $scope "$skew ps at $mode $corner, worst of $expected sessions" "100 ps" [expr {$skew <= 100.0}]
}

puts "check_targets: [expr {$passed + $failed}] sub-checks, $passed passed, $failed failed"
puts "check_targets: [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed > 0}]
