# Floorplan and scan check

set failures 0
set checks 0
proc verdict {name ok detail} {
    global failures checks
    incr checks
    if {$ok} {
        puts "\[check\] PASS $name: $detail"
    } else {
        puts "\[check\] FAIL $name: $detail"
        incr failures
    }
}
proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Read the design
# An .odb carries its own views. A DEF needs the platform's LEFs, and the lane's abstract at the top.
if {![info exists ::env(FLOORPLAN_DB)] || ![file readable $::env(FLOORPLAN_DB)]} {
    puts "\[check\] FAIL input: set FLOORPLAN_DB to a readable .odb or .def"
    exit 1
}
set design_file $::env(FLOORPLAN_DB)
if {[file extension $design_file] eq ".def"} {
    source flow/platform.tcl
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $sram_lef
    if {[info exists ::env(LANE_LEF)]} {
        read_lef $::env(LANE_LEF)
    }
    read_def $design_file
} else {
    read_db $design_file
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set design [$block getName]
if {$design ni {sll_lane sll_top}} {
    puts "\[check\] FAIL input: $design is neither sll_lane nor sll_top"
    exit 1
}
puts "\[check\] $design from $design_file"
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set sram_name fakeram_256x64

# Utilization
# Standard cells without fill or decap, plus macros, over the core. Taps count as cells. The tolerance is
# two points either side of 53%, which covers repair between global and detailed placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$design eq "sll_lane"} {
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    verdict utilization [expr {abs($utilization - 53.0) <= 2.0}] \
        [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target 53 +/- 2" \
        $utilization $cell_area $macro_area $core_area]

    # Aspect
    set aspect [expr {$die_width / $die_height}]
    verdict aspect [expr {abs($aspect - 1.4) <= 0.01}] \
        [format "%.3f (%.3f x %.3f um), target 1.4 +/- 0.01" $aspect $die_width $die_height]
}

# Macro legality
# Inside the core, placed and fixed, clear of each other, with every M4 pin on an M4 track (offset 12 nm,
# pitch 48 nm). SRAMs in the lane also sit on the site and row grid.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set row_height 0.27
set site_width 0.054
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name lies outside the core"
    }
    if {$design eq "sll_lane"} {
        set dx [expr {[um [$box xMin]] - [um [$core xMin]]}]
        set dy [expr {[um [$box yMin]] - [um [$core yMin]]}]
        if {abs($dx / $site_width - round($dx / $site_width)) > 1e-6 || abs($dy / $row_height - round($dy / $row_height)) > 1e-6} {
            lappend illegal [format "%s is off the site grid at %.3f %.3f" $name [um [$box xMin]] [um [$box yMin]]]
        }
    }
    set off_track 0
    foreach iterm [$inst getITerms] {
        set pbox [$iterm getBBox]
        if {[$iterm getSigType] ne "SIGNAL" || [$pbox dy] > 100} {
            continue
        }
        set centre [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
        if {($centre - 12) % 48 != 0} {
            incr off_track
        }
    }
    if {$off_track > 0} {
        lappend illegal "$name has $off_track pins off the M4 tracks"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getId] < [$inst getId]} {
            continue
        }
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }
}
verdict macro_legality [expr {[llength $illegal] == 0}] \
    [expr {[llength $illegal] ? [join $illegal "; "] : "[llength $macros] macros inside the core, fixed, on grid, no overlap"}]

# Keep-outs
# Each macro has a halo of at least 2 um, and no row or standard cell lies in it. Cells are held to the
# halos only once they are legalized, since global placement leaves them off the rows.
set row_origins [dict create]
foreach row [$block getRows] {
    dict set row_origins [lindex [$row getOrigin] 1] 1
}
set legalized 1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ![dict exists $row_origins [lindex [$inst getLocation] 1]]} {
        set legalized 0
        break
    }
}
if {!$legalized} {
    puts "\[check\]      cells are not legalized, so only rows are held to the halos"
}
set keepout_faults {}
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        lappend keepout_faults "[$inst getName] has no halo"
        continue
    }
    set widths [list [um [$halo xMin]] [um [$halo yMin]] [um [$halo xMax]] [um [$halo yMax]]]
    if {[tcl::mathfunc::min {*}$widths] < 2.0} {
        lappend keepout_faults "[$inst getName] halo $widths under 2 um"
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [$halo xMin]}]
    set y0 [expr {[$box yMin] - [$halo yMin]}]
    set x1 [expr {[$box xMax] + [$halo xMax]}]
    set y1 [expr {[$box yMax] + [$halo yMax]}]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $x1 && $x0 < [$rbox xMax] && [$rbox yMin] < $y1 && $y0 < [$rbox yMax]} {
            lappend keepout_faults "row [$row getName] enters the halo of [$inst getName]"
        }
    }
    foreach cell [$block getInsts] {
        if {!$legalized || [[$cell getMaster] isBlock] || ![$cell isPlaced]} {
            continue
        }
        set cbox [$cell getBBox]
        if {[$cbox xMin] < $x1 && $x0 < [$cbox xMax] && [$cbox yMin] < $y1 && $y0 < [$cbox yMax]} {
            lappend keepout_faults "[$cell getName] lies in the halo of [$inst getName]"
        }
    }
}
verdict keepouts [expr {[llength $keepout_faults] == 0}] \
    [expr {[llength $keepout_faults] ? [join [lrange $keepout_faults 0 9] "; "] : "[llength $macros] halos of 2 um or more, clear of rows and cells"}]

if {$design eq "sll_lane"} {

    # SRAM orientation and columns
    # Upright only (R0 or MY). Replay banks 0 and 1 in column A facing right, 2 and 3 in column B facing
    # left, receive banks in the column beside the spine logic facing right, bank 0 below bank 1, and each
    # column within 3 um of its position at 140 um scaled to the width.
    set wanted_columns {replay0 A MY right 0 replay1 A MY right 1 replay2 B R0 left 0 replay3 B R0 left 1 receive0 R MY right 0 receive1 R MY right 1}
    set column_x [dict create A 30.0 B 64.0 R 84.0]
    set column_faults {}
    set found [dict create]
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne $sram_name} {
            continue
        }
        if {[regexp {(?:^|[./])u_(replay[0-3]|receive[01])(?:[./]|$)} [$inst getName] -> bank]} {
            dict set found $bank $inst
        } else {
            lappend column_faults "[$inst getName] is no known bank"
        }
    }
    foreach {bank column orient side row} $wanted_columns {
        if {![dict exists $found $bank]} {
            lappend column_faults "$bank missing"
            continue
        }
        set inst [dict get $found $bank]
        set box [$inst getBBox]
        if {[$inst getOrient] ni {R0 MY}} {
            lappend column_faults "$bank is [$inst getOrient], not upright"
        } elseif {[$inst getOrient] ne $orient} {
            lappend column_faults "$bank is [$inst getOrient], wanted $orient"
        }
        set pin_x 0
        set pins 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} {
                continue
            }
            set pbox [$iterm getBBox]
            set pin_x [expr {$pin_x + ([$pbox xMin] + [$pbox xMax]) / 2.0}]
            incr pins
        }
        set pin_side [expr {$pin_x / max($pins, 1) > ([$box xMin] + [$box xMax]) / 2.0 ? "right" : "left"}]
        if {$pin_side ne $side} {
            lappend column_faults "$bank pins face $pin_side, wanted $side"
        }
        set wanted_x [expr {[dict get $column_x $column] * $die_width / 140.0}]
        if {abs([um [$box xMin]] - $wanted_x) > 3.0} {
            lappend column_faults [format "%s at x %.2f, wanted %.2f" $bank [um [$box xMin]] $wanted_x]
        }
        dict set column_box $column $row $box
        puts [format "\[check\]      %-8s column %s %-2s pins %-5s x %7.3f y %7.3f" $bank $column [$inst getOrient] \
            $pin_side [um [$box xMin]] [um [$box yMin]]]
    }
    if {[llength $column_faults] == 0} {
        foreach column {A B R} {
            set lower [dict get $column_box $column 0]
            set upper [dict get $column_box $column 1]
            if {[$lower xMin] != [$upper xMin] || [$lower yMax] > [$upper yMin]} {
                lappend column_faults "column $column banks are not stacked with bank 0 below"
            }
        }
        if {!([[dict get $column_box A 0] xMax] <= [[dict get $column_box B 0] xMin] &&
              [[dict get $column_box B 0] xMax] <= [[dict get $column_box R 0] xMin])} {
            lappend column_faults "columns are not in the order A, B, receive"
        }
    }
    verdict sram_columns [expr {[llength $column_faults] == 0}] \
        [expr {[llength $column_faults] ? [join $column_faults "; "] : "6 banks upright in their three columns"}]

    # Blockage behind column B
    set gap_blocked 0
    if {[dict exists $found replay2] && [dict exists $found receive0]} {
        set gap_left [[[dict get $found replay2] getBBox] xMax]
        set gap_right [[[dict get $found receive0] getBBox] xMin]
        foreach blockage [$block getBlockages] {
            set bbox [$blockage getBBox]
            if {[$bbox xMin] <= $gap_left && [$bbox xMax] >= $gap_right} {
                set gap_blocked 1
            }
        }
    }
    verdict back_gap_blockage $gap_blocked [expr {$gap_blocked ? "placement blockage between column B and the receive column" : "no blockage behind column B"}]
}

# Pin sides
# Lane: PHY pins on the outer edge (x = 0), the rest on the spine edge, the clock 25 um below the top edge.
# Top: phy0_ and phy1_ on the left edge, phy2_ and phy3_ on the right, the rest on the bottom edge,
# with tp0_ left and tp1_ right of the centre.
set pin_faults {}
set sides [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        lappend pin_faults "$name has no pin"
        continue
    }
    set box [[lindex $bpins 0] getBBox]
    if {[$box xMin] <= [$die xMin]} {
        set side left
    } elseif {[$box xMax] >= [$die xMax]} {
        set side right
    } elseif {[$box yMin] <= [$die yMin]} {
        set side bottom
    } elseif {[$box yMax] >= [$die yMax]} {
        set side top
    } else {
        set side inside
    }
    dict lappend sides $side $name
    if {$design eq "sll_lane"} {
        set wanted [expr {[string match phy_* $name] ? "left" : "right"}]
    } elseif {[regexp {^phy[01]_} $name]} {
        set wanted left
    } elseif {[regexp {^phy[23]_} $name]} {
        set wanted right
    } else {
        set wanted bottom
    }
    if {$side ne $wanted} {
        lappend pin_faults "$name on the $side edge, wanted $wanted"
    }
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {$design eq "sll_top" && [string match tp0_* $name] && $centre_x >= ([$die xMin] + [$die xMax]) / 2.0} {
        lappend pin_faults "$name right of the centre"
    }
    if {$design eq "sll_top" && [string match tp1_* $name] && $centre_x <= ([$die xMin] + [$die xMax]) / 2.0} {
        lappend pin_faults "$name left of the centre"
    }
    if {$design eq "sll_lane" && $name eq "clk"} {
        set clock_offset [expr {[um [$die yMax]] - [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
        if {abs($clock_offset - 25.0) > 0.1} {
            lappend pin_faults [format "clk %.3f um below the top edge, wanted 25" $clock_offset]
        }
    }
}
set side_summary {}
dict for {side names} $sides {
    lappend side_summary "[llength $names] $side"
}
verdict pin_sides [expr {[llength $pin_faults] == 0}] \
    [expr {[llength $pin_faults] ? [join [lrange $pin_faults 0 9] "; "] : "signal pins: [join $side_summary {, }]"}]

# Routing layers
# The flow's layer setting is held in the database. No signal pin may lie above it, and supply pins sit
# on M6 in the lane and M9 at the top.
set wanted_layer [expr {$design eq "sll_lane" ? "M6" : "M7"}]
set wanted_supply [expr {$design eq "sll_lane" ? "M6" : "M9"}]
set wanted_level [[$tech findLayer $wanted_layer] getRoutingLevel]
set layer_faults {}
set max_level [$block getMaxRoutingLayer]
if {[file extension $design_file] eq ".def"} {
    puts "\[check\]      a DEF holds no routing-layer setting, so only the pins are held to $wanted_layer"
} elseif {$max_level != $wanted_level} {
    lappend layer_faults "max routing layer is level $max_level, wanted $wanted_layer"
}
set supply_layers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] eq "SIGNAL"} {
                if {[$layer getRoutingLevel] > $wanted_level} {
                    lappend layer_faults "[$bterm getName] has a pin on [$layer getName]"
                }
            } else {
                dict set supply_layers [$layer getName] 1
            }
        }
    }
}
if {[dict keys $supply_layers] ne [list $wanted_supply]} {
    lappend layer_faults "supply pins on [dict keys $supply_layers], wanted $wanted_supply"
}
verdict routing_layers [expr {[llength $layer_faults] == 0}] \
    [expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 9] "; "] : "signals up to $wanted_layer, supply pins on $wanted_supply"}]

# Scan flops and chains
# Every flop is a scan flop. Chains are traced from each scan_in port through buffers and inverters to
# the scan flops' SI pins, then from QN onwards. A flop whose SI is driven by its own QN is not stitched yet.
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name]} {
        lappend plain [$inst getName]
    } elseif {[string match SDF* $name]} {
        lappend scan_flops $inst
    }
}
verdict scan_flops [expr {[llength $plain] == 0}] \
    [expr {[llength $plain] ? "[llength $plain] flops without scan, such as [lindex $plain 0]" : "[llength $scan_flops] scan flops, no plain flop"}]

proc si_source {inst} {
    # Trace SI back through buffers and inverters to the pin that drives it
    set net [[$inst findITerm SI] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 50} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set source [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
            return $driver
        }
        set net "NULL"
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}
set looped 0
foreach inst $scan_flops {
    if {[si_source $inst] eq [$inst findITerm QN]} {
        incr looped
    }
}
if {[llength $scan_flops] > 0 && $looped == [llength $scan_flops]} {
    puts "\[check\]      chains not stitched yet: every SI is driven by its own QN, so chain length is not judged"
} else {
    proc next_flop {net} {
        # Follow a net through buffers and inverters to the first SI pin
        set pending [list $net]
        set seen {}
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {[lsearch -exact $seen $net] >= 0} {
                continue
            }
            lappend seen $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    return $inst
                }
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    set output [[$inst getFirstOutput] getNet]
                    if {$output ne "NULL"} {
                        lappend pending $output
                    }
                }
            }
        }
        return ""
    }
    set chain_faults {}
    set chained 0
    set longest 0
    foreach bterm [$block getBTerms] {
        if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        set length 0
        set flop [next_flop [$bterm getNet]]
        while {$flop ne "" && $length <= [llength $scan_flops]} {
            incr length
            set flop [next_flop [[$flop findITerm QN] getNet]]
        }
        set longest [expr {max($longest, $length)}]
        incr chained $length
        if {$length > 600} {
            lappend chain_faults "[$bterm getName] holds $length flops"
        }
    }
    if {$chained < [llength $scan_flops]} {
        lappend chain_faults "[expr {[llength $scan_flops] - $chained}] scan flops on no chain"
    }
    verdict scan_chains [expr {[llength $chain_faults] == 0}] \
        [expr {[llength $chain_faults] ? [join $chain_faults "; "] : "$chained flops, longest chain $longest, limit 600"}]
}

puts "\[check\] $checks checks, $failures failed"
exit [expr {$failures > 0}]
