# Scan chain reorder by clock leaf

namespace eval scan_reorder {
    variable passes 50
    variable tolerance 2.0
    variable arrival {}
    variable branch {}
    variable clock_of {}
}

proc scan_reorder::center {object} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc scan_reorder::distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc scan_reorder::leaf {inst} {
    return [[$inst findITerm CLK] getNet]
}

# Find the clock gate above a flop, or none on a free branch
proc scan_reorder::gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            return [$cell getName]
        }
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return ""
        }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}

# Read the clock arrival of every scan flop at the hold corner
# Nothing is read while the clocks are ideal, and every flop then counts as on time.
proc scan_reorder::read_arrivals {block} {
    variable arrival
    variable branch
    variable clock_of
    set arrival {}
    set branch {}
    set clock_of {}
    set propagated 0
    foreach clock [sta::all_clocks] {
        if {[$clock is_propagated]} {
            set propagated 1
        }
    }
    if {!$propagated} {
        return 0
    }
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            set corner [expr {[dict exists $corners FF] ? "FF" : [lindex [dict keys $corners] end]}]
            set inst [[sta::sta_to_db_pin $pin] getInst]
            if {[$inst findITerm SI] ne "NULL"} {
                dict set arrival [$inst getName] [expr {[dict get $corners $corner] * 1e12}]
                dict set clock_of [$inst getName] $clock
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst findITerm SI] ne "NULL"} {
            dict set branch [$inst getName] [gate $inst]
        }
    }
    return 1
}

proc scan_reorder::arrival {inst} {
    variable arrival
    set name [$inst getName]
    return [expr {[dict exists $arrival $name] ? [dict get $arrival $name] : 0.0}]
}

proc scan_reorder::branch {inst} {
    variable branch
    set name [$inst getName]
    return [expr {[dict exists $branch $name] ? [dict get $branch $name] : ""}]
}

# Find the scan elements behind a net
# Buffers and inverters are followed. Each element comes with the pin on the starting net through
# which it was reached, so a direct step has the flop's own SI pin there.
proc scan_reorder::next_elements {net} {
    set found {}
    set pending [list [list $net ""]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending entry]
        lassign $entry net via
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
                lappend found [list port $port $via]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            set first [expr {$via eq "" ? $iterm : $via}]
            if {[$master isBlock]} {
                if {[string match scan_in* $pin]} {
                    lappend found [list block $iterm $first]
                }
            } elseif {$pin eq "SI"} {
                lappend found [list flop $inst $first]
            } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending [list $output $first]
                }
            }
        }
    }
    return $found
}

proc scan_reorder::stem {name} {
    regsub {\$_[A-Z0-9_]+$} $name {} stem
    return $stem
}

# Name the second stage of a synchronizer first stage, as the stitcher pairs them
proc scan_reorder::second_stage {name} {
    set stem [stem $name]
    set cut [string last .first_stage $stem]
    if {$cut < 0} {
        return ""
    }
    return [string replace $stem $cut [expr {$cut + 11}] .data_out]
}

# Trace one chain from its scan input
# A chain that enters a hardened block first is returned as passing through. Inside an own chain every
# step must run straight from QN to the next SI, because only such a step can be moved.
proc scan_reorder::trace {block index} {
    set port [$block findBTerm scan_in\[$index\]]
    set net [$port getNet]
    if {$net eq "NULL"} {
        error "scan_in\[$index\] is not connected"
    }
    set flops {}
    set seen [dict create]
    set head ""
    while {1} {
        set elements [next_elements $net]
        set after [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$index\]"}]
        if {[llength $elements] != 1} {
            error "chain $index forks or breaks after $after: [llength $elements] next elements"
        }
        lassign [lindex $elements 0] kind object via
        if {$kind eq "block"} {
            if {[llength $flops]} {
                error "chain $index enters [[$object getInst] getName] after $after"
            }
            return [dict create index $index kind block block [[$object getInst] getName]]
        }
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$index\]"} {
                error "chain $index ends on [$object getName]"
            }
            if {$via eq "" || [llength $flops] == 0} {
                error "chain $index has no flop or no buffer ahead of scan_out\[$index\]"
            }
            break
        }
        set name [$object getName]
        if {[dict exists $seen $name]} {
            error "chain $index passes $name twice"
        }
        dict set seen $name 1
        set scan_input [$object findITerm SI]
        if {[llength $flops] == 0} {
            set head [$scan_input getNet]
        } elseif {$via ne $scan_input} {
            error "chain $index reaches $name through [[$via getInst] getName], not straight from $after"
        }
        lappend flops $object
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "chain $index stops at the open QN of $name"
        }
    }
    return [dict create index $index kind own head $head flops $flops tail $via]
}

# Trace every chain of the block
# Every scan flop outside a hardened block must sit on exactly one chain.
proc scan_reorder::trace_all {block} {
    set chains [dict create]
    set owner [dict create]
    foreach port [$block getBTerms] {
        if {![regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> index]} {
            continue
        }
        set chain [trace $block $index]
        dict set chains $index $chain
        if {[dict get $chain kind] ne "own"} {
            continue
        }
        foreach inst [dict get $chain flops] {
            set name [$inst getName]
            if {[dict exists $owner $name]} {
                error "[$inst getName] is on chains [dict get $owner $name] and $index"
            }
            dict set owner $name $index
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst findITerm SI] ne "NULL" && ![dict exists $owner [$inst getName]]} {
            error "[$inst getName] is on no chain"
        }
    }
    return $chains
}

# Group a chain into units of single flops and synchronizer pairs
proc scan_reorder::units {chain} {
    set flops [dict get $chain flops]
    set units {}
    for {set position 0} {$position < [llength $flops]} {incr position} {
        set inst [lindex $flops $position]
        set second [second_stage [$inst getName]]
        if {$second eq ""} {
            lappend units [list $inst]
            continue
        }
        set next [lindex $flops [expr {$position + 1}]]
        if {$next eq "" || [stem [$next getName]] ne $second} {
            error "chain [dict get $chain index]: synchronizer stage [$inst getName] is not followed by its second stage"
        }
        lappend units [list $inst $next]
        incr position
    }
    return $units
}

# Improve a path by reversing segments
# Each node is a list of its entry point, exit point, a flag for a fixed direction, its entry and exit
# leaf, its flops, its clock gate and its clock arrival. The first and last node stay in place, and a
# segment that holds a node of fixed direction is never reversed. A reversal is taken only if it
# shortens the path and keeps as many steps within one leaf. A segment that spans two clock gates, or
# clock arrivals further apart than the tolerance, is never reversed, because its steps would then
# launch on the earlier clock.
proc scan_reorder::two_opt {nodes} {
    variable passes
    variable tolerance
    set count [llength $nodes]
    for {set pass 0} {$pass < $passes} {incr pass} {
        set improved 0
        for {set first 1} {$first < $count - 2} {incr first} {
            set first_node [lindex $nodes $first]
            if {[lindex $first_node 2]} {
                continue
            }
            set before [lindex $nodes $first-1]
            set earliest [lindex $first_node 7]
            set latest $earliest
            for {set last [expr {$first + 1}]} {$last < $count - 1} {incr last} {
                set last_node [lindex $nodes $last]
                if {[lindex $last_node 2] || [lindex $last_node 6] ne [lindex $first_node 6]} {
                    break
                }
                set earliest [expr {min($earliest, [lindex $last_node 7])}]
                set latest [expr {max($latest, [lindex $last_node 7])}]
                if {$latest - $earliest > $tolerance} {
                    break
                }
                set after [lindex $nodes $last+1]
                set old [expr {[distance [lindex $before 1] [lindex $first_node 0]] + \
                    [distance [lindex $last_node 1] [lindex $after 0]]}]
                set new [expr {[distance [lindex $before 1] [lindex $last_node 0]] + \
                    [distance [lindex $first_node 1] [lindex $after 0]]}]
                if {$new >= $old - 1e-6} {
                    continue
                }
                set old_same [expr {[same_leaf $before $first_node] + [same_leaf $last_node $after]}]
                set new_same [expr {[same_leaf $before $last_node] + [same_leaf $first_node $after]}]
                if {$new_same < $old_same} {
                    continue
                }
                set nodes [lreplace $nodes $first $last {*}[lreverse [lrange $nodes $first $last]]]
                set first_node [lindex $nodes $first]
                set improved 1
            }
        }
        if {!$improved} {
            break
        }
    }
    return $nodes
}

proc scan_reorder::same_leaf {from to} {
    return [expr {[lindex $from 4] ne "" && [lindex $from 4] eq [lindex $to 3]}]
}

# Order a path greedily by nearest entry point
proc scan_reorder::nearest_first {start nodes} {
    set order {}
    set position $start
    while {[llength $nodes]} {
        set best 0
        set best_distance 1e18
        for {set index 0} {$index < [llength $nodes]} {incr index} {
            set distance [distance $position [lindex $nodes $index 0]]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        lappend order [lindex $nodes $best]
        set position [lindex $nodes $best 1]
        set nodes [lreplace $nodes $best $best]
    }
    return $order
}

# Pick the next group of a path
# Only groups whose clock arrives within the tolerance of the latest one left are candidates, and the
# one with the flop nearest to the position wins. Each group is a list of its arrival, its entry points
# and its payload.
proc scan_reorder::latest_nearest {position groups} {
    variable tolerance
    set latest -1e18
    foreach group $groups {
        set latest [expr {max($latest, [lindex $group 0])}]
    }
    set best 0
    set best_distance 1e18
    for {set index 0} {$index < [llength $groups]} {incr index} {
        set group [lindex $groups $index]
        if {[lindex $group 0] < $latest - $tolerance} {
            continue
        }
        foreach point [lindex $group 1] {
            set distance [distance $position $point]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
    }
    return $best
}

proc scan_reorder::mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# Order the flops of one leaf
# They run from the position towards the target, or end where they end when there is no target.
proc scan_reorder::order_leaf {position nodes target} {
    set nodes [nearest_first $position $nodes]
    set tail [expr {$target eq "" ? {} : [list [list $target $target 1 "" "" {} "" 0.0]]}]
    set nodes [two_opt [list [list $position $position 1 "" "" {} "" 0.0] {*}$nodes {*}$tail]]
    return [lrange $nodes 1 [expr {$target eq "" ? "end" : "end-1"}]]
}

# Order the units of one chain
# With ideal clocks the leaves are ordered by their centroids from the scan input to the scan output,
# and the flops of each leaf then run from where the previous leaf ended towards the next leaf. With the
# tree in place each clock gate's branch is visited as one group, latest clock first, and so are the
# leaves inside a branch, so that a step between two branches or two leaves launches on the later clock.
# A last pass over the whole chain shortens the wire without breaking up a leaf or a branch.
proc scan_reorder::order {chain start end timed} {
    set groups [dict create]
    foreach unit [units $chain] {
        set entry [lindex $unit 0]
        set exit [lindex $unit end]
        set node [list [center $entry] [center $exit] [expr {[llength $unit] > 1}] [leaf $entry] [leaf $exit] $unit \
            [branch $entry] [arrival $entry]]
        dict lappend groups [leaf $entry] $node
    }
    set start_node [list $start $start 1 "" "" {} "" 0.0]
    set end_node [list $end $end 1 "" "" {} "" 0.0]

    if {$timed} {

        # Keep the leaf nearest the scan output for the end
        # Visited in order of clock arrival alone, a chain ended on the last leaf of its earliest branch,
        # wherever that lay. In run W12 lane 3's chain 6 ended on a window entry far from its port, and the
        # path from that flop through the lane's scan output to the top's port missed setup in flat timing.
        # The leaf with the flop nearest the scan output is taken out of its branch and visited last.
        set last_leaf ""
        set last_distance 1e18
        dict for {leaf nodes} $groups {
            foreach node $nodes {
                set gap [distance [lindex $node 1] $end]
                if {$gap < $last_distance} {
                    set last_distance $gap
                    set last_leaf $leaf
                }
            }
        }

        # Group the other leaves by clock gate
        set branches [dict create]
        dict for {leaf nodes} $groups {
            if {$leaf eq $last_leaf} {
                continue
            }
            set points [lmap node $nodes {lindex $node 0}]
            set arrival [mean [lmap node $nodes {lindex $node 7}]]
            dict lappend branches [lindex $nodes 0 6] [list $arrival $points $leaf]
        }
        set branch_list {}
        dict for {gate leaves} $branches {
            set points [concat {*}[lmap leaf $leaves {lindex $leaf 1}]]
            set times {}
            foreach leaf $leaves {
                lappend times {*}[lmap node [dict get $groups [lindex $leaf 2]] {lindex $node 7}]
            }
            lappend branch_list [list [mean $times] $points $leaves]
        }

        # Visit the branches and their leaves, latest first
        set path [list $start_node]
        set position $start
        while {[llength $branch_list]} {
            set pick [latest_nearest $position $branch_list]
            set leaves [lindex $branch_list $pick 2]
            set branch_list [lreplace $branch_list $pick $pick]
            while {[llength $leaves]} {
                set choice [latest_nearest $position $leaves]
                set leaf [lindex $leaves $choice 2]
                set leaves [lreplace $leaves $choice $choice]
                lappend path {*}[order_leaf $position [dict get $groups $leaf] ""]
                set position [lindex $path end 1]
            }
        }
        lappend path {*}[order_leaf $position [dict get $groups $last_leaf] $end]
        lappend path $end_node

    } else {

        # Order the leaves by centroid
        set leaves {}
        dict for {leaf nodes} $groups {
            set x 0.0
            set y 0.0
            foreach node $nodes {
                set x [expr {$x + [lindex $node 0 0]}]
                set y [expr {$y + [lindex $node 0 1]}]
            }
            set centroid [list [expr {$x / [llength $nodes]}] [expr {$y / [llength $nodes]}]]
            lappend leaves [list $centroid $centroid 0 "" "" $leaf "" 0.0]
        }
        set leaves [lrange [two_opt [list $start_node {*}[nearest_first $start $leaves] $end_node]] 1 end-1]

        # Order the flops of each leaf
        set path [list $start_node]
        set position $start
        for {set index 0} {$index < [llength $leaves]} {incr index} {
            set target [expr {$index == [llength $leaves] - 1 ? $end : [lindex $leaves $index+1 0]}]
            lappend path {*}[order_leaf $position [dict get $groups [lindex $leaves $index 5]] $target]
            set position [lindex $path end 1]
        }
        lappend path $end_node
    }

    # Shorten the whole chain
    set order {}
    foreach node [two_opt $path] {
        lappend order {*}[lindex $node 5]
    }
    return $order
}

# Deal the flops of the chains of one clock out again, whole leaves at a time
# Stitched by location, the chains cut across the clock leaves, so that each leaf was split over several
# chains and every piece cost a step between leaves (1,500 of the top's 4,762 steps in run W11), which
# takes the larger hold margin. The units (single flops and synchronizer pairs) of all chains whose
# flops share one clock are grouped by leaf, the leaves are sorted by the height of their centroid,
# and the chains, sorted by the height of their ports, take them in turn, each up to the length it was
# stitched with; a leaf is split only where a chain is full. Chains with flops of more than one clock
# and chains through a hardened block stay as stitched.
proc scan_reorder::partition {block stitched} {
    variable clock_of
    set pools [dict create]
    dict for {index chain} $stitched {
        if {[dict get $chain kind] ne "own"} {
            continue
        }
        set clocks [lsort -unique [lmap inst [dict get $chain flops] {
            expr {[dict exists $clock_of [$inst getName]] ? [dict get $clock_of [$inst getName]] : ""}
        }]]
        if {[llength $clocks] == 1 && [lindex $clocks 0] ne ""} {
            dict lappend pools [lindex $clocks 0] $index
        }
    }
    set dealt $stitched
    dict for {clock indices} $pools {
        if {[llength $indices] < 2} {
            continue
        }

        # Group the units of the pool by the leaf of their first flop
        set leaves [dict create]
        foreach index $indices {
            foreach unit [units [dict get $stitched $index]] {
                dict lappend leaves [leaf [lindex $unit 0]] $unit
            }
        }
        set ranked {}
        dict for {leaf units} $leaves {
            set y 0.0
            foreach unit $units {
                set y [expr {$y + [lindex [center [lindex $unit 0]] 1]}]
            }
            lappend ranked [list [expr {$y / [llength $units]}] $units]
        }
        set ranked [lsort -real -index 0 $ranked]

        # Sort the chains by the height of their ports
        set chains {}
        foreach index $indices {
            set y [expr {([lindex [center [$block findBTerm scan_in\[$index\]]] 1] + \
                [lindex [center [$block findBTerm scan_out\[$index\]]] 1]) / 2.0}]
            lappend chains [list $y $index [llength [dict get $stitched $index flops]]]
        }
        set chains [lsort -real -index 0 [lsort -integer -index 1 $chains]]

        # Deal the units in order of height, each chain up to its stitched length
        set queue {}
        foreach entry $ranked {
            lappend queue {*}[lindex $entry 1]
        }
        set position 0
        foreach entry $chains {
            lassign $entry - index length
            set flops {}
            while {$position < [llength $queue] && [llength $flops] < $length} {
                lappend flops {*}[lindex $queue $position]
                incr position
            }
            dict set dealt $index flops $flops
        }
        if {$position < [llength $queue]} {
            set last [lindex $chains end 1]
            foreach unit [lrange $queue $position end] {
                dict set dealt $last flops [concat [dict get $dealt $last flops] $unit]
            }
        }
        puts [format "\[scan\] %s: %d flops of %d chains dealt out again by clock leaf, %d leaves" $clock \
            [llength [concat {*}$queue]] [llength $indices] [dict size $leaves]]
    }
    return [list $dealt [concat {*}[dict values $pools]]]
}

# Measure a chain
# The wire is the Manhattan length from the scan input pin through every flop to the scan output pin,
# as the stitcher counts it. A step is late when its capture clock arrives more than the tolerance after
# its launch clock.
proc scan_reorder::measure {block index flops} {
    set position [center [$block findBTerm scan_in\[$index\]]]
    set wire 0.0
    set same 0
    set crossings 0
    set late 0
    set worst 0.0
    set previous ""
    foreach inst $flops {
        set here [center $inst]
        set wire [expr {$wire + [distance $position $here]}]
        if {$previous ne ""} {
            if {[leaf $previous] eq [leaf $inst]} {
                incr same
            }
            if {[branch $previous] ne [branch $inst]} {
                incr crossings
            }
            set skew [expr {[arrival $previous] - [arrival $inst]}]
            if {$skew < -$scan_reorder::tolerance} {
                incr late
            }
            set worst [expr {min($worst, $skew)}]
        }
        set position $here
        set previous $inst
    }
    set wire [expr {$wire + [distance $position [center [$block findBTerm scan_out\[$index\]]]]}]
    set leaves [llength [lsort -unique [lmap inst $flops {leaf $inst}]]]
    set branches [llength [lsort -unique [lmap inst $flops {branch $inst}]]]
    return [list $wire $same $leaves $crossings $branches $late $worst]
}

# Connect the flops of a chain in a new order
proc scan_reorder::rewire {chain flops} {
    set net [dict get $chain head]
    set moved 0
    foreach inst $flops {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne $net} {
            $scan_input disconnect
            $scan_input connect $net
            incr moved
        }
        set net [[$inst findITerm QN] getNet]
    }
    set tail [dict get $chain tail]
    if {[$tail getNet] ne $net} {
        $tail disconnect
        $tail connect $net
    }
    return $moved
}

# Compare the chains with those stitched
# Each chain must keep its ports, its head net, its output path and exactly the same flops, and every
# synchronizer first stage must be followed by its own second stage.
proc scan_reorder::compare {stitched reordered {pooled {}}} {
    set problems {}
    set pool_before {}
    set pool_after {}
    if {[lsort -integer [dict keys $stitched]] ne [lsort -integer [dict keys $reordered]]} {
        lappend problems "the scan inputs differ: [dict keys $stitched] against [dict keys $reordered]"
        return $problems
    }
    dict for {index chain} $stitched {
        set after [dict get $reordered $index]
        if {[dict get $chain kind] ne [dict get $after kind]} {
            lappend problems "chain $index changed from [dict get $chain kind] to [dict get $after kind]"
            continue
        }
        if {[dict get $chain kind] eq "block"} {
            if {[dict get $chain block] ne [dict get $after block]} {
                lappend problems "chain $index now enters [dict get $after block]"
            }
            continue
        }
        foreach key {head tail} {
            if {[dict get $chain $key] ne [dict get $after $key]} {
                lappend problems "chain $index has a different $key"
            }
        }
        set old [lsort [lmap inst [dict get $chain flops] {$inst getName}]]
        set new [lsort [lmap inst [dict get $after flops] {$inst getName}]]
        if {$index in $pooled} {
            lappend pool_before {*}$old
            lappend pool_after {*}$new
            if {[llength $new] > 600} {
                lappend problems "chain $index holds [llength $new] flops, over the 600 of the specification"
            }
            if {[llength $new] < [llength $old] - 1 || [llength $new] > [llength $old] + 1} {
                lappend problems "chain $index holds [llength $new] flops, stitched with [llength $old]"
            }
        } elseif {[llength $old] != [llength $new]} {
            lappend problems "chain $index holds [llength $new] flops, stitched with [llength $old]"
        } elseif {$old ne $new} {
            lappend problems "chain $index holds other flops than stitched"
        }
        if {[catch {units $after} message]} {
            lappend problems $message
        }
    }
    if {[lsort $pool_before] ne [lsort $pool_after]} {
        lappend problems "the chains dealt out again hold other flops than stitched"
    }
    return $problems
}

# Reorder every own chain of the block by clock leaf
# Chains that pass straight through to a hardened block are left as stitched. Any fault in the chains
# before or after the reorder stops the run.
proc reorder_scan_chains {{deal 0}} {
    set block [ord::get_db_block]
    puts "\[scan\] reordering the chains of [$block getName] by clock leaf"

    # Trace the stitched chains
    if {[catch {scan_reorder::trace_all $block} stitched]} {
        puts "\[scan\] error: $stitched"
        exit 1
    }

    # Read the clock arrivals
    set timed [scan_reorder::read_arrivals $block]
    if {$timed} {
        puts "\[scan\] clock gate branches and leaves in order of clock arrival, tolerance $scan_reorder::tolerance ps"
    } else {
        puts "\[scan\] clocks are ideal, leaves in order of location"
    }

    # Deal the chains of each clock out again by leaf
    set chains $stitched
    set pooled {}
    if {$deal && $timed} {
        if {[catch {scan_reorder::partition $block $stitched} dealt]} {
            puts "\[scan\] error: $dealt"
            exit 1
        }
        lassign $dealt chains pooled
    }

    # Reorder and rewire
    set report {}
    set moved 0
    foreach index [lsort -integer [dict keys $chains]] {
        set chain [dict get $chains $index]
        if {[dict get $chain kind] eq "block"} {
            puts "\[scan\] chain $index passes through [dict get $chain block], left as stitched"
            continue
        }
        set flops [dict get $chain flops]
        set start [scan_reorder::center [$block findBTerm scan_in\[$index\]]]
        set end [scan_reorder::center [$block findBTerm scan_out\[$index\]]]
        if {[catch {scan_reorder::order $chain $start $end $timed} order]} {
            puts "\[scan\] error: $order"
            exit 1
        }
        set before [scan_reorder::measure $block $index [dict get $stitched $index flops]]
        incr moved [scan_reorder::rewire $chain $order]
        lappend report [list $index [llength $flops] {*}$before {*}[scan_reorder::measure $block $index $order]]
    }

    # Check the chains against the stitched ones
    if {[catch {scan_reorder::trace_all $block} reordered]} {
        puts "\[scan\] error after the reorder: $reordered"
        exit 1
    }
    set problems [scan_reorder::compare $stitched $reordered $pooled]
    foreach problem $problems {
        puts "\[scan\] error after the reorder: $problem"
    }
    if {[llength $problems]} {
        exit 1
    }

    # Report the chains
    puts [format "\[scan\] %-5s %6s %6s %10s %10s %12s %12s" chain flops leaves "wire um" "after um" \
        "same leaf" "after"]
    set totals {0 0.0 0 0 0.0 0 0}
    foreach line $report {
        lassign $line index flops wire same leaves - - - - new_wire new_same
        puts [format "\[scan\] %-5d %6d %6d %10.1f %10.1f %8d/%-4d %8d/%-4d" $index $flops $leaves $wire $new_wire \
            $same [expr {$flops - 1}] $new_same [expr {$flops - 1}]]
        set totals [lmap total $totals value [list $flops $wire $same $leaves $new_wire $new_same [expr {$flops - 1}]] {
            expr {$total + $value}
        }]
    }
    lassign $totals flops wire same leaves new_wire new_same steps
    puts [format "\[scan\] %d flops in %d chains, %d scan inputs moved, wire %.1f um before and %.1f um after, %d and %d of %d steps on one leaf (at most %d)" \
        $flops [llength $report] $moved $wire $new_wire $same $new_same $steps [expr {$steps - $leaves + [llength $report]}]]

    # Report the steps between branches and the late steps
    if {$timed} {
        puts [format "\[scan\] %-5s %8s %14s %14s %18s" chain branches "crossings" "late steps" "worst skew ps"]
        set totals {0 0 0 0 0}
        set worst {0.0 0.0}
        foreach line $report {
            lassign $line index - - - - crossings branches late low - - - new_crossings - new_late new_low
            puts [format "\[scan\] %-5d %8d %6d -> %-5d %6d -> %-5d %8.1f -> %-6.1f" $index $branches $crossings \
                $new_crossings $late $new_late $low $new_low]
            set totals [lmap total $totals value [list $branches $crossings $new_crossings $late $new_late] {
                expr {$total + $value}
            }]
            set worst [list [expr {min([lindex $worst 0], $low)}] [expr {min([lindex $worst 1], $new_low)}]]
        }
        lassign $totals branches crossings new_crossings late new_late
        puts [format "\[scan\] %d steps between clock gate branches before and %d after (at least %d), %d and %d late steps, worst %.1f and %.1f ps" \
            $crossings $new_crossings [expr {$branches - [llength $report]}] $late $new_late {*}$worst]
    }
    return [llength $report]
}
