# Timing ECO on the routed database

source flow/platform.tcl
set_thread_count $::env(THREADS)
set out_dir $::env(LEVEL_DIR)
set report_dir $out_dir/reports
set design $::env(FLOW_DESIGN)
set sdc_file $::env(SDC_FILE)
set start_time [clock seconds]
set max_layer [expr {$design eq "sll_top" ? "M7" : "M6"}]
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "repair"}]
set input [expr {$step eq "measure" ? $::env(ECO_INPUT) : "$out_dir/5_route.odb"}]
puts "\[route\] $design, ECO $step on $input, $::env(THREADS) threads"

# Read the views at the slow and fast corners
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1212
suppress_message STA 1111
define_corners SS FF
foreach corner {SS FF} {
    foreach lib $lib_files($corner) {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $sram_lib
    if {$design eq "sll_top"} {
        read_liberty -corner $corner $::env(LANE_VIEWS)/sll_lane_[string tolower $corner].lib
    }
}
read_db $input
set block [ord::get_db_block]
source $set_rc_tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_dont_use [concat $platform_dont_use {DFFHQx4_* DFFLQx4_* ICG* SDF*}]
set ::clock_tree_built 1
set modes {func bist shift}
if {$design eq "sll_top"} {
    set case_pins [concat [get_ports {scan_en scan_mode}] [get_pins -hierarchical *u_bist_sel_buf/Y]]
} else {
    set case_pins [get_ports {scan_en scan_mode bist_sel}]
}

# Rename nets that carry an instance's name
# The readers of the SPEF take such a net for the instance and drop its parasitics, which hides the
# clock trunks. The renaming is the one that finish.tcl applies, so both sessions agree on the names.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
        continue
    }
    set suffix 0
    while {[$block findNet ${name}_net$suffix] ne "NULL" || [$block findInst ${name}_net$suffix] ne "NULL"} {
        incr suffix
    }
    $net rename ${name}_net$suffix
    incr renamed
}

# Count the slew or capacitance misses of one kind at one corner
# Every line of the report other than its title and table header must name a violating pin.
proc count_misses {check corner} {
    utl::redirectStringBegin
    report_check_types $check -violators -scenes [sta::find_scene $corner]
    set text [utl::redirectStringEnd]
    set count 0
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^(max slew|max capacitance|Pin\s+Limit|-+)} $line]} {
            continue
        }
        if {![regexp {\(VIOLATED\)$} $line]} {
            puts "\[route\] error: unparsed line in the $check report: $line"
            exit 1
        }
        incr count
    }
    return $count
}

if {$step eq "measure"} {

    # Check the wiring, then extract and time every mode
    # This runs in a session of its own, because extraction rewrites every wire of the database in
    # memory and drops the router's patches, which is also why the wiring is checked first. The SPEF
    # is read after each SDC, as in finish.tcl.
    set label $::env(ECO_LABEL)
    set spef $out_dir/5_3_eco_$label.spef
    drt::check_drc -output_file $report_dir/5_3_eco_$label.drc
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    set lines {}
    foreach mode $modes {
        foreach pin $case_pins {
            unset_case_analysis $pin
        }
        set ::env(SIGNOFF_MODE) $mode
        read_sdc $sdc_file
        foreach corner {SS FF} {
            read_spef -corner $corner $spef
        }
        foreach corner {SS FF} {
            set scene [sta::find_scene $corner]
            set line [format "%-5s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance misses" \
                $mode $corner [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
                [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
                [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
                [count_misses -max_slew $corner] [count_misses -max_capacitance $corner]]
            puts "\[check\] 5_3_eco $label: $line"
            lappend lines $line
        }
    }
    set channel [open $report_dir/5_3_eco_$label.timing w]
    puts $channel [join $lines "\n"]
    close $channel
    exit
}

# Measure a database in a session of its own and read back its timing lines
proc measure {database label} {
    global report_dir
    file delete $report_dir/5_3_eco_$label.timing
    set ::env(ECO_STEP) measure
    set ::env(ECO_INPUT) $database
    set ::env(ECO_LABEL) $label
    if {[catch {exec [info nameofexecutable] -no_init -exit [info script] >@ stdout 2>@ stderr} message]} {
        puts "\[route\] error: the $label measurement failed: $message"
        exit 1
    }
    unset ::env(ECO_STEP) ::env(ECO_INPUT) ::env(ECO_LABEL)
    set figures {}
    if {[file exists $report_dir/5_3_eco_$label.timing]} {
        set channel [open $report_dir/5_3_eco_$label.timing]
        foreach line [split [string trim [read $channel]] "\n"] {
            if {![regexp {^(\w+)\s+(SS|FF) setup WNS (\S+) ps TNS (\S+) ps, hold WNS (\S+) ps, (\d+) slew and (\d+) capacitance misses$} \
                $line -> mode corner setup tns hold slews caps]} {
                puts "\[route\] error: unparsed timing line: $line"
                exit 1
            }
            dict set figures "$mode $corner" [list $setup $tns $hold $slews $caps $line]
        }
        close $channel
    }
    if {[dict size $figures] != 6} {
        puts "\[route\] error: the $label measurement gave [dict size $figures] of 6 mode and corner lines"
        exit 1
    }
    return $figures
}
set report_lines [list "$design ECO on 5_route.odb"]
if {$renamed > 0} {
    lappend report_lines "$renamed nets that carried an instance's name renamed as in finish.tcl"
}

# Take the fillers out
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        incr fillers
    }
}
if {$fillers > 0} {
    remove_fillers
    lappend report_lines "$fillers fillers removed"
}

# Read the constraints of one mode
# A new SPEF is read once, after the SDC. Later SDC reads keep the parasitics, and reading the SPEF
# again would put the old wiring back on nets that repair has changed. Nets that repair changes are
# estimated as Steiner trees from placement.
proc read_mode {mode} {
    global sdc_file case_pins spef
    foreach pin $case_pins {
        unset_case_analysis $pin
    }
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $sdc_file
    if {$spef ne ""} {
        estimate_parasitics -placement
        foreach corner {SS FF} {
            read_spef -corner $corner $spef
        }
        est::set_parasitics_src placement
        set spef ""
    }
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc cell_table {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Attach the held wires and compare them with the recorded signature
proc attach_wires {} {
    global wires block signature
    set check 0
    dict for {name wire} $wires {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            puts "\[route\] error: held net $name has a new wire"
            exit 1
        }
        $wire attach $net
        incr check [expr {[$wire count] * 7 + [$wire length]}]
    }
    if {$check != $signature} {
        puts "\[route\] error: held wires changed ($signature, $check)"
        exit 1
    }
}

# Read the markers of a wiring check
# Each marker is kept as its type, its nets and its box, so that two checks can be compared.
proc drc_markers {file} {
    if {![file exists $file]} {
        puts "\[route\] error: no wiring check report $file"
        exit 1
    }
    set channel [open $file]
    set markers {}
    set marker {}
    foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {[regexp {^violation type: (.+)$} $line -> type]} {
            set marker [list $type]
        } elseif {[regexp {^srcs: (.*)$} $line -> sources] && [llength $marker] == 1} {
            lappend marker $sources
        } elseif {[regexp {^bbox = (.+)$} $line -> box] && [llength $marker] == 2} {
            lappend markers [list {*}$marker $box]
            set marker {}
        } elseif {$line ne ""} {
            puts "\[route\] error: unparsed line in $file: $line"
            exit 1
        }
    }
    close $channel
    return $markers
}

# Find what a measurement misses, or meets with less setup slack than a floor in ps
proc misses {figures {setup_floor 0}} {
    set missed {}
    dict for {key values} $figures {
        lassign $values setup tns hold slews caps
        if {$setup < $setup_floor || $hold < 0 || $slews > 0 || $caps > 0} {
            lappend missed $key
        }
    }
    return $missed
}

# List the sizes and faster flavors of a cell
# The kit names a cell by function, drive and flavor (NAND2x1p5_ASAP7_75t_SL). A candidate keeps the
# function, has the same or one of the next three drives, and the same or a faster flavor.
proc size_candidates {master} {
    global library_cells dont_use_patterns
    if {![regexp {^([A-Za-z0-9]+?)x(p?[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_(L|SL|R)$} $master -> function drive flavor]} {
        return {}
    }
    set speed {R 0 L 1 SL 2}
    set family {}
    foreach name $library_cells {
        if {[regexp "^${function}x(p?\[0-9\]+(?:p\[0-9\]+)?f?)_ASAP7_75t_(L|SL|R)\$" $name -> other_drive other_flavor]} {
            set strength [string map {p . f {}} $other_drive]
            if {[string index $strength 0] eq "."} {
                set strength 0$strength
            }
            lappend family [list $name $strength $other_flavor]
        }
    }
    set own [string map {p . f {}} $drive]
    if {[string index $own 0] eq "."} {
        set own 0$own
    }
    set larger [lsort -real -unique [lmap member $family {
        if {[lindex $member 1] > $own} {lindex $member 1} else continue
    }]]
    set limit [expr {[llength $larger] ? [lindex $larger [expr {min(2, [llength $larger] - 1)}]] : $own}]
    set candidates {}
    foreach member $family {
        lassign $member name strength other_flavor
        if {$name eq $master || $strength < $own || $strength > $limit \
                || [dict get $speed $other_flavor] < [dict get $speed $flavor]} {
            continue
        }
        set allowed 1
        foreach pattern $dont_use_patterns {
            if {[string match $pattern $name]} {
                set allowed 0
            }
        }
        if {$allowed} {
            lappend candidates $name
        }
    }
    return $candidates
}

# Size the cells of the worst path, one move at a time
# replace_cell keeps each net's extracted parasitics, so every move is judged on the extraction. A move
# is kept when it raises the worst slack, or the total without lowering the worst, and leaves hold at
# the fast corner no lower than before or than the hold margin.
proc size_worst_path {mode} {
    global setup_margin hold_margin
    set setup_scene [sta::find_scene SS]
    set hold_scene [sta::find_scene FF]
    for {set move 1} {$move <= 20} {incr move} {
        set worst [sta::worst_slack_scene $setup_scene max]
        if {$worst * 1e12 >= $setup_margin} {
            return
        }
        set total [sta::total_negative_slack_scene_cmd $setup_scene max]
        set hold_floor [expr {min([sta::worst_slack_scene $hold_scene min], $hold_margin * 1e-12)}]
        set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -scenes $setup_scene] 0]
        set best {}
        foreach pin [[$path_end path] pins] {
            if {![$pin is_driver] || [$pin is_top_level_port]} {
                continue
            }
            set inst [$pin instance]
            set db_inst [sta::sta_to_db_inst $inst]
            if {[$db_inst isDoNotTouch]} {
                continue
            }
            set master [[$db_inst getMaster] getName]
            foreach candidate [size_candidates $master] {
                if {![replace_cell $inst $candidate]} {
                    continue
                }
                set slack [sta::worst_slack_scene $setup_scene max]
                if {$slack > $worst + 1e-14 || $slack > $worst - 1e-14 \
                        && [sta::total_negative_slack_scene_cmd $setup_scene max] > $total + 1e-14} {
                    if {[sta::worst_slack_scene $hold_scene min] >= $hold_floor} {
                        set worst $slack
                        set total [sta::total_negative_slack_scene_cmd $setup_scene max]
                        set best [list $inst $master $candidate]
                    }
                }
                replace_cell $inst $master
            }
        }
        if {$best eq ""} {
            return
        }
        lassign $best inst master candidate
        replace_cell $inst $candidate
        puts [format "\[route\] %s: sized %s from %s to %s, worst setup %.1f ps" $mode [get_full_name $inst] \
            $master $candidate [expr {$worst * 1e12}]]
    }
}

# Read the extraction again
# Nets whose pins have not changed get their extracted parasitics back, which repair had replaced by
# estimates, and the others are estimated again. The whole design is estimated first, because repair
# refuses to start while nets that replace_cell changed wait for an estimate (EST-0104).
proc reanchor {} {
    global first_spef old_pins block
    estimate_parasitics -placement
    foreach corner {SS FF} {
        read_spef -corner $corner $first_spef
    }
    est::set_parasitics_src placement
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [net_pins $net]} {
            est::estimate_parasitic_net [sta::find_net $name]
        }
    }
}

# Measure the routed database
set before [measure $input before]
set after $before
set first_spef $out_dir/5_3_eco_before.spef
set spef $first_spef
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]
set hold_margin 5
set library_cells [lsort -unique [lmap cell [get_lib_cells */*] {get_name $cell}]]
set dont_use_patterns [concat $platform_dont_use {DFFHQx4_* DFFLQx4_* ICG* SDF*}]
set first_cells [cell_table]
set changed_nets {}
set markers 0
set new_markers {}

# Repair below the setup margin too
# The top's flat timing of a lane's chain end at a scan output reads about 13 ps below its timing on
# the lanes' Liberty views, so a top that only meets setup here can miss it flat.
if {[llength [misses $before $setup_margin]] > 0} {
    read_mode func

    # Hold the clock network
    # Clock gates, and every cell on a clock net, keep their master and place, so no clock net changes.
    set touched {}
    set clock_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        lappend clock_nets [$net getName]
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend touched $net
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend touched $inst
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend touched $inst
        }
    }
    puts "\[route\] [llength $clock_nets] clock nets and their cells held"

    # Record the netlist and placement
    set old_pins [dict create]
    foreach net [$block getNets] {
        dict set old_pins [$net getName] [net_pins $net]
    }
    set old_cells [cell_table]

    # Detach the routed wires
    # On a routed design, repair_timing builds new nets from global routes, and the routed database
    # does not hold a complete one for every net (RSZ-0074). The wires stay detached until routing is
    # done, and timing reads the SPEF meanwhile.
    set wires [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $wire detach
            dict set wires [$net getName] $wire
        }
    }
    est::set_parasitics_src placement
    global_route -start_incremental

    # Repair setup by sizing on the worst paths
    # The port budgets come out a few ps more lenient here than in a fresh session, because the SDC
    # has been read before, and the margin covers that.
    foreach mode $modes {
        read_mode $mode
        size_worst_path $mode
    }
    suppress_message STA 1651
    suppress_message STA 1652
    reanchor

    # Repair the rest of setup with buffers
    # repair_timing estimates every net that it changes as a Steiner tree, which was 15 to 20 ps
    # optimistic on the long nets of the port map, so the extraction is read again afterwards.
    foreach mode $modes {
        read_mode $mode
        set worst [expr {[sta::worst_slack_scene [sta::find_scene SS] max] * 1e12}]
        if {$worst >= $setup_margin} {
            continue
        }
        puts [format "\[route\] %s: repairing setup with buffers from %.1f ps" $mode $worst]
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
            -skip_buffer_removal
    }

    # Repair slew and capacitance with the test controls free
    # Sign-off holds every pin to the Liberty limits in every mode, the static test controls included.
    foreach pin $case_pins {
        unset_case_analysis $pin
    }
    repair_design -slew_margin 10 -cap_margin 10
    reanchor

    # Repair hold
    foreach mode {shift bist func} {
        read_mode $mode
        set worst [expr {min([sta::worst_slack_scene [sta::find_scene SS] min], \
            [sta::worst_slack_scene [sta::find_scene FF] min]) * 1e12}]
        if {$worst >= $hold_margin} {
            continue
        }
        puts [format "\[route\] %s: repairing hold from %.1f ps" $mode $worst]
        repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 2 -skip_pin_swap \
            -skip_gate_cloning
    }
    foreach object $touched {
        $object setDoNotTouch 0
    }

    # List the changed cells
    set resized {}
    set added {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $old_cells $name]} {
            lappend added $inst
        } elseif {[lindex [dict get $old_cells $name] 0] ne [[$inst getMaster] getName]} {
            lappend resized $inst
        }
    }
    puts "\[route\] [llength $resized] cells resized, [llength $added] added"
    foreach inst [concat $resized $added] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            puts "\[route\] error: clock gate [$inst getName] changed"
            exit 1
        }
    }

    # Legalize the changed and new cells alone
    set held_cells {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized && $inst ni $added} {
            $inst setPlacementStatus LOCKED
            lappend held_cells $inst
        }
    }
    if {[llength $resized] + [llength $added] > 0} {
        detailed_placement
    }
    foreach inst $held_cells {
        $inst setPlacementStatus PLACED
    }
    set violations [check_placement -verbose -report_file_name $report_dir/5_3_eco_placement.rpt]
    if {$violations > 0} {
        puts "\[route\] error: $violations placement violations"
        exit 1
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $old_cells $name] || $inst in $resized} {
            continue
        }
        lassign [dict get $old_cells $name] master location orient
        if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            puts "\[route\] error: unchanged cell $name moved"
            exit 1
        }
    }

    # Find the nets to route again
    # A net is routed again when its pins changed, or when a cell on it was resized or moved.
    set changed_cells [dict create]
    foreach inst [concat $resized $added] {
        dict set changed_cells [$inst getName] 1
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set changed [expr {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [net_pins $net]}]
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
                set changed 1
            }
        }
        if {$changed} {
            if {[$net getSigType] eq "CLOCK" || $name in $clock_nets} {
                puts "\[route\] error: clock net $name would be routed again"
                exit 1
            }
            lappend changed_nets $net
        }
    }
    puts "\[route\] [llength $changed_nets] nets to route again"

    # Take the wires of the changed nets
    # Nets that repair removed leave a detached wire, which goes too.
    foreach net $changed_nets {
        set name [$net getName]
        if {[dict exists $wires $name]} {
            odb::dbWire_destroy [dict get $wires $name]
            dict unset wires $name
        }
    }
    dict for {name wire} $wires {
        if {[$block findNet $name] eq "NULL"} {
            odb::dbWire_destroy $wire
            dict unset wires $name
        }
    }
    set signature 0
    dict for {name wire} $wires {
        incr signature [expr {[$wire count] * 7 + [$wire length]}]
    }
    global_route -end_incremental
}

if {[llength $changed_nets] > 0} {

    # Hold every other wire as special wiring
    # The detailed router rips up and routes again every net that it can see, in the first iteration
    # and across the whole die. So each unchanged net's wire is copied shape by shape into special
    # wiring, which the router treats as fixed, and the copy is removed after routing. Their guides
    # are set aside too, since the router rejects guides on special nets. The router keeps its own
    # copy of the design between runs, so a session routes once.
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set iterator [odb::new_dbWirePathItr]
    set held_guides [dict create]
    dict for {name wire} $wires {
        set net [$block findNet $name]
        set special [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lassign [$shape getViaXY] x y
                    odb::dbSBox_create $special $via $x $y NONE
                } else {
                    set box [$shape getBox]
                    odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                }
            }
        }
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        dict set held_guides $name $guides
        $net clearGuides
        $net setSpecial
    }
    puts "\[route\] [dict size $wires] wires held"

    # Drop the stored access points
    # The router rewrites them after routing and crashes on those of pins that it did not access.
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
    }

    # Route the changed nets in detail
    set drc_report $report_dir/5_3_eco_drc.rpt
    file delete $drc_report
    if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
        write_db $out_dir/5_3_eco_failed.odb
        puts "\[route\] error: detailed routing stopped: $message, database kept as $out_dir/5_3_eco_failed.odb"
        exit 1
    }
    set markers [detailed_route_num_drvs]

    # Put the held wires and guides back
    dict for {name guides} $held_guides {
        set net [$block findNet $name]
        $net destroySWires
        $net clearSpecial
        foreach guide [lreverse $guides] {
            lassign $guide layer via_layer x1 y1 x2 y2 congested jumper term
            set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
            $restored setIsJumper $jumper
            $restored setIsConnectedToTerm $term
        }
    }
    attach_wires

    # Count the router's markers
    if {![file exists $drc_report]} {
        puts "\[route\] error: no marker report from the router"
        exit 1
    }
    set channel [open $drc_report]
    set reported [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    if {$reported != $markers} {
        puts "\[route\] error: the router counts $markers markers and its report $reported"
        exit 1
    }
    puts "\[check\] 5_3_eco: $markers DRC markers after routing"
    if {$markers > 0} {
        write_db $out_dir/5_3_eco_drc.odb
        puts "\[route\] error: $markers DRC markers, database kept as $out_dir/5_3_eco_drc.odb"
        exit 1
    }

    # Check that every net is connected
    set open_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            lappend open_nets [$net getName]
        }
    }
    if {[llength $open_nets] > 0 || ![design_is_routed -verbose]} {
        puts "\[route\] error: [llength $open_nets] nets without wires: [lrange $open_nets 0 9]"
        exit 1
    }

    # Write the database and measure it
    write_db $out_dir/5_3_eco.odb.part
    set after [measure $out_dir/5_3_eco.odb.part after]
    file delete $out_dir/5_3_eco_after.spef

    # Compare the wiring checks before and after
    # The checker reports markers on the routed database that the router's own count leaves out, so
    # the new ones are listed rather than judged.
    set old_markers [dict create]
    foreach marker [drc_markers $report_dir/5_3_eco_before.drc] {
        dict set old_markers [list [lindex $marker 0] [lindex $marker 2]] 1
    }
    set new_markers {}
    foreach marker [drc_markers $report_dir/5_3_eco_after.drc] {
        if {![dict exists $old_markers [list [lindex $marker 0] [lindex $marker 2]]]} {
            lappend new_markers $marker
        }
    }
    puts "\[check\] 5_3_eco: wiring check [dict size $old_markers] markers before, [llength $new_markers] new after"

} else {

    # Write the unchanged database
    if {[info exists wires]} {
        attach_wires
    }
    write_db $out_dir/5_3_eco.odb.part
}
file delete $first_spef

# Report the changes and the timing before and after
set last_cells [cell_table]
set resized 0
set added 0
set removed 0
set cell_lines {}
dict for {name cell} $last_cells {
    set master [lindex $cell 0]
    if {![dict exists $first_cells $name]} {
        incr added
        lappend cell_lines "added $name $master"
    } elseif {[lindex [dict get $first_cells $name] 0] ne $master} {
        incr resized
        lappend cell_lines "resized $name [lindex [dict get $first_cells $name] 0] to $master"
    }
}
dict for {name cell} $first_cells {
    if {![dict exists $last_cells $name]} {
        incr removed
        lappend cell_lines "removed $name [lindex $cell 0]"
    }
}
if {[llength [misses $before $setup_margin]] == 0} {
    lappend report_lines "nothing to repair, so the database is the routed one and its timing is as before"
} elseif {[llength $changed_nets] == 0} {
    lappend report_lines "repair changed nothing, so the database is the routed one and its timing is as before"
}
lappend report_lines [format "%d cells resized, %d added, %d removed, %d nets routed again, %d router markers" \
    $resized $added $removed [llength $changed_nets] $markers]
set report_lines [concat $report_lines $cell_lines]
foreach net $changed_nets {
    lappend report_lines "routed again [$net getName]"
}
if {[llength $changed_nets] > 0} {
    lappend report_lines "wiring check (check_drc): [llength $new_markers] markers that the input did not have"
}
foreach marker $new_markers {
    lappend report_lines "new marker [join $marker {, }]"
}
set worse {}
foreach key [dict keys $before] {
    lassign [dict get $before $key] setup tns hold slews caps line
    lassign [dict get $after $key] new_setup new_tns new_hold new_slews new_caps new_line
    lappend report_lines "before $line" "after  $new_line"
    if {$new_setup < min($setup, 0) - 0.05 || $new_hold < min($hold, $hold_margin) - 0.05 || $new_slews > $slews \
            || $new_caps > $caps} {
        lappend worse $key
    }
}
set missed [misses $after]
if {[llength $missed] > 0} {
    lappend report_lines "still missed in [join $missed {, }]"
    puts "\[check\] 5_3_eco: still missed in [join $missed {, }]"
}
lappend report_lines [format "run time %d s" [expr {[clock seconds] - $start_time}]]
set channel [open $report_dir/5_3_eco.rpt w]
puts $channel [join $report_lines "\n"]
close $channel

# Keep the database only if no mode and corner got worse
if {[llength $worse] > 0} {
    puts "\[route\] error: timing got worse in [join $worse {, }], see $report_dir/5_3_eco.rpt"
    exit 1
}
file rename -force $out_dir/5_3_eco.odb.part $out_dir/5_3_eco.odb
puts "\[route\] wrote $out_dir/5_3_eco.odb in [expr {[clock seconds] - $start_time}] s"
