name,figure,value
sll_lane,bench_bist_done_cycles,2641
sll_lane,bench_lane_mdps,600
sll_lane,cell_area_um2,3215.17
sll_lane,core_area_um2,13682.1
sll_lane,die_area_um2,14199.5
sll_lane,excepted_endpoints,0
sll_lane,exceptions,8
sll_lane,hold_slack_ns,0.008867
sll_lane,period_ns,0.888
sll_lane,power_mw,19.066
sll_lane,setup_slack_ns,0.024632
sll_lane,synth_cells,20599
sll_lane,timed_endpoints,21800
sll_lane,wire_length_um,150393
sll_top,bench_bist_done_cycles,2641
sll_top,bench_lane_mdps,600
sll_top,cell_area_um2,3584.48
sll_top,core_area_um2,69086
sll_top,die_area_um2,70259.3
sll_top,excepted_endpoints,596
sll_top,exceptions,15
sll_top,hold_slack_ns,0.010155
sll_top,max_delays_ns,0.888
sll_top,period_ns,0.888
sll_top,power_mw,84.6878
sll_top,setup_slack_ns,0.023865
sll_top,synth_cells,19114
sll_top,timed_endpoints,33505
sll_top,wire_length_um,176796
