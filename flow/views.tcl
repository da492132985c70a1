# Timing views and LEF abstract

source flow/platform.tcl
set_thread_count $::env(THREADS)
set out_dir $::env(LEVEL_DIR)
set report_dir $out_dir/reports
set design $::env(FLOW_DESIGN)
set corner $::env(VIEW_CORNER)
set sdc_mode [expr {[info exists ::env(VIEW_SDC_MODE)] ? $::env(VIEW_SDC_MODE) : ""}]
set view_dir $out_dir/views
set start_time [clock seconds]
file mkdir $view_dir
puts "\[views\] $design at $corner from $out_dir/6_final.odb"

# Read one corner only
# With several corners in one session the fast view takes the slow clock-to-output, which hides hold
# at the top.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1212
foreach lib $lib_files($corner) {
    read_liberty $lib
}
read_liberty $sram_lib
if {$design eq "sll_top"} {
    read_liberty $::env(LANE_VIEWS)/sll_lane_[string tolower $corner].lib
}
read_db $out_dir/6_final.odb
set block [ord::get_db_block]

# Write the constraints of one mode for hand-off
# Each mode is written from a session of its own, because read_sdc adds to whatever is loaded. The
# drivers stay in, and the clock arrivals are resolved on the routed tree.
if {$sdc_mode ne ""} {
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $sdc_mode
    read_sdc $::env(SDC_FILE)
    read_spef $out_dir/6_final.spef
    set sdc_out $view_dir/${design}_$sdc_mode.sdc
    write_sdc -digits 3 $sdc_out
    set channel [open $sdc_out]
    set lines [llength [split [read $channel] "\n"]]
    close $channel
    puts "\[check\] views_$sdc_mode: wrote $sdc_out, $lines lines"
    exit
}

# Read the functional constraints and the extracted parasitics
# Under timing_views the SDC sets no driving cell, because write_timing_model would count the clock
# port's driver into every arc. The SPEF is read after the SDC, whose set_load would leave it stale.
set ::timing_views 1
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
read_spef $out_dir/6_final.spef

# Measure the slew at every pin of the clock tree
set worst 0.0
set worst_pin ""
set pins 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        incr pins
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
}
set slew_line [format "%s clock slew at most %.1f ps over %d pins, at %s" $corner $worst $pins $worst_pin]
puts "\[check\] views_$corner: $slew_line"
set channel [open $report_dir/views_$corner.rpt w]
puts $channel $slew_line
close $channel

# Write the timing view
set lib_name ${design}_[string tolower $corner]
write_timing_model -library_name $lib_name -cell_name $design $view_dir/$lib_name.lib.part

# Replace the clock tree path arcs by the mean clock arrival
# write_timing_model drops the SDC derates, and where it picks a lane clock pin by the lane's own tree
# latency it writes the pin's arrival without that latency, so at FF both arcs describe the lane pins
# alone. Each clock pin of the top gets, in both arcs, the mean arrival at the registers that the port
# budgets count from, with the input driver that the hand-off SDC sets.
if {$design eq "sll_top"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk reg_clk}]
    set channel [open $view_dir/$lib_name.lib.part]
    set model [read $channel]
    close $channel
    set registers [::clock_arrival::latencies [::clock_arrival::macros]]
    foreach clock {clk reg_clk} {
        set pins [dict keys [dict get $registers $clock]]
        set half [expr {[[sta::find_clock $clock] time fall] * 1e12}]
        set rise 0.0
        set fall 0.0
        foreach pin $pins {
            set rise [expr {$rise + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
            set fall [expr {$fall + ([get_property $pin arrival_min_fall] + [get_property $pin arrival_max_fall]) / 2 - $half}]
        }
        set rise [format %.5f [expr {$rise / [llength $pins]}]]
        set fall [format %.5f [expr {$fall / [llength $pins]}]]
        set start [string first "pin(\"$clock\")" $model]
        foreach type {min_clock_tree_path max_clock_tree_path} {
            set pattern [string map [list TYPE $type] \
                {(timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\(")[0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[0-9.]+}]
            if {$start < 0 || [regsub -start $start $pattern $model "\\1$rise\\2$fall" model] != 1} {
                puts "\[views\] error: no $type arc on $clock in $lib_name"
                exit 1
            }
        }
        puts "\[check\] views_$corner: $clock clock tree path $rise ps rise, $fall ps fall over [llength $pins] registers"
    }
    set channel [open $view_dir/$lib_name.lib.part w]
    puts -nonewline $channel $model
    close $channel
}
file rename -force $view_dir/$lib_name.lib.part $view_dir/$lib_name.lib
puts "\[views\] wrote $view_dir/$lib_name.lib"

# Write the LEF abstract once
# Every routing layer that the block uses is blocked whole, so the level above routes only over it
# on the layers that it leaves free.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef.part
    file rename -force $view_dir/$design.lef.part $view_dir/$design.lef
    puts "\[views\] wrote $view_dir/$design.lef"
}
puts "\[views\] done in [expr {[clock seconds] - $start_time}] s"
