# Slow clock tree with a tight clock slew limit

source constraints/[current_design].sdc

# Scale every late cell delay by 2.5, which pushes the tree past the 595 ps insertion cap
set_timing_derate -late -cell_delay 2.5

# Limit the clock-path slew to 20 ps, below what any ASAP7 tree gives at its sinks
set_max_transition 20 -clock_path [get_clocks clk]

# Cut the clock through one clock gate, in lane 2 when the lanes are linked in
set gates [lsort [lmap gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {get_full_name $gate}]]
set lane_gates [lsearch -all -inline -glob $gates u_lane2/*]
set cut [lindex [expr {[llength $lane_gates] ? $lane_gates : $gates}] 0]
set_disable_timing -from CLK -to GCLK [get_cells $cut]
