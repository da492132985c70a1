# Lane power grid

# Connect supplies by pin name
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# M5 and M6 straps sit on the platform's widths and pitches. The M6 straps become the supply pins,
# which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# M5 straps at half the core pitch cross the horizontal M4 supply bars of each bank.
define_pdn_grid -name sram -macro -cells $sram_name -orient {R0 MY} -halo {2 2 2 2} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Check the grid
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# Check every supply pin
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$unconnected < 10} {
                puts "\[pdn\] error: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    puts "\[pdn\] error: $unconnected supply pins unconnected"
    exit 1
}
puts "\[pdn\] grid checked, every supply pin connected"
