# Scan chain list from a database

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set design [$block getName]
puts "\[scan\] tracing the chains of $design in $::env(SCAN_DB)"

proc fail {message} {
    puts "\[scan\] error: $message"
    exit 1
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Trace a clock pin back to its port
proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [$port getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return "none"
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            ICG* { set net [[$inst findITerm CLK] getNet] }
            BUF* { set net [[$inst findITerm A] getNet] }
            default { return "none" }
        }
    }
    return "none"
}

# Find the next chain element behind a net
# Buffers and inverters are followed, and every scan input, scan output port or hardened block's scan
# input that they reach is returned with the inversion on the way.
proc next_elements {net} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending entry]
        lassign $entry net inverted
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
                lappend found [list port $port $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {[string match scan_in* $pin]} {
                    lappend found [list block $iterm $inverted]
                }
            } elseif {$pin eq "SI"} {
                lappend found [list flop $inst $inverted]
            } elseif {[string match BUF* [$master getName]]} {
                lappend pending [list [[$inst findITerm Y] getNet] $inverted]
            } elseif {[string match INV* [$master getName]]} {
                lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
    }
    return $found
}

# Read the chains of the hardened blocks
set block_chains [dict create]
if {[info exists ::env(SCAN_LANE_LIST)] && $::env(SCAN_LANE_LIST) ne ""} {
    set channel [open $::env(SCAN_LANE_LIST)]
    while {[gets $channel line] >= 0} {
        if {[string match #* $line]} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 8} {
            fail "unreadable line in $::env(SCAN_LANE_LIST): $line"
        }
        dict set block_chains [lindex $fields 1] $fields
    }
    close $channel
}

# Count the scan flops
set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst findITerm SI] ne "NULL"} {
        dict set scan_flops [$inst getName] 0
    }
}

# Trace every chain from its scan input
# An element that forks the chain, a loop, a chain that reaches no scan output, one that ends on a
# different index, or mixes clocks stops the run.
set max_length 600
set chains {}
foreach port [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> index]} {
        continue
    }
    set net [$port getNet]
    set length 0
    set inverted 0
    set clocks {}
    set first ""
    set last ""
    while {1} {
        set elements [next_elements $net]
        if {[llength $elements] != 1} {
            fail "chain $index forks or breaks after [expr {$last eq "" ? "scan_in\[$index\]" : $last}]: [llength $elements] next elements"
        }
        lassign [lindex $elements 0] kind object step_inverted
        set inverted [expr {$inverted ^ $step_inverted}]
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$index\]"} {
                fail "chain $index ends on [$object getName]"
            }
            break
        }
        if {$kind eq "flop"} {
            set name [$object getName]
            if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
                fail "chain $index passes $name twice or enters another chain"
            }
            dict set scan_flops $name 1
            lappend clocks [clock_source [[$object findITerm CLK] getNet]]
            incr length
            set inverted [expr {!$inverted}]
            if {$first eq ""} {
                set first $name
            }
            set last $name
            set net [[$object findITerm QN] getNet]
        } else {
            set inst [$object getInst]
            set pin [[$object getMTerm] getName]
            if {![dict exists $block_chains $pin]} {
                fail "chain $index enters [$inst getName]/$pin, which has no chain in the block's list"
            }
            lassign [dict get $block_chains $pin] - - block_out block_clock block_length block_inverted block_first block_last
            lappend clocks [clock_source [[$inst findITerm $block_clock] getNet]]
            incr length $block_length
            set inverted [expr {$inverted ^ $block_inverted}]
            if {$first eq ""} {
                set first [$inst getName]/$block_first
            }
            set last [$inst getName]/$block_last
            set net [[$inst findITerm $block_out] getNet]
        }
        if {$net eq "NULL"} {
            fail "chain $index stops at an unconnected output after $last"
        }
    }
    set clocks [lsort -unique $clocks]
    if {$length == 0} {
        fail "chain $index holds no flop"
    }
    if {[llength $clocks] != 1 || $clocks eq "none"} {
        fail "chain $index is clocked by [join $clocks {, }]"
    }
    if {$length > $max_length} {
        fail "chain $index holds $length flops, over $max_length"
    }
    lappend chains [list $index scan_in\[$index\] scan_out\[$index\] $clocks $length $inverted $first $last]
}
set chains [lsort -integer -index 0 $chains]

# Refuse a scan flop on no chain
set unchained {}
dict for {name used} $scan_flops {
    if {!$used} {
        lappend unchained $name
    }
}
if {[llength $unchained] > 0} {
    fail "[llength $unchained] scan flops are on no chain, among them [lrange $unchained 0 4]"
}

# Write the netlist without physical-only cells
if {[info exists ::env(SCAN_NETLIST)] && $::env(SCAN_NETLIST) ne ""} {
    set physical {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
    write_verilog -remove_cells [lsort -unique $physical] $::env(SCAN_NETLIST)
    puts "\[scan\] wrote $::env(SCAN_NETLIST) without [join [lsort -unique $physical] {, }]"
}

# Write the list
# Tab-separated: index, scan input, scan output, clock, length, inverting, first flop, last flop.
set channel [open $::env(SCAN_LIST) w]
puts $channel "# $design $::env(SCAN_DB)"
foreach chain $chains {
    puts $channel [join $chain \t]
    lassign $chain index - - clock length inverted first last
    puts [format "\[scan\] chain %-3d %-8s %4d flops, %s, %s to %s" $index $clock $length \
        [expr {$inverted ? "inverting" : "true"}] $first $last]
}
close $channel
puts "\[scan\] [llength $chains] chains, [dict size $scan_flops] scan flops of $design, wrote $::env(SCAN_LIST)"
