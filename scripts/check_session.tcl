# Timing session for the flat and lane checks

source flow/platform.tcl
suppress_msg 1212

set scope $::env(CHECK_SCOPE)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set views $::env(CHECK_VIEWS)
set clock_tree $::env(CHECK_CLOCK_TREE)
set label "$scope $mode $corner"
file mkdir $::env(CHECK_WORK)

proc cannot_run {message} {
    global check_name label
    puts "$check_name: $label cannot run: $message"
    puts "$check_name: $label FAIL"
    exit 1
}

if {$scope ni {flat lane}} {
    cannot_run "CHECK_SCOPE must be flat or lane, not $scope"
}
if {$corner ni $corners} {
    cannot_run "no Liberty list for corner $corner in flow/platform.tcl"
}
set levels [expr {$scope eq "flat" ? {sll_lane sll_top} : {sll_lane}}]
foreach level $levels {
    foreach extension {v spef source} {
        if {![file readable $views/$level.$extension]} {
            cannot_run "missing $views/$level.$extension"
        }
    }
}

# Read the Liberty of the corner
set libraries [concat $lib_files($corner) [list $sram_lib]]
foreach lib $libraries {
    if {![file readable $lib]} {
        cannot_run "missing Liberty $lib"
    }
    read_liberty $lib
}
puts "$check_name: $label read [llength $libraries] Liberty files of corner $corner"

# Link the netlists
foreach level $levels {
    read_verilog $views/$level.v
}
set top [lindex $levels end]
if {[catch {link_design $top} message]} {
    cannot_run "link of $top failed: $message"
}
set lanes {}
if {$scope eq "flat"} {
    foreach lane [get_cells -quiet -filter "ref_name == sll_lane" *] {
        lappend lanes [get_full_name $lane]
    }
    if {[llength $lanes] != 4} {
        cannot_run "found [llength $lanes] sll_lane instances in sll_top, expected 4"
    }
}
puts "$check_name: $label linked $top from [join [lmap level $levels {string cat $views/$level.v}] { and }]"

# Read the parasitics, the top first
# Each lane's copy is then read with its path. Read the other way round, OpenSTA keeps only one side of
# every net that crosses a lane pin.
foreach level $levels {
    set channel [open $views/$level.source]
    set origin($level) [string trim [read $channel]]
    close $channel
}
proc read_parasitics {} {
    global views top lanes
    if {[catch {
        read_spef $views/$top.spef
        foreach lane $lanes {
            read_spef -path $lane $views/sll_lane.spef
        }
    } message]} {
        cannot_run "SPEF read failed: $message"
    }
}
read_parasitics
foreach level $levels {
    puts "$check_name: $label parasitics of $level $origin($level)"
}

# Read the constraints of the mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built $clock_tree
set sdc $::env([expr {$scope eq "flat" ? "CHECK_TOP_SDC" : "CHECK_LANE_SDC"}])
if {![file readable $sdc]} {
    cannot_run "missing SDC $sdc"
}
if {[catch {read_sdc $sdc} message]} {
    cannot_run "SDC $sdc failed: $message"
}
puts "$check_name: $label constraints from $sdc, clocks [expr {$clock_tree ? "propagated" : "ideal, no tree yet"}]"

# Release clock gates held open by scan_en
# The kit's ICG model has a rising CLK to GCLK arc only as a default arc, which OpenSTA disables once SE is
# held at 1, so in shift mode every flop behind a gate would see only the falling edge. Holding SE at 0
# instead enables the default arc again. The gate's delay is the same, and ENA is then timed as a gating
# check.
set held_gates {}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
    set enable [get_pins -quiet [get_full_name $cell]/SE]
    if {$enable ne "" && [sta::pin_sim_logic_value $enable] eq "1"} {
        lappend held_gates $enable
    }
}
if {[llength $held_gates]} {
    set_case_analysis 0 $held_gates
    suppress_msg 1521
    puts "$check_name: $label SE held at 0 instead of 1 on [llength $held_gates] clock gates"
}

# Read the parasitics again
# The SDC's set_load leaves the port nets timed with stale parasitics until the SPEF is read once more.
read_parasitics

# Refuse nets without parasitics
# Drivers that reach no load (the tree builder's dummy loads, unstitched scan inputs) carry no net in
# the SPEF and are let through.
set annotation_file $::env(CHECK_WORK)/annotation_${mode}_$corner.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set channel [open $annotation_file]
set annotation [read $channel]
close $channel
set section ""
set missing {}
set partial {}
set dangling 0
foreach line [split $annotation \n] {
    if {[regexp {^Found [0-9]+ unannotated drivers} $line]} {
        set section whole
        continue
    }
    if {[regexp {^Found [0-9]+ partially unannotated drivers} $line]} {
        set section partial
        continue
    }
    if {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } else {
            set net [get_nets -quiet $name]
        }
        set loads {}
        if {$net ni {"" NULL}} {
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        }
        if {[llength $loads] == 0} {
            incr dangling
        } else {
            lappend missing $name
        }
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
        lappend partial $name
    }
}
if {$section eq ""} {
    cannot_run "unreadable parasitic annotation report"
}
if {[llength $missing] || [llength $partial]} {
    cannot_run "[llength $missing] nets without parasitics and [llength $partial] nets with only part of them, among them [lrange [concat $missing $partial] 0 4]"
}
puts "$check_name: $label every net with a load is annotated ($dangling drivers without loads)"

# Count pin names by partition, for the failure lines
proc partition_counts {names} {
    global lanes scope
    set counts [dict create]
    foreach name $names {
        set partition [lindex [split $name /] 0]
        if {$partition ni $lanes} {
            set partition [expr {$scope eq "flat" ? "spine" : "sll_lane"}]
        }
        dict incr counts $partition
    }
    return [join [lmap partition [lsort [dict keys $counts]] {string cat $partition " " [dict get $counts $partition]}] {, }]
}
