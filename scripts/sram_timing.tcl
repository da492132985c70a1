# SRAM path timing across the flat design

set check_name sram_timing
source scripts/check_session.tcl

if {$scope ne "flat"} {
    cannot_run "SRAM path timing needs CHECK_SCOPE=flat"
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# Collect the macro pins
set macros [get_cells -hierarchical -filter "ref_name == $sram_name" *]
if {[llength $macros] != 24} {
    cannot_run "found [llength $macros] $sram_name instances, expected 24"
}
set macro_inputs {}
set macro_outputs {}
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro] {
        set name [get_full_name $pin]
        if {[string match */clk $name]} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend macro_inputs $pin
        } else {
            lappend macro_outputs $pin
        }
    }
}

# Split the read side into functional and BIST registers
# The collar's comparator and fail registers carry bist in their names, and every other register behind
# the read data is functional.
set read_registers {}
foreach pin [get_fanout -from $macro_outputs -endpoints_only -flat] {
    if {[string first / [get_full_name $pin]] < 0} continue
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
        dict set read_registers [get_full_name $cell] $cell
    }
}
set functional_readers {}
set bist_readers {}
dict for {name cell} $read_registers {
    if {[string match *bist* $name]} {
        lappend bist_readers $cell
    } else {
        lappend functional_readers $cell
    }
}
puts "$check_name: $label [llength $macros] macros, [llength $macro_inputs] input and [llength $macro_outputs] output pins, [llength $functional_readers] functional and [llength $bist_readers] BIST registers behind the read data"
if {![llength $functional_readers]} {
    cannot_run "no functional register behind the SRAM read data"
}
set classes [list \
    "into SRAM inputs" [list -to $macro_inputs] \
    "SRAM read to functional registers" [list -through $macro_outputs -to $functional_readers]]
if {[llength $bist_readers]} {
    lappend classes "SRAM read to BIST registers" [list -through $macro_outputs -to $bist_readers]
}

# Judge setup and hold of each class
set failures 0
foreach {check side} {setup max hold min} {
    foreach {class selection} $classes {
        set ends [find_timing_paths {*}$selection -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            cannot_run "no $check path $class"
        }
        set worst [[lindex $ends 0] slack]
        set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
        if {$worst < 0} {
            incr failures
        }
        puts "$check_name: $label $check $class worst [ps $worst] ps $verdict"
        foreach end $ends {
            set start [[[$end path] start_path] pin]
            puts [format "    %8s ps  %s -> %s" [ps [$end slack]] [get_full_name $start] [get_full_name [$end pin]]]
        }
    }
}

puts "$check_name: $label [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures > 0}]
