# Static drop of a top floorplan

# Take sign-off's sheet and cut resistances, the lanes at their T4 power, and the M9 pins as the
# only sources. The spine's cells are left without power, because on a floorplan they are not
# placed. Run with DB (a 2_floorplan.odb of sll_top), NET (VDD or VSS) and OUT (a file stem).
set ohms [list V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 \
    V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401]
set lane_watts 0.0357

read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
dict for {layer resistance} $ohms {
    [$tech findLayer $layer] setResistance $resistance
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set lanes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sll_lane"} {
        psm::set_inst_power $inst [sta::cmd_scene] $lane_watts
        incr lanes
    }
}
if {$lanes != 4} {
    puts "grid_study: error: $lanes lanes in $::env(DB)"
    exit 1
}

# Turn the pins into wires and feed the net at its M9 pin shapes
set net [$block findNet $::env(NET)]
set sources {}
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M9"} {
                lappend sources [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
if {[llength $sources] == 0} {
    puts "grid_study: error: no M9 pin on $::env(NET)"
    exit 1
}
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
foreach source $sources {
    odb::dbBox_create $pin [$tech findLayer M9] {*}$source
}
$pin setPlacementStatus FIRM
puts "grid_study: $::env(NET) fed at [llength $sources] M9 straps, 4 lanes at $lane_watts W"
analyze_power_grid -net $::env(NET) -voltage_file $::env(OUT).voltage.csv -enable_em -em_outfile $::env(OUT).current.csv
