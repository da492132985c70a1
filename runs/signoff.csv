name,figure,value
sll_lane,bench_bist_done_cycles,2640
sll_lane,bench_lane_mdps,600
sll_lane,cell_area_um2,3402.3
sll_lane,core_area_um2,13682.1
sll_lane,die_area_um2,14199.5
sll_lane,excepted_endpoints,0
sll_lane,exceptions,8
sll_lane,hold_slack_ns,0.005714
sll_lane,period_ns,0.888
sll_lane,power_mw,35.7082
sll_lane,setup_slack_ns,0.021796
sll_lane,synth_cells,21323
sll_lane,timed_endpoints,21660
sll_lane,wire_length_um,141432
