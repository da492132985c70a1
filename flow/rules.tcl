# Design rules for every repair step

# Hold fanout and transition below the Liberty limits
# Repair works on estimated wires, and in run T4 a reset net of 94 loads on one buffer met the 320 ps
# limit by estimate and missed it by 76 ps once extracted. A fanout of 32 makes repair build a placed
# tree on such nets, and the 280 ps transition leaves 40 ps for the step to extracted wires.
set rule_max_fanout 32
set rule_max_transition 280

# Keep clock gates as the tree was built
# Repair cloned and resized clock gates in run T2, which moved them out of the tree that was balanced
# around them. They are held as they are, and repair_timing skips gate cloning.
proc apply_design_rules {} {
    set_max_fanout $::rule_max_fanout [current_design]
    set_max_transition $::rule_max_transition [current_design]
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates [$inst getName]
        }
    }
    if {[llength $gates]} {
        set_dont_touch [get_cells $gates]
    }
    return [llength $gates]
}
