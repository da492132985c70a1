# Top constraints with margins no path meets

source constraints/sll_top.sdc

# Take 800 ps of the core period for setup and ask 500 ps of hold
set_clock_uncertainty -setup 800 [get_clocks clk]
set_clock_uncertainty -hold 500 [get_clocks clk]

# Cut the clock through one clock gate of lane 2
set gates [lsort [lmap gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {get_full_name $gate}]]
set_disable_timing -from CLK -to GCLK [get_cells [lindex [lsearch -all -inline -glob $gates u_lane2/*] 0]]
