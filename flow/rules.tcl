# Design rules and repair margins

# Hold fanout and transition below the Liberty limits
# Repair works on estimated wires, and in run T4 a reset net of 94 loads on one buffer met the 320 ps
# limit by estimate and missed it by 76 ps once extracted. A fanout of 32 makes repair build a placed
# tree on such nets, and the 280 ps transition leaves 40 ps for the step to extracted wires.
set rule_max_fanout 32
set rule_max_transition 280

# Set the repair margins of each step
# The setup margins cover the estimated minus extracted slack measured on runs T4 and R3 (the plan's
# Repair margins). Hold buffers keep a setup margin of their own, because in run T4 three of them on a
# shared port trunk took the slack that extraction later took again.
# The hold checks at the SI pins of chain steps within one clock leaf take the *_hold_scan margins,
# measured on that class alone (the plan's Repair margins). At the top, chain steps between two flops
# of different leaves take the *_hold_step margins, above the worst estimate error of that class on the
# routed tops of C5 and W5 (12.74 ps by placement, 11.47 ps by global route); in the lane they keep the
# full margin, since run W9 missed hold on such a step there.
set rule_margins [dict create \
    sll_lane {cts_setup 20 cts_hold 15 cts_hold_step 15 cts_hold_scan 6 cts_hold_setup 20 grt_setup 10 grt_hold 20
        grt_hold_step 20 grt_hold_scan 7 grt_hold_setup 10} \
    sll_top {cts_setup 20 cts_hold 15 cts_hold_step 13 cts_hold_scan 6 cts_hold_setup 20 grt_setup 30 grt_hold 20
        grt_hold_step 12 grt_hold_scan 7 grt_hold_setup 30}]
proc margin {design name} {
    return [dict get $::rule_margins $design $name]
}

# Find the scan flops fed from a flop on their own clock leaf
# Only these chain steps take the scan margin. A step between two leaves has a long uncommon clock
# path, whose estimate error reached 12 ps in run W9, and a step from a scan_in port has the port's
# error, so both keep the full margin. Hold buffers between the two flops are walked through.
proc leaf_scan_flops {} {
    set flops {}
    foreach cell [get_cells -filter "ref_name =~ SDF*"] {
        set inst [sta::sta_to_db_inst $cell]
        set net [[$inst findITerm SI] getNet]
        set source ""
        while {$net ne "NULL"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} {
                break
            }
            set master [[[$driver getInst] getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master]} {
                set net [[[$driver getInst] findITerm A] getNet]
                continue
            }
            if {[string match SDF* $master] || [string match DFF* $master]} {
                set source [$driver getInst]
            }
            break
        }
        if {$source ne "" && [[$source findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
            lappend flops $cell
        }
    }
    return $flops
}

# Find the scan flops fed from a flop on another clock leaf
proc between_scan_flops {} {
    set leaf {}
    foreach cell [leaf_scan_flops] {
        dict set leaf [get_full_name $cell] 1
    }
    set flops {}
    foreach cell [get_cells -filter "ref_name =~ SDF*"] {
        if {[dict exists $leaf [get_full_name $cell]]} {
            continue
        }
        set net [[[sta::sta_to_db_inst $cell] findITerm SI] getNet]
        set source ""
        while {$net ne "NULL"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} {
                break
            }
            set master [[[$driver getInst] getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master]} {
                set net [[[$driver getInst] findITerm A] getNet]
                continue
            }
            if {[string match SDF* $master] || [string match DFF* $master]} {
                set source [$driver getInst]
            }
            break
        }
        if {$source ne ""} {
            lappend flops $cell
        }
    }
    return $flops
}

# Repair hold with one margin for chain steps within a leaf, one for chain steps between leaves and
# another for every other endpoint
# repair_timing takes one hold margin for all endpoints. The SI checks of the chain steps are disabled
# for a first pass at the full margin, then enabled class by class for passes at the smaller margins,
# which every endpoint enabled before already meets.
proc repair_hold {design step buffer_percent} {
    set margin [margin $design ${step}_hold]
    set step_margin [margin $design ${step}_hold_step]
    set scan_margin [margin $design ${step}_hold_scan]
    set setup_margin [margin $design ${step}_hold_setup]
    if {$scan_margin > $step_margin || $step_margin > $margin} {
        error "$design $step: hold margins $scan_margin, $step_margin and $margin ps are not in rising order"
    }
    set scan_flops [leaf_scan_flops]
    puts "\[check\] $design $step: [llength $scan_flops] chain steps within a leaf take the $scan_margin ps hold margin"
    set step_flops [expr {$step_margin < $margin ? [between_scan_flops] : {}}]
    if {[llength $step_flops] > 0} {
        puts "\[check\] $design $step: [llength $step_flops] chain steps between leaves take the $step_margin ps hold margin"
        set_disable_timing -from CLK -to SI [concat $scan_flops $step_flops]
        repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -max_buffer_percent $buffer_percent
        unset_disable_timing -from CLK -to SI $step_flops
        repair_timing -hold -hold_margin $step_margin -setup_margin $setup_margin -max_buffer_percent $buffer_percent
        if {[llength $scan_flops] > 0} {
            unset_disable_timing -from CLK -to SI $scan_flops
        }
        repair_timing -hold -hold_margin $scan_margin -setup_margin $setup_margin -max_buffer_percent $buffer_percent
        return
    }
    if {$scan_margin < $margin && [llength $scan_flops] > 0} {
        set_disable_timing -from CLK -to SI $scan_flops
        repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -max_buffer_percent $buffer_percent
        unset_disable_timing -from CLK -to SI $scan_flops
    }
    repair_timing -hold -hold_margin $scan_margin -setup_margin $setup_margin -max_buffer_percent $buffer_percent
}

# Report the worst hold slack of each class in every mode
proc report_hold_classes {stage} {
    set scan_flops [leaf_scan_flops]
    if {[llength $scan_flops] == 0} {
        puts "\[check\] $stage: no chain step within a leaf"
        return
    }
    set step_flops [between_scan_flops]
    set scan_pins [get_pins -of_objects $scan_flops -filter "name == SI"]
    set step_pins [expr {[llength $step_flops] ? [get_pins -of_objects $step_flops -filter "name == SI"] : {}}]
    foreach mode {func bist shift} {
        read_mode $mode
        set scan_worst 1e6
        foreach pin $scan_pins {
            set scan_worst [expr {min($scan_worst, [get_property $pin slack_min])}]
        }
        set step_worst 1e6
        foreach pin $step_pins {
            set step_worst [expr {min($step_worst, [get_property $pin slack_min])}]
        }
        set_disable_timing -from CLK -to SI [concat $scan_flops $step_flops]
        set other_worst [expr {[sta::worst_slack_cmd min] * 1e12}]
        unset_disable_timing -from CLK -to SI [concat $scan_flops $step_flops]
        puts [format "\[check\] %s: %-5s hold WNS %.1f ps at chain steps within a leaf, %.1f ps at chain steps between leaves, %.1f ps elsewhere" \
            $stage $mode $scan_worst $step_worst $other_worst]
    }
    read_mode func
}

# Keep clock gates as the tree was built
# Repair cloned and resized clock gates in run T2, which moved them out of the tree that was balanced
# around them. Every ICG cell is dont_use, so no repair can size one, and repair_timing skips gate
# cloning. A dont_touch mark would also stop repair from buffering the scan enable into the gates
# (RSZ-3006), so each stage instead compares its clock gates with those it started from and fails on
# any difference.
proc apply_design_rules {} {
    set_max_fanout $::rule_max_fanout [current_design]
    set_max_transition $::rule_max_transition [current_design]
}

proc clock_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            dict set gates [$inst getName] [[$inst getMaster] getName]
        }
    }
    return $gates
}

proc check_clock_gates {stage before} {
    set after [clock_gates]
    if {$after ne $before} {
        puts "\[$stage\] error: clock gates changed in repair, [dict size $before] before and [dict size $after] after"
        exit 1
    }
    puts "\[$stage\] [dict size $after] clock gates unchanged by repair"
}
