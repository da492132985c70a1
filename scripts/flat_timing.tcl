# Flat timing across the lane boundary

set check_name flat_timing
source scripts/check_session.tcl

if {$scope ne "flat"} {
    cannot_run "flat timing needs CHECK_SCOPE=flat"
}
set report $::env(CHECK_WORK)/paths_${mode}_$corner.rpt
file delete $report

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# Collect the crossing points
# Lane clock pins are left out, so that only data crosses. A spine register is any register outside the
# lanes.
set lane_inputs {}
set lane_outputs {}
foreach lane $lanes {
    foreach pin [get_pins -quiet $lane/*] {
        if {[get_full_name $pin] eq "$lane/clk"} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend lane_inputs $pin
        } else {
            lappend lane_outputs $pin
        }
    }
}
set spine_registers {}
foreach cell [all_registers -cells] {
    if {[lindex [split [get_full_name $cell] /] 0] ni $lanes} {
        lappend spine_registers $cell
    }
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend data_inputs $port
    }
}
if {![llength $lane_inputs] || ![llength $lane_outputs] || ![llength $spine_registers]} {
    cannot_run "found [llength $lane_inputs] lane inputs, [llength $lane_outputs] lane outputs and [llength $spine_registers] spine registers"
}
puts "$check_name: $label [llength $lane_inputs] lane input and [llength $lane_outputs] lane output pins, [llength $spine_registers] spine registers"
set crossings [list \
    "spine to lane" [list -from $spine_registers -through $lane_inputs] \
    "lane to spine" [list -through $lane_outputs -to $spine_registers] \
    "port to lane" [list -from $data_inputs -through $lane_inputs] \
    "lane to port" [list -through $lane_outputs -to [all_outputs]]]

# Count endpoints without a timing check
set failures 0
set unconstrained_file $::env(CHECK_WORK)/unconstrained_${mode}_$corner.txt
check_setup -verbose -unconstrained_endpoints > $unconstrained_file
set channel [open $unconstrained_file]
set unconstrained_lines [split [string trim [read $channel]] \n]
close $channel
set unconstrained 0
set unconstrained_names {}
foreach line $unconstrained_lines {
    if {[regexp {^Warning: There (?:is|are) ([0-9]+) unconstrained endpoints?\.$} $line -> count]} {
        set unconstrained $count
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        lappend unconstrained_names $name
    } elseif {$line ne ""} {
        cannot_run "unreadable line in $unconstrained_file: $line"
    }
}
if {$unconstrained != [llength $unconstrained_names]} {
    cannot_run "$unconstrained_file counts $unconstrained unconstrained endpoints but lists [llength $unconstrained_names]"
}
set verdict [expr {$unconstrained ? "FAIL" : "PASS"}]
if {$unconstrained} {
    incr failures
}
puts "$check_name: $label $unconstrained unconstrained endpoints[expr {$unconstrained ? " ([partition_counts $unconstrained_names]), among them [join [lrange $unconstrained_names 0 2] {, }]" : ""}] $verdict"

# Judge setup and hold over the whole design
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set violators [sta::endpoint_violation_count $side]
    set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
    if {$worst < 0} {
        incr failures
    }
    puts "$check_name: $label $check worst slack [ps $worst] ps, TNS [ps $total] ps, $violators endpoints violated $verdict"

    # Report the worst paths across the lane boundary
    foreach {crossing selection} $crossings {
        set ends [find_timing_paths {*}$selection -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            cannot_run "no $check path for $crossing"
        }
        puts "$check_name: $label $check $crossing worst [ps [[lindex $ends 0] slack]] ps"
        foreach end $ends {
            set start [[[$end path] start_path] pin]
            puts [format "    %8s ps  %s -> %s" [ps [$end slack]] [get_full_name $start] [get_full_name [$end pin]]]
        }
        report_checks {*}$selection -path_delay $side -group_path_count 1 -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 1 >> $report
    }
}
puts "$check_name: $label worst paths in full in $report"

puts "$check_name: $label [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures > 0}]
