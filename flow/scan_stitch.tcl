# Scan chain stitching

set_thread_count $::env(THREADS)
set out_dir $::env(LEVEL_DIR)

# Read the placed database
read_db $out_dir/3_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
puts "\[scan\] $design from $out_dir/3_place.odb, chains $::env(SCAN_CHAINS)"

proc center {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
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
# Clock gates and buffers are passed. An inverter in the path marks the flop as falling-edge.
proc clock_source {net} {
    set inverted 0
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [expr {$inverted ? "~[$port getName]" : [$port getName]}]
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            ICG* { set net [[$inst findITerm CLK] getNet] }
            BUF* { set net [[$inst findITerm A] getNet] }
            INV* {
                set net [[$inst findITerm A] getNet]
                set inverted [expr {!$inverted}]
            }
            default { return "" }
        }
    }
    return ""
}

# Collect the scan flops by clock
# A scan flop is any cell with an SI pin, so the clock gates (SE, no SI) stay out of the chains.
set flops_by_clock [dict create]
set flop_by_stem [dict create]
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master findMTerm SI] eq "NULL"} {
        if {[string match DFF* [$master getName]]} {
            incr plain_flops
        }
        continue
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock eq "" || [string match ~* $clock] || ![string match SDFH* [$master getName]]} {
        puts "\[scan\] error: [$inst getName] is not clocked on the rising edge of a clock port"
        exit 1
    }
    dict lappend flops_by_clock $clock $inst
    regsub {\$_[A-Z0-9_]+$} [$inst getName] {} stem
    dict set flop_by_stem $stem $inst
}
if {$plain_flops > 0} {
    puts "\[scan\] error: $plain_flops flops without a scan twin"
    exit 1
}

# Pair each synchronizer first stage with its second stage
# The pair is kept together, first stage ahead, so its output reaches only its own second stage (D and SI)
# and a chain never ends on a first stage.
set second_stage_of [dict create]
set paired [dict create]
dict for {stem inst} $flop_by_stem {
    set cut [string last .first_stage $stem]
    if {$cut < 0} {
        continue
    }
    set second_stem [string replace $stem $cut [expr {$cut + 11}] .data_out]
    if {![dict exists $flop_by_stem $second_stem]} {
        puts "\[scan\] error: synchronizer stage [$inst getName] has no second stage $second_stem"
        exit 1
    }
    set second [dict get $flop_by_stem $second_stem]
    if {[clock_source [[$inst findITerm CLK] getNet]] ne [clock_source [[$second findITerm CLK] getNet]]} {
        puts "\[scan\] error: synchronizer stages [$inst getName] and [$second getName] are on different clocks"
        exit 1
    }
    dict set second_stage_of [$inst getName] $second
    dict set paired [$second getName] 1
}
puts "\[scan\] [dict size $second_stage_of] synchronizers, each chained first stage then second stage"

# Read the chain ports
set die [$block getDieArea]
set core [$block getCoreArea]
set die_box [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set chains_of_clock [dict create]
foreach {clock first last} $::env(SCAN_CHAINS) {
    if {![dict exists $flops_by_clock $clock]} {
        puts "\[scan\] error: no flop is clocked by $clock"
        exit 1
    }
    for {set index $first} {$index <= $last} {incr index} {
        foreach name [list scan_in\[$index\] scan_out\[$index\]] {
            if {[$block findBTerm $name] eq "NULL"} {
                puts "\[scan\] error: no port $name"
                exit 1
            }
        }
        set in_net [[$block findBTerm scan_in\[$index\]] getNet]
        if {[llength [$in_net getITerms]] > 0} {
            puts "\[scan\] error: scan_in\[$index\] already drives [llength [$in_net getITerms]] pins"
            exit 1
        }
        dict lappend chains_of_clock $clock $index
    }
}
dict for {clock flops} $flops_by_clock {
    if {![dict exists $chains_of_clock $clock]} {
        puts "\[scan\] error: [llength $flops] flops on $clock have no chain"
        exit 1
    }
}

# Map a location to its distance along the port edge and its depth from it
proc edge_coordinates {edge x y} {
    lassign $::die_box left bottom right top
    switch $edge {
        left { return [list $y [expr {$x - $left}]] }
        right { return [list $y [expr {$right - $x}]] }
        bottom { return [list $x [expr {$y - $bottom}]] }
        top { return [list $x [expr {$top - $y}]] }
    }
}

# Order a strip as a serpentine of an even number of bands
# The band width minimizes the estimated wire for points spread evenly over the strip, and the even count
# brings the chain back to the port edge. Bands are filled by count, not by width.
proc order_strip {units start_along} {
    set count 0
    foreach unit $units {
        incr count [llength [lindex $unit 2]]
    }
    set units [lsort -real -index 0 $units]
    set along_extent [expr {max(0.1, [lindex $units end 0] - [lindex $units 0 0])}]
    set depth_extent 0.1
    foreach unit $units {
        set depth_extent [expr {max($depth_extent, [lindex $unit 1])}]
    }
    set band_width [expr {sqrt(3.0 * $along_extent * $depth_extent / $count)}]
    set bands [expr {2 * max(1, round($along_extent / (2.0 * $band_width)))}]
    set bands [expr {min($bands, max(2, [llength $units] / 2))}]
    if {$start_along > ([lindex $units 0 0] + [lindex $units end 0]) / 2.0} {
        set units [lreverse $units]
    }
    set order {}
    set size [llength $units]
    for {set band 0} {$band < $bands} {incr band} {
        set part [lrange $units [expr {$band * $size / $bands}] [expr {($band + 1) * $size / $bands - 1}]]
        set direction [expr {$band % 2 == 0 ? "-increasing" : "-decreasing"}]
        foreach unit [lsort -real $direction -index 1 $part] {
            lappend order {*}[lindex $unit 2]
        }
    }
    return $order
}

# Build the chains of each clock
set max_length 600
set chain_flops [dict create]
dict for {clock indices} $chains_of_clock {
    set ports_x 0.0
    set ports_y 0.0
    foreach index $indices {
        foreach name [list scan_in\[$index\] scan_out\[$index\]] {
            lassign [center [[$block findBTerm $name] getBBox]] x y
            set ports_x [expr {$ports_x + $x}]
            set ports_y [expr {$ports_y + $y}]
        }
    }
    set ports_x [expr {$ports_x / (2 * [llength $indices])}]
    set ports_y [expr {$ports_y / (2 * [llength $indices])}]
    lassign $die_box left bottom right top
    set distances [list left [expr {$ports_x - $left}] right [expr {$right - $ports_x}] \
        bottom [expr {$ports_y - $bottom}] top [expr {$top - $ports_y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]

    # Make units of single flops and synchronizer pairs
    set units {}
    set total 0
    foreach inst [dict get $flops_by_clock $clock] {
        if {[dict exists $paired [$inst getName]]} {
            continue
        }
        set members [list $inst]
        if {[dict exists $second_stage_of [$inst getName]]} {
            lappend members [dict get $second_stage_of [$inst getName]]
        }
        lassign [center [$inst getBBox]] x y
        lappend units [list {*}[edge_coordinates $edge $x $y] $members]
        incr total [llength $members]
    }
    set chains [llength $indices]
    if {$total > $max_length * $chains} {
        puts "\[scan\] error: $total flops on $clock need [expr {($total + $max_length - 1) / $max_length}] chains of at most $max_length, and $chains have ports"
        exit 1
    }
    puts "\[scan\] $total flops on $clock into $chains chains, ports on the $edge edge"

    # Give each chain a strip of units across the port edge
    set port_order {}
    foreach index $indices {
        set along 0.0
        foreach name [list scan_in\[$index\] scan_out\[$index\]] {
            lassign [center [[$block findBTerm $name] getBBox]] x y
            set along [expr {$along + [lindex [edge_coordinates $edge $x $y] 0] / 2.0}]
        }
        lappend port_order [list $index $along]
    }
    set port_order [lsort -real -index 1 $port_order]
    set units [lsort -real -index 0 $units]
    set remaining $total
    set position 0
    for {set strip 0} {$strip < $chains} {incr strip} {
        set target [expr {($remaining + $chains - $strip - 1) / ($chains - $strip)}]
        set strip_units {}
        set count 0
        while {$count < $target && $position < [llength $units]} {
            set unit [lindex $units $position]
            lappend strip_units $unit
            incr count [llength [lindex $unit 2]]
            incr position
        }
        incr remaining -$count
        set index [lindex $port_order $strip 0]
        lassign [center [[$block findBTerm scan_in\[$index\]] getBBox]] x y
        set start_along [lindex [edge_coordinates $edge $x $y] 0]
        dict set chain_flops $index [list $clock [order_strip $strip_units $start_along]]
    }
}

# Place a new buffer at a port
# The cell is put inside the core next to the pin and legalized afterwards.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
proc place_at_port {inst port} {
    global dbu core
    lassign [center [$port getBBox]] x y
    set master [$inst getMaster]
    set x [expr {round($x * $dbu) - [$master getWidth] / 2}]
    set y [expr {round($y * $dbu) - [$master getHeight] / 2}]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Remove the constant that the RTL ties to a scan output
# Only a tie cell behind buffers is accepted. Each buffer is removed, and so is the tie cell once it
# drives nothing.
proc remove_tie {port} {
    set net [$port getNet]
    set driver [net_driver $net]
    while {$driver ne ""} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            odb::dbInst_destroy $inst
            if {[llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
            return
        }
        if {![string match BUF* $master]} {
            puts "\[scan\] error: [$port getName] is driven by [$inst getName] ($master), not by a tie"
            exit 1
        }
        set input_net [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {[llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
        set net $input_net
        if {[llength [$net getITerms]] > 1} {
            return
        }
        set driver [net_driver $net]
    }
    puts "\[scan\] error: [$port getName] has no tie driver"
    exit 1
}

# Stitch each chain from its input buffer to its output buffer
# SDFH has only QN, so SI of each flop takes QN of the one before and the chain inverts at every flop.
set added 0
set wire_lengths [dict create]
foreach index [lsort -integer [dict keys $chain_flops]] {
    lassign [dict get $chain_flops $index] clock flops
    set in_port [$block findBTerm scan_in\[$index\]]
    set out_port [$block findBTerm scan_out\[$index\]]

    set in_buffer [odb::dbInst_create $block $buffer_master input_scan_in${index}_buffer]
    [$in_buffer findITerm A] connect [$in_port getNet]
    set net [odb::dbNet_create $block scan_in${index}_buffered]
    [$in_buffer findITerm Y] connect $net
    place_at_port $in_buffer $in_port
    incr added

    lassign [center [$in_port getBBox]] last_x last_y
    set length 0.0
    foreach inst $flops {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$inst getName]_scan_out]
            $output connect $net
        }
        lassign [center [$inst getBBox]] x y
        set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
    }

    remove_tie $out_port
    set out_buffer [odb::dbInst_create $block $buffer_master output_scan_out${index}_buffer]
    [$out_buffer findITerm A] connect $net
    [$out_buffer findITerm Y] connect [$out_port getNet]
    place_at_port $out_buffer $out_port
    incr added
    lassign [center [$out_port getBBox]] x y
    dict set wire_lengths $index [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
}

# Refuse a flop left on its own loop
set looped 0
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL" && [$scan_input getNet] eq [[$inst findITerm QN] getNet]} {
        if {$looped < 10} {
            puts "\[scan\] error: [$inst getName] is on no chain"
        }
        incr looped
    }
}
if {$looped > 0} {
    puts "\[scan\] error: $looped flops are on no chain"
    exit 1
}

# Legalize the port buffers
detailed_placement
set violations [check_placement -verbose -report_file_name $out_dir/reports/3_2_scan_violations.rpt]
if {$violations > 0} {
    puts "\[scan\] error: $violations placement violations"
    exit 1
}
puts "\[scan\] added $added port buffers and legalized"

# Report the chains
puts [format "\[scan\] %-5s %-8s %6s %10s  %s" chain clock flops "wire um" "first flop, last flop"]
foreach index [lsort -integer [dict keys $chain_flops]] {
    lassign [dict get $chain_flops $index] clock flops
    puts [format "\[scan\] %-5d %-8s %6d %10.1f  %s, %s" $index $clock [llength $flops] \
        [dict get $wire_lengths $index] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

write_db $out_dir/3_2_scan.odb.part
file rename -force $out_dir/3_2_scan.odb.part $out_dir/3_2_scan.odb
puts "\[scan\] wrote $out_dir/3_2_scan.odb"
