# Top floorplan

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
read_lef $::env(LANE_DIR)/abstract/sll_lane.lef
read_verilog $::env(NETLIST)
link_design sll_top
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
puts "\[top\] sll_top from $::env(NETLIST): [llength [$block getInsts]] instances"

source flow/scan_swap.tcl

# Find the lanes
set lanes [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sll_lane" && [regexp {^u_lane([0-3])$} [$inst getName] -> index]} {
        dict set lanes $index $inst
    }
}
if {[dict size $lanes] != 4} {
    puts "\[top\] error: found [dict size $lanes] lanes, expected u_lane0 to u_lane3"
    exit 1
}
set lane_master [[dict get $lanes 0] getMaster]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]

# Sum the spine's own cells
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
}

# Group the bottom-edge ports
# From left to right: tp0_, reg_, clk and rst_n at the centre, scan_, tp1_.
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
                lappend group [$bterm getName]
            }
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}
set bottom_pins [ports_matching {tp0_* reg_* clk rst_n scan_* tp1_*}]
set side_pins [ports_matching {phy*}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] eq "SIGNAL" && [lsearch -exact $bottom_pins $name] < 0 && [lsearch -exact $side_pins $name] < 0} {
        puts "\[top\] error: port $name has no edge"
        exit 1
    }
}

# Derive the spine width
# Bottom-edge pins alternate between M5 and M7, so each layer holds every second pin. At twice the M7
# pitch (0.128 um) that needs 0.064 um of edge per pin, plus 2 um at each end. The spine cells, with 8%
# for taps, port buffers and repair, fill 50% of the spine rows, which leave a 2 um halo at each lane.
# The wider of the two wins.
set margin 1.08
set strip 10.0
set channel 5.0
set pin_step 0.064
set pin_width [expr {[llength $bottom_pins] * $pin_step + 4.0}]
set die_height_estimate [expr {2 * $lane_height + $channel + 2 * $margin}]
set logic_width [expr {$cell_area * 1.08 / 0.50 / $die_height_estimate + 2 * 2.0}]
set spine_width [expr {ceil(max($pin_width, $logic_width) / 0.432) * 0.432}]
puts [format "\[top\] %d bottom-edge pins need %.1f um, %.0f um2 of spine cells need %.1f um: spine %.3f um" \
    [llength $bottom_pins] $pin_width $cell_area $logic_width $spine_width]

# Keep the spine width of RTL freeze
if {[info exists ::env(TOP_SPINE_WIDTH)] && [string trim $::env(TOP_SPINE_WIDTH)] ne ""} {
    set spine_width $::env(TOP_SPINE_WIDTH)
    if {$spine_width < $pin_width} {
        puts "\[top\] error: a spine of $spine_width um cannot hold the bottom-edge pins"
        exit 1
    }
    puts [format "\[top\] spine fixed at %.3f um, its cells fill %.0f%% of the spine rows" $spine_width \
        [expr {100.0 * $cell_area * 1.08 / (($spine_width - 2 * 2.0) * $die_height_estimate)}]]
}

# Place the lanes
# Lane 0 lower left in R0, lane 1 above it in MX, lane 2 lower right in MY, lane 3 upper right in R180.
# Each origin keeps the lane's M4 pins on the top's M4 tracks (offset 0.012, pitch 0.048): an upright
# lane sits on a multiple of 0.048, a mirrored one so that its origin plus height is 0.024 off one.
proc snap_up {value step {offset 0.0}} {
    return [expr {ceil(($value - $offset) / $step - 1e-9) * $step + $offset}]
}
set lower_y [snap_up $margin 0.048]
set mirror_offset [expr {0.024 - $lane_height - floor((0.024 - $lane_height) / 0.048) * 0.048}]
set upper_y [snap_up [expr {$lower_y + $lane_height + $channel}] 0.048 $mirror_offset]
set left_x [snap_up $strip 0.054]
set right_x [snap_up [expr {$left_x + $lane_width + $spine_width}] 0.054]
set die_width [format %.3f [snap_up [expr {$right_x + $lane_width + $strip}] 0.054]]
set die_height [format %.3f [snap_up [expr {$upper_y + $lane_height + $margin}] 0.27]]
set core_right [format %.3f [expr {$die_width - $margin}]]
set core_top [format %.3f [expr {$margin + floor(($die_height - 2 * $margin) / 0.27) * 0.27}]]
puts [format "\[top\] die %s x %s um, lanes %.3f x %.3f um, channel %.3f um" $die_width $die_height \
    $lane_width $lane_height [expr {$upper_y - $lower_y - $lane_height}]]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "$margin $margin $core_right $core_top" -site $site_name
source $tracks_tcl
$block setMinRoutingLayer [[$tech findLayer M2] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer M7] getRoutingLevel]

set lane_plan [list 0 $left_x $lower_y R0 1 $left_x $upper_y MX 2 $right_x $lower_y MY 3 $right_x $upper_y R180]
# Each lane keeps a halo of 2 um at its sides. Above and below, the halo covers half the channel, so that no
# row is left in it.
set halo 2.0
set halo_y [expr {max($halo, ceil(($upper_y - $lower_y - $lane_height) / 2 / 0.27) * 0.27)}]
set halo_dbu [expr {round($halo * $dbu)}]
set halo_y_dbu [expr {round($halo_y * $dbu)}]
foreach {index x y orient} $lane_plan {
    set inst [dict get $lanes $index]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus LOCKED
    odb::dbBox_create $inst $halo_dbu $halo_y_dbu $halo_dbu $halo_y_dbu
    puts [format "\[top\] u_lane%d %-4s at %.3f %.3f" $index $orient $x $y]
}

# Block each stack of two lanes with its halos and channel
# The channel between stacked lanes carries routing only, and the global placer ignores instance halos.
foreach x [list $left_x $right_x] {
    set x0 [expr {round($x * $dbu) - $halo_dbu}]
    set x1 [expr {round(($x + $lane_width) * $dbu) + $halo_dbu}]
    set y0 [expr {round($lower_y * $dbu) - $halo_y_dbu}]
    set y1 [expr {round(($upper_y + $lane_height) * $dbu) + $halo_y_dbu}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# Place the PHY pins level with the lane pins they feed
# Each phyN_ port goes on the die edge at the height of lane N's matching phy_ pin, on M4.
set pin_faults 0
foreach name $side_pins {
    if {![regexp {^phy([0-3])_(.*)$} $name -> index suffix]} {
        puts "\[top\] error: $name is not a phyN_ port"
        exit 1
    }
    set lane_pin [[dict get $lanes $index] findITerm phy_$suffix]
    if {$lane_pin eq "NULL"} {
        puts "\[top\] error: u_lane$index has no pin phy_$suffix for $name"
        exit 1
    }
    set box [$lane_pin getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x [expr {$index < 2 ? 0 : $die_width}]
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.096 0.024} -force_to_die_boundary
}

# Place the bottom-edge pins
# Pins alternate M5 and M7 from the left end of the spine, each on its own layer's track.
set spine_left [expr {$left_x + $lane_width}]
set first_x [expr {$spine_left + ($spine_width - [llength $bottom_pins] * $pin_step) / 2.0}]
set position 0
foreach name $bottom_pins {
    set x [expr {$first_x + $position * $pin_step}]
    if {$position % 2 == 0} {
        set layer M5
        set x [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
        set size {0.024 0.096}
    } else {
        set layer M7
        set x [expr {round(($x - 0.016) / 0.064) * 0.064 + 0.016}]
        set size {0.032 0.096}
    }
    place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size $size -force_to_die_boundary
    incr position
}
puts [format "\[top\] pins: %d on the side edges, %d on the bottom edge from %.2f to %.2f um" \
    [llength $side_pins] [llength $bottom_pins] $first_x [expr {$first_x + [llength $bottom_pins] * $pin_step}]]

# Insert taps and end caps
tapcell -distance 25 -tapcell_master $tapcell_master -endcap_master $tapcell_master \
    -halo_width_x $halo -halo_width_y $halo_y
puts "\[top\] [llength [$block getRows]] rows after cutting at the lanes"

# Connect supplies by pin name
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Give M8 and M9 a resistance
# The platform leaves them without one, which stops the grid analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Align the mesh with the lane centres
# The drop into a lane builds along its M6 supply pins, from their middle to the nearest M7 strap, and
# in run T4 that gave 2.53%. The M7 and M9 pitches are set to divide the distance between the left and
# right lane centres, so that a VSS and VDD pair of each straddles every lane's centre line, and M8,
# which carries no signals, runs at the lanes' 5.4 um strap pitch.
set lane_centres {}
foreach index {0 2} {
    set box [[dict get $lanes $index] getBBox]
    lappend lane_centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
lassign $lane_centres left_centre right_centre
set centre_distance [expr {$right_centre - $left_centre}]
proc pair_offset {centre pitch width spacing} {
    set first [expr {$centre - ($width + $spacing) / 2.0 - $::margin}]
    return [format %.3f [expr {$first - floor($first / $pitch) * $pitch}]]
}
set m7_pitch [format %.3f [expr {$centre_distance / 16}]]
set m9_pitch [format %.3f [expr {$centre_distance / 8}]]
set m7_offset [pair_offset $left_centre $m7_pitch 0.544 0.384]
set m9_offset [pair_offset $left_centre $m9_pitch 1.6 1.6]
puts [format "\[top\] lane centres at %.3f and %.3f um, M7 pitch %s, M9 pitch %s" $left_centre $right_centre \
    $m7_pitch $m9_pitch]

# Rails, straps and the mesh
# The spine and strip rows get M1 and M2 rails with M5 and M6 straps as in the lane. M7 straps cross
# the lanes' M6 supply pins and the M8 and M9 mesh feeds both. The cut pitches keep the V6 and V8
# arrays apart by the deck's spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.384 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 1.5 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Lane grid
# The lanes' M6 pins join the M7 straps that cross them.
define_pdn_grid -name lanes -macro -cells sll_lane -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

pdngen

# Check the grid
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    puts "\[top\] error: $unconnected supply pins unconnected"
    exit 1
}
puts "\[top\] grid checked, every supply pin connected"

write_db $out_dir/2_floorplan.odb
puts "\[top\] wrote $out_dir/2_floorplan.odb"
