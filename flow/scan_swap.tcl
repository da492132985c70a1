# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
    puts "\[scan\] error: no scan_en port in [$block getName]"
    exit 1
}
set scan_enable [$scan_en_port getNet]

# Collect the flops with a scan twin
# DFFHQN maps to SDFH and DFFLQN to SDFL of the same drive and Vt. Both keep D, CLK and QN.
set plain_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt]} {
        lappend plain_flops [list $inst SDF${edge}x${drive}_ASAP7_75t_$vt]
    }
}

# Replace each flop by its scan twin under the same name
# swapMaster refuses masters with more pins (ODB-0045), so the instance is rebuilt and its nets joined again.
# SI is looped back to the flop's own QN until the chains are stitched after placement, which costs no cell
# and keeps the placer's nets local.
set swapped [dict create]
foreach entry $plain_flops {
    lassign $entry inst scan_master_name
    set scan_master [$db findMaster $scan_master_name]
    if {$scan_master eq "NULL"} {
        puts "\[scan\] error: $scan_master_name is not in the libraries"
        exit 1
    }
    set name [$inst getName]
    set old_master_name [[$inst getMaster] getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    set output_net [dict get $nets QN]
    if {$output_net eq "NULL"} {
        set output_net [odb::dbNet_create $block ${name}_scan_loop]
        [$scan_inst findITerm QN] connect $output_net
    }
    [$scan_inst findITerm SI] connect $output_net
    [$scan_inst findITerm SE] connect $scan_enable
    dict incr swapped "$old_master_name -> $scan_master_name"
}

# Move clock gate test enables to scan_en
# Synthesis ties SE low; a tie cell left without loads is removed with its net.
set gates_moved 0
set ties_removed 0
foreach inst [$block getInsts] {
    if {![string match ICGx* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set old_net [$test_enable getNet]
    if {$old_net eq $scan_enable} {
        continue
    }
    if {$old_net ne "NULL"} {
        $test_enable disconnect
        set others [$old_net getITerms]
        if {[llength $others] == 1 && [llength [$old_net getBTerms]] == 0} {
            set driver [[lindex $others 0] getInst]
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $old_net
                incr ties_removed
            }
        }
    }
    $test_enable connect $scan_enable
    incr gates_moved
}

# Report the swap
set total 0
dict for {kind count} $swapped {
    puts "\[scan\] $count x $kind"
    incr total $count
}
puts "\[scan\] swapped $total flops, moved $gates_moved clock gate test enables to scan_en, removed $ties_removed tie cells"

# Refuse flops that cannot join a chain
set unscanned 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        if {$unscanned < 10} {
            puts "\[scan\] error: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
        }
        incr unscanned
    }
}
if {$unscanned > 0} {
    puts "\[scan\] error: $unscanned flops left without scan"
    exit 1
}
