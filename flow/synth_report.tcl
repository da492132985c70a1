# Synthesis counts and timing at SS

source flow/platform.tcl
suppress_msg 1212

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set report_dir $out_dir/reports

# Load the netlist at SS
foreach lib $lib_files(SS) {
    read_liberty $lib
}
read_liberty $sram_lib
foreach lib $::env(SYNTH_EXTRA_LIBS) {
    read_liberty $lib
}
read_verilog $out_dir/1_synth.v
link_design $top
set ::env(SIGNOFF_MODE) func
source $::env(SYNTH_SDC)
puts "synth_report: $top linked and constrained in func mode"

# Count cells by kind and threshold voltage
set kinds {flop 0 clock_gate 0 buffer 0 inverter 0 tie 0 logic 0 macro 0}
set flavors {L 0 SL 0 R 0}
set total 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    set name [get_property $cell ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(L|SL|R)$} $name -> base flavor]} {
        dict incr kinds macro
        continue
    }
    incr total
    dict incr flavors $flavor
    switch -glob $base {
        DFF* - SDF* - ASYNC_DFF* { dict incr kinds flop }
        ICG* { dict incr kinds clock_gate }
        BUF* - HB* { dict incr kinds buffer }
        INV* - CKINV* { dict incr kinds inverter }
        TIE* { dict incr kinds tie }
        default { dict incr kinds logic }
    }
}

# Write the count table
set channel [open $report_dir/synth_stat.txt w]
puts $channel "Synthesis cell count of $top (flat, standard cells)"
puts $channel ""
puts $channel [format "%-12s %8s" kind cells]
foreach kind {logic buffer inverter flop clock_gate tie} {
    puts $channel [format "%-12s %8d" $kind [dict get $kinds $kind]]
}
puts $channel [format "%-12s %8d" total $total]
puts $channel [format "%-12s %8d" macros [dict get $kinds macro]]
puts $channel ""
puts $channel [format "%-12s %8s %7s" flavor cells share]
foreach flavor {L SL R} {
    set count [dict get $flavors $flavor]
    puts $channel [format "%-12s %8d %6.1f%%" ${flavor}VT $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
close $channel
set channel [open $report_dir/synth_stat.txt r]
puts [read $channel]
close $channel

# Report timing before placement
set timing_report $report_dir/synth_timing.txt
report_checks -path_delay max -group_path_count 100 -format end > $timing_report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout net} -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -violators >> $timing_report
set slvt_share [expr {$total ? 100.0 * [dict get $flavors SL] / $total : 0}]
puts [format "synth_report: WNS %.1f ps, TNS %.1f ps, SLVT %.1f%% of %d cells" [worst_slack -max] [total_negative_slack -max] $slvt_share $total]
if {$slvt_share > 28.0} {
    puts "synth_report: SLVT share is over the 28% limit"
}

# Group the paths within 100 ps of failing by register bus
# Bit indices and the mapped flop suffix are dropped, so that each line names an RTL register pair.
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 100] {
    set names {}
    foreach end {startpoint endpoint} {
        set name [get_full_name [get_property $path $end]]
        regsub -all {\[[0-9]+\]} $name {[*]} name
        regsub {\$_[A-Z0-9_]+_/[A-Z]+$} $name {} name
        lappend names $name
    }
    set key [join $names " -> "]
    set slack [get_property $path slack]
    if {[dict exists $groups $key]} {
        lassign [dict get $groups $key] worst count
        dict set groups $key [list [expr {min($worst, $slack)}] [incr count]]
    } else {
        dict set groups $key [list $slack 1]
    }
}
set rows {}
dict for {key value} $groups {
    lappend rows [list {*}$value $key]
}
set channel [open $timing_report a]
puts $channel "\nPaths within 100 ps of failing, by register bus (worst slack, endpoints, startpoint -> endpoint)"
foreach row [lsort -real -index 0 $rows] {
    puts $channel [format "%8.1f %6d  %s" {*}$row]
}
close $channel
foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
    puts [format "synth_report: %8.1f %6d  %s" {*}$row]
}
