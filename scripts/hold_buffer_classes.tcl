# Count the hold buffers of a database by what they drive and by chain step
# Usage: HOLD_DB=build/sll_top/5_1_grt.odb [HOLD_LANE_LEF=build/sll_lane/abstract/sll_lane.lef] \
#   openroad -no_init -exit scripts/hold_buffer_classes.tcl
# A hold buffer is an instance whose last name is hold with a number, as make power-breakdown counts
# them. Each scan flop's SI pin is traced back through hold buffers and other buffers to the flop or
# port before it, and the step is classed as within one clock leaf, between leaves of one clock-gate
# branch, between branches, or from a scan_in port. Gate branches are found by walking the clock net
# up through buffers and inverters to an ICG cell.

source flow/platform.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
if {[info exists ::env(HOLD_LANE_LEF)]} {
    read_lef $::env(HOLD_LANE_LEF)
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_hold {inst} {
    return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc gate_of {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst getName]
        }
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Hold buffers by their loads
set total 0
set loads [dict create SI 0 D 0 other 0 hold 0]
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    incr total
    set kind other
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[is_hold $load]} {
            set kind hold
        } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] in {SI D}} {
            set kind [[$iterm getMTerm] getName]
        } else {
            set kind other
        }
    }
    dict incr loads $kind
}

# Chain steps and the hold buffers ahead of their SI pins
set steps [dict create]
foreach kind {leaf branch gates scan_in} {
    dict set steps $kind [list 0 0 0]
}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm SI] getNet]
    set buffers 0
    set source ""
    set port 0
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            set port [expr {[llength [$net getBTerms]] > 0}]
            break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[is_hold $cell]} {
            incr buffers
            set net [[$cell findITerm A] getNet]
            continue
        }
        if {[string match BUF* $master] || [string match INV* $master]} {
            set net [[$cell findITerm A] getNet]
            continue
        }
        if {[string match SDF* $master] || [string match DFF* $master]} {
            set source $cell
        }
        break
    }
    if {$port} {
        set kind scan_in
    } elseif {$source eq ""} {
        puts "hold_buffer_classes: error: the SI pin of [$inst getName] traces to neither a flop nor a port"
        exit 1
    } else {
        set launch [[$source findITerm CLK] getNet]
        set capture [[$inst findITerm CLK] getNet]
        if {$launch eq $capture} {
            set kind leaf
        } elseif {[gate_of $launch] eq [gate_of $capture]} {
            set kind branch
        } else {
            set kind gates
        }
    }
    lassign [dict get $steps $kind] count buffered held
    dict set steps $kind [list [incr count] [expr {$buffered + ($buffers > 0)}] [expr {$held + $buffers}]]
}

puts "hold_buffer_classes: $total hold buffers in [$block getName]"
puts "hold_buffer_classes: driving SI [dict get $loads SI], D [dict get $loads D], other logic or a block pin [dict get $loads other], another hold buffer [dict get $loads hold]"
foreach {kind label} {leaf "within one clock leaf" branch "between leaves of one clock-gate branch" \
    gates "between clock-gate branches" scan_in "from a scan_in port"} {
    lassign [dict get $steps $kind] count buffered held
    puts [format "hold_buffer_classes: chain steps %-42s %5d steps, %5d buffered, %5d hold buffers" $label $count $buffered $held]
}
