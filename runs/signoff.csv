name,figure,value
partition,bench_cycles_per_token,4096
partition,bench_lanes,2
partition,cell_area_um2,5503.88
partition,core_area_um2,34427.4
partition,die_area_um2,35243.8
partition,excepted_endpoints,0
partition,exceptions,3
partition,hold_slack_ns,0.006651
partition,period_ns,1.176
partition,power_mw,98.2281
partition,setup_slack_ns,0.08607
partition,synth_cells,29102
partition,timed_endpoints,33518
partition,wire_length_um,329733
