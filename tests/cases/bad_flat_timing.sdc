# Top constraints with margins no path meets

source constraints/sll_top.sdc

# Take 800 ps of the core period for setup and ask 500 ps of hold
set_clock_uncertainty -setup 800 [get_clocks clk]
set_clock_uncertainty -hold 500 [get_clocks clk]
