# Estimated minus extracted hold slack by endpoint class

if {[llength $argv] != 3} {
    puts "usage: tclsh scripts/hold_error.tcl PLACEMENT GLOBAL_ROUTE EXTRACTED"
    exit 2
}
lassign $argv placement_file global_file extracted_file

# Read one slack list written by hold_slack.tcl
proc read_slacks {path} {
    if {![file readable $path]} {
        puts "hold_error: error: cannot read $path"
        exit 1
    }
    set channel [open $path]
    set slacks {}
    set number 0
    foreach line [split [read $channel] "\n"] {
        incr number
        if {$line eq ""} {
            continue
        }
        if {![regexp {^(func|bist|shift) (scan|other) (-?[0-9.]+) (\S+)$} $line -> mode class slack pin]} {
            puts "hold_error: error: $path line $number not understood: $line"
            exit 1
        }
        dict set slacks $mode $pin [list $class $slack]
    }
    close $channel
    if {[dict size $slacks] == 0} {
        puts "hold_error: error: no endpoints in $path"
        exit 1
    }
    puts "hold_error: read $path"
    return $slacks
}

proc percentile {sorted fraction} {
    set index [expr {min([llength $sorted] - 1, int(ceil($fraction * [llength $sorted])) - 1)}]
    return [lindex $sorted [expr {max(0, $index)}]]
}

set estimates [dict create placement [read_slacks $placement_file] "global route" [read_slacks $global_file]]
set extracted [read_slacks $extracted_file]

# Compare the endpoints that either figure puts within 100 ps of failing
# The window is the one the plan's table uses. The last column repeats the 99th percentile over the
# endpoints within 30 ps, where a hold buffer is decided.
puts [format "%-6s %-6s %-13s %9s %7s %7s %7s %7s %11s" mode class estimate endpoints mean 90% 99% worst "99% <30 ps"]
foreach mode {func bist shift} {
    if {![dict exists $extracted $mode]} {
        puts "hold_error: error: no $mode endpoints in $extracted_file"
        exit 1
    }
    foreach class {scan other} {
        dict for {name estimate} $estimates {
            if {![dict exists $estimate $mode]} {
                puts "hold_error: error: no $mode endpoints in the $name list"
                exit 1
            }
            set errors {}
            set near {}
            set missing 0
            dict for {pin entry} [dict get $extracted $mode] {
                lassign $entry pin_class final
                if {$pin_class ne $class} {
                    continue
                }
                if {![dict exists $estimate $mode $pin]} {
                    incr missing
                    continue
                }
                set guess [lindex [dict get $estimate $mode $pin] 1]
                if {min($guess, $final) >= 100.0} {
                    continue
                }
                lappend errors [expr {$guess - $final}]
                if {min($guess, $final) < 30.0} {
                    lappend near [expr {$guess - $final}]
                }
            }
            if {[llength $errors] == 0} {
                puts "hold_error: error: no $class endpoints within 100 ps in $mode by $name"
                exit 1
            }
            set errors [lsort -real $errors]
            set near [lsort -real $near]
            puts [format "%-6s %-6s %-13s %9d %7.1f %7.1f %7.1f %7.1f %11s" $mode $class $name [llength $errors] \
                [expr {[tcl::mathop::+ {*}$errors] / [llength $errors]}] [percentile $errors 0.9] \
                [percentile $errors 0.99] [lindex $errors end] \
                [expr {[llength $near] ? [format %.1f [percentile $near 0.99]] : "none"}]]
            if {$missing > 0} {
                puts "hold_error: $missing extracted $class endpoints in $mode have no $name figure"
            }
        }
    }
}
