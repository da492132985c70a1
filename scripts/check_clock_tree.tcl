# Insertion delay, skew and clock slew

set check_name check_clock
set insertion_limit 595.0
set skew_limit 100.0

# Record every clock-path slew limit that the SDC sets
# The timer keeps the limit but gives no way to read it back, so the command is wrapped before the SDC is read.
set clock_slew_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    global clock_slew_limits
    set value ""
    set objects {}
    set clock_path 0
    foreach word $args {
        if {$word eq "-clock_path"} {
            set clock_path 1
        } elseif {[string match -* $word]} {
            continue
        } elseif {$value eq "" && [string is double -strict $word]} {
            set value $word
        } else {
            lappend objects {*}$word
        }
    }
    if {$clock_path} {
        if {$value eq ""} {
            error "set_max_transition -clock_path without a value: $args"
        }
        foreach clock $objects {
            dict set clock_slew_limits [get_name $clock] $value
        }
    }
    return [sdc_set_max_transition {*}$args]
}

source scripts/check_session.tcl
rename set_max_transition ""
rename sdc_set_max_transition set_max_transition

if {!$clock_tree} {
    cannot_run "the database has no clock tree yet"
}
set clock [get_clocks -quiet clk]
if {$clock eq ""} {
    cannot_run "the SDC creates no clock clk"
}

proc slew_of {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Walk a clock tree from its port
# Wires and enabled cell arcs are followed while the timer counts the next pin as clock. A pin with a
# clock-to-output arc is a sink, and the walk stops there. Arcs that case analysis disables are not
# followed, so each mode sees its own tree.
proc walk_tree {port_name} {
    set start [sta::get_port_pin [get_ports $port_name]]
    set tree [dict create]
    set sinks [dict create]
    set pending [list $start]
    dict set tree $start 1
    while {[llength $pending]} {
        set pending [lassign $pending pin]
        foreach vertex [$pin vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                set role [$edge role]
                if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
                    dict set sinks $pin [[lindex [$edge timing_arcs] 0] from_edge_name]
                    continue
                }
                if {$role ni {wire combinational}} {
                    continue
                }
                if {[$edge is_disabled_constant] || [$edge is_disabled_constraint]} {
                    continue
                }
                set next [$edge to_pin]
                if {![dict exists $tree $next] && [sta::is_clock $next]} {
                    dict set tree $next 1
                    lappend pending $next
                }
            }
            $edges finish
        }
    }
    return [list [dict keys $tree] $sinks]
}

# Give the latest arrival of the active edge of clk at a sink, in ps from the clock edge at the port
proc sink_latency {pin edge} {
    set latest ""
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {\S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]} {
                continue
            }
            if {$name ne "clk"} {
                continue
            }
            set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [expr {([$path arrival] - [[sta::find_clock clk] time $source_edge]) * 1e12}]
            if {$latest eq "" || $time > $latest} {
                set latest $time
            }
        }
        $paths finish
    }
    return $latest
}

# Find the sinks of clk
# Every flop and every SRAM clock pin that clk reaches is a sink. Clock gates pass the clock on and are
# part of the tree. A slack query first brings every arrival up to date.
sta::worst_slack_cmd max
lassign [walk_tree clk] tree_pins sinks
set flops 0
set macros 0
set unclocked {}
set arrivals {}
dict for {pin edge} $sinks {
    set cell [get_property [$pin instance] ref_name]
    if {$cell eq $sram_name} {
        incr macros
    } else {
        incr flops
    }
    set latency [sink_latency $pin $edge]
    if {$latency eq ""} {
        lappend unclocked [get_full_name $pin]
    } else {
        lappend arrivals [list $latency [get_full_name $pin] $cell]
    }
}
if {[dict size $sinks] == 0} {
    cannot_run "clk reaches no flop or SRAM clock pin"
}
if {[llength $unclocked]} {
    cannot_run "[llength $unclocked] of [dict size $sinks] sinks get no active edge of clk in this mode, among them [join [lrange $unclocked 0 2] {, }]"
}
set expected_macros [expr {$scope eq "flat" ? 24 : 6}]
if {$macros != $expected_macros} {
    cannot_run "clk reaches $macros SRAM clock pins, expected $expected_macros"
}
puts "$check_name: $label clk reaches $flops flop and $macros SRAM clock pins over [expr {[llength $tree_pins] - [dict size $sinks] - 1}] other tree pins"

# Measure insertion and skew
set arrivals [lsort -real -index 0 $arrivals]
set earliest [lindex $arrivals 0 0]
set latest [lindex $arrivals end 0]
set skew [expr {$latest - $earliest}]
puts "$check_name: $label latest sinks"
foreach entry [lrange [lreverse $arrivals] 0 4] {
    lassign $entry time name cell
    puts [format "    %7.1f ps  %s (%s)" $time $name $cell]
}
puts "$check_name: $label earliest sinks"
foreach entry [lrange $arrivals 0 4] {
    lassign $entry time name cell
    puts [format "    %7.1f ps  %s (%s)" $time $name $cell]
}

# Summarize the sinks by partition
set partitions [dict create]
foreach entry $arrivals {
    lassign $entry time name cell
    set partition [lindex [split $name /] 0]
    if {$partition ni $lanes} {
        set partition [expr {$scope eq "flat" ? "spine" : "sll_lane"}]
    }
    dict lappend partitions $partition $time
}
puts "$check_name: $label sinks by partition"
foreach partition [lsort [dict keys $partitions]] {
    set times [dict get $partitions $partition]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "    %-8s %5d sinks  %6.1f to %6.1f ps, mean %6.1f ps, skew %5.1f ps" $partition [llength $times] \
        [lindex $times 0] [lindex $times end] $mean [expr {[lindex $times end] - [lindex $times 0]}]]
}
set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
set failures 0
set insertion_verdict [expr {$latest <= $insertion_limit ? "PASS" : "FAIL"}]
set skew_verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
if {$insertion_verdict eq "FAIL"} {
    incr failures
}
if {$skew_verdict eq "FAIL"} {
    incr failures
}
puts [format "%s: %s insertion %.1f ps, mean %.1f ps over %d sinks (limit %.0f ps) %s" $check_name $label $latest $mean \
    [llength $arrivals] $insertion_limit $insertion_verdict]
puts [format "%s: %s skew %.1f ps, %.1f to %.1f ps (limit %.0f ps) %s" $check_name $label $skew $earliest $latest \
    $skew_limit $skew_verdict]

# Find flops that no clock reaches
# A flop outside every tree (a clock gate with an open clock input, say) has no arrival at all, so it
# would never show up among the sinks of clk.
set clocked [dict create]
dict for {pin edge} $sinks {
    dict set clocked [get_full_name $pin] clk
}
foreach other [all_clocks] {
    set name [get_name $other]
    if {$name eq "clk"} {
        continue
    }
    foreach source [get_property $other sources] {
        if {[get_ports -quiet [get_full_name $source]] eq ""} {
            cannot_run "clock $name does not start at a port"
        }
        dict for {pin edge} [lindex [walk_tree [get_full_name $source]] 1] {
            dict set clocked [get_full_name $pin] $name
        }
    }
}
set registers [all_registers -edge_triggered -clock_pins]
set orphans {}
foreach pin $registers {
    if {![dict exists $clocked [get_full_name $pin]]} {
        lappend orphans [get_full_name $pin]
    }
}
set orphan_verdict [expr {[llength $orphans] ? "FAIL" : "PASS"}]
if {[llength $orphans]} {
    incr failures
}
puts [format "%s: %s %d of %d flops reached by no clock%s (limit 0) %s" $check_name $label [llength $orphans] \
    [llength $registers] [expr {[llength $orphans] ? " ([partition_counts $orphans]), among them [join [lrange $orphans 0 2] {, }]" : ""}] \
    $orphan_verdict]

# Read the slew at every clock tree pin
# Every clock with a clock-path limit is walked. Without a limit the worst pins of clk are still listed.
set slew_clocks [lsort -unique [concat clk [dict keys $clock_slew_limits]]]
set slew_verdict "not judged, the SDC sets no set_max_transition -clock_path"
foreach name $slew_clocks {
    set source [get_property [get_clocks $name] sources]
    if {[llength $source] != 1 || [get_ports -quiet [get_full_name [lindex $source 0]]] eq ""} {
        cannot_run "clock $name does not start at one port"
    }
    set pins [expr {$name eq "clk" ? $tree_pins : [lindex [walk_tree [get_full_name [lindex $source 0]]] 0]}]
    set slews [lsort -real -decreasing -index 0 [lmap pin $pins {list [slew_of $pin] [get_full_name $pin]}]]
    puts "$check_name: $label worst slews on the $name tree ([llength $pins] pins)"
    foreach entry [lrange $slews 0 4] {
        puts [format "    %7.1f ps  %s" {*}$entry]
    }
    if {![dict exists $clock_slew_limits $name]} {
        continue
    }
    set limit [dict get $clock_slew_limits $name]
    set over {}
    foreach entry $slews {
        if {[lindex $entry 0] > $limit} {
            lappend over $entry
        }
    }
    set verdict [expr {[llength $over] ? "FAIL" : "PASS"}]
    if {[llength $over]} {
        incr failures
    }
    puts [format "%s: %s clock slew %s %.1f ps worst, %d of %d pins over (limit %s ps) %s" $check_name $label $name \
        [lindex $slews 0 0] [llength $over] [llength $pins] $limit $verdict]
    set slew_verdict $verdict
}
if {![dict size $clock_slew_limits]} {
    puts "$check_name: $label clock slew $slew_verdict"
}

# Write the figures for the target check
set channel [open $::env(CHECK_RESULT) w]
puts $channel [join [list $scope $mode $corner [format %.1f $latest] [format %.1f $skew] [dict size $sinks] \
    [expr {$failures ? "FAIL" : "PASS"}]] \t]
close $channel

puts "$check_name: $label [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures > 0}]
