# Slow clock tree with a tight clock slew limit

source constraints/[current_design].sdc

# Scale every late cell delay by 2.5, which pushes the tree past the 595 ps insertion cap
set_timing_derate -late -cell_delay 2.5

# Limit the clock-path slew to 20 ps, below what any ASAP7 tree gives at its sinks
set_max_transition 20 -clock_path [get_clocks clk]
