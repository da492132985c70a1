# Lane floorplan

source flow/platform.tcl
set_thread_count $::env(THREADS)
set out_dir $::env(LEVEL_DIR)

# Read the views and the netlist
# The floorplan needs no timing, so Liberty is left out and its absence is not reported.
suppress_message ORD 2011
suppress_message PPL 70
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
read_verilog $::env(NETLIST)
link_design sll_lane
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
puts "\[floorplan\] sll_lane from $::env(NETLIST): [llength [$block getInsts]] instances"

source flow/scan_swap.tcl

# Sum cell and macro area after the swap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "\[floorplan\] cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Derive the outline
# The growth factor covers taps, port buffers and repair up to detailed placement, so that the placed
# lane rather than the netlist meets the 53% target. On the first netlists it came to 2 to 4% of the
# cell area.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set utilization 0.53
set aspect 1.4
set growth 1.03
set margin 1.08
if {[info exists ::env(LANE_OUTLINE)] && [string trim $::env(LANE_OUTLINE)] ne ""} {
    lassign $::env(LANE_OUTLINE) width height
    puts "\[floorplan\] outline fixed at $width x $height um"
} else {
    set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
    # Solve (aspect * height - 2 * margin) * (height - 2 * margin) = core area for the height
    set b [expr {-2.0 * $margin * ($aspect + 1)}]
    set c [expr {4.0 * $margin * $margin - $core_area}]
    set height [expr {(-$b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
    set height [expr {round($height / $row_height) * $row_height}]
    set width [expr {round($aspect * $height / $site_width) * $site_width}]
    puts [format "\[floorplan\] outline derived for %.0f%% at growth %.2f: core %.1f um2" \
        [expr {$utilization * 100}] $growth $core_area]
}
set width [format %.3f $width]
set height [format %.3f $height]
set core_right [format %.3f [expr {$width - $margin}]]
set core_top [format %.3f [expr {$height - $margin}]]
set core_area [expr {($core_right - $margin) * ($core_top - $margin)}]
puts [format "\[floorplan\] outline %s x %s um, aspect %.3f, core %.1f um2, netlist utilization %.1f%%" \
    $width $height [expr {$width / $height}] $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Check that the macro columns fit
# A column is two banks on a 43.2 um pitch (a multiple of the row and M4 pitches), with a halo and at
# least four rows above and below it.
set bank_pitch 43.2
set bank_height 42.0
set halo 2.0
set column_height [expr {$bank_pitch + $bank_height}]
set height_needed [expr {$column_height + 2 * ($margin + $halo + 4 * $row_height)}]
if {$height < $height_needed} {
    puts "\[floorplan\] error: height $height um is under the $height_needed um that the SRAM columns need"
    exit 1
}

# Initialize the core
# A margin of four rows keeps the outer rails and their vias inside the partition.
initialize_floorplan -die_area "0 0 $width $height" -core_area "$margin $margin $core_right $core_top" -site $site_name
source $tracks_tcl
$block setMinRoutingLayer [[$tech findLayer M2] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer M6] getRoutingLevel]

# Find the SRAM banks
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_name} {
        continue
    }
    set name [$inst getName]
    if {[regexp {(?:^|[./])u_(replay[0-3]|receive[01])(?:[./]|$)} $name -> bank]} {
        if {[dict exists $banks $bank]} {
            puts "\[floorplan\] error: two macros for $bank"
            exit 1
        }
        dict set banks $bank $inst
    } else {
        puts "\[floorplan\] error: macro $name is neither a replay nor a receive bank"
        exit 1
    }
}
if {[dict size $banks] != 6} {
    puts "\[floorplan\] error: found [dict size $banks] SRAM banks, expected 6"
    exit 1
}

# Place the three columns
# Column x positions are given for a 140 um wide lane and scaled to the derived width. The banks
# stand upright (R0 or MY), because a turned macro leaves its M4 pins no legal access. MY faces the
# pins right, R0 faces them left.
set column_x [dict create A 30.0 B 64.0 R 84.0]
set column_plan {
    replay0  A MY 0
    replay1  A MY 1
    replay2  B R0 0
    replay3  B R0 1
    receive0 R MY 0
    receive1 R MY 1
}
set grid_y [expr {$bank_pitch / 20}]
set halo_dbu [expr {round($halo * $dbu)}]
set column_bottom [expr {round(($height - $column_height) / 2 / $grid_y) * $grid_y}]
foreach {bank column orient row} $column_plan {
    set inst [dict get $banks $bank]
    set x [expr {floor([dict get $column_x $column] * $width / 140.0 / $site_width) * $site_width}]
    set y [expr {$column_bottom + $row * $bank_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus LOCKED
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    set box [$inst getBBox]
    puts [format "\[floorplan\] %-8s %-3s %7.3f %7.3f to %7.3f %7.3f  [$inst getName]" $bank $orient \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Block each column and its halo for placement
# The global placer ignores instance halos, so a hard blockage keeps its cells out of them too.
foreach {lower upper} {replay0 replay1 replay2 replay3 receive0 receive1} {
    set lower_box [[dict get $banks $lower] getBBox]
    set upper_box [[dict get $banks $upper] getBBox]
    odb::dbBlockage_create $block [expr {[$lower_box xMin] - $halo_dbu}] [expr {[$lower_box yMin] - $halo_dbu}] \
        [expr {[$upper_box xMax] + $halo_dbu}] [expr {[$upper_box yMax] + $halo_dbu}]
}

# Block the gap behind replay column B
# The backs of column B and the receive column face each other across a gap too narrow for useful
# rows, so it is kept for routing.
set back_left [[[dict get $banks replay2] getBBox] xMax]
set back_right [[[dict get $banks receive0] getBBox] xMin]
if {$back_right > $back_left} {
    set bottom [expr {[[[dict get $banks replay2] getBBox] yMin] - $halo_dbu}]
    set top [expr {[[[dict get $banks replay3] getBBox] yMax] + $halo_dbu}]
    odb::dbBlockage_create $block $back_left $bottom $back_right $top
    puts [format "\[floorplan\] blockage behind column B, %.3f um wide" [expr {double($back_right - $back_left) / $dbu}]]
}

# Group the ports by edge
# Buses run from the high bit at the top of each group. Any port left out of the groups stops the run.
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
                lappend group [$bterm getName]
            }
        }
        lappend names {*}[lreverse [lsort -dictionary $group]]
    }
    return $names
}
set phy_side [ports_matching {phy_link_up phy_rx_valid phy_rx_prim phy_rx_dword* phy_tx_ready phy_tx_prim phy_tx_dword*}]
set spine_upper [lreverse [ports_matching {sts_* cfg_* tick rst_n}]]
set spine_lower [ports_matching {bist_* txf_* rxf_* scan_*}]
set placed [concat $phy_side $spine_upper $spine_lower clk]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [lsearch -exact $placed [$bterm getName]] < 0} {
        puts "\[floorplan\] error: port [$bterm getName] has no edge"
        exit 1
    }
}

# Place the pins on M4 tracks
# The clock sits on the spine edge 25 um below the top edge, which faces the neighbouring lane, with a
# clear gap of three pin pitches on each side. Pin pitch is ten M4 tracks where the edge allows.
set track 0.048
set track_offset 0.012
proc place_pin_column {names x y_start step} {
    set y $y_start
    foreach name $names {
        place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.096 0.024} -force_to_die_boundary
        set y [expr {$y + $step}]
    }
}
proc on_track {y} {
    return [expr {round(($y - $::track_offset) / $::track) * $::track + $::track_offset}]
}
set pitch [expr {10 * $track}]
set clock_y [on_track [expr {$height - 25.0}]]
place_pin -pin_name clk -layer M4 -location [list $width $clock_y] -pin_size {0.096 0.024} -force_to_die_boundary
place_pin_column $spine_upper $width [expr {$clock_y + 3 * $pitch}] $pitch
place_pin_column $spine_lower $width [expr {$clock_y - 3 * $pitch}] -$pitch
set phy_top [on_track [expr {($height + ([llength $phy_side] - 1) * $pitch) / 2}]]
place_pin_column $phy_side 0 $phy_top -$pitch
set spine_top [expr {$clock_y + (2 + [llength $spine_upper]) * $pitch}]
set spine_bottom [expr {$clock_y - (2 + [llength $spine_lower]) * $pitch}]
if {$spine_top > $height - 1.0 || $spine_bottom < 1.0} {
    puts "\[floorplan\] error: spine edge pins run from $spine_bottom to $spine_top um, outside the edge"
    exit 1
}
puts [format "\[floorplan\] pins: %d on the PHY edge, %d on the spine edge from %.2f to %.2f um, clk at %.3f um" \
    [llength $phy_side] [expr {[llength $spine_upper] + [llength $spine_lower] + 1}] \
    $spine_bottom $spine_top $clock_y]

# Insert taps and end caps
# Rows are cut at the macro halo. Every row segment gets an end cap at each end, so the short rows
# beside the columns are tapped as well.
tapcell -distance 25 -tapcell_master $tapcell_master -endcap_master $tapcell_master \
    -halo_width_x $halo -halo_width_y $halo
set rows [llength [$block getRows]]
puts "\[floorplan\] $rows rows after cutting at the macros"

source flow/pdn.tcl

write_db $out_dir/2_floorplan.odb
puts "\[floorplan\] wrote $out_dir/2_floorplan.odb"
