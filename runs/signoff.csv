name,figure,value
partition,bench_cycles_per_token,4096
partition,bench_lanes,2
partition,cell_area_um2,5571.73
partition,core_area_um2,34384.4
partition,die_area_um2,35193.9
partition,excepted_endpoints,17
partition,exceptions,3
partition,hold_slack_ns,0.008622
partition,max_delays_ns,0.926
partition,period_ns,1.176
partition,power_mw,98.3652
partition,setup_slack_ns,0.05447
partition,synth_cells,29171
partition,timed_endpoints,33520
partition,wire_length_um,353434
partition_1ghz,bench_cycles_per_token,4096
partition_1ghz,bench_lanes,2
partition_1ghz,cell_area_um2,5602.15
partition_1ghz,core_area_um2,34384.4
partition_1ghz,die_area_um2,35193.9
partition_1ghz,excepted_endpoints,17
partition_1ghz,exceptions,3
partition_1ghz,hold_slack_ns,0.009836
partition_1ghz,max_delays_ns,0.75
partition_1ghz,period_ns,1
partition_1ghz,power_mw,107.148
partition_1ghz,setup_slack_ns,0.043886
partition_1ghz,synth_cells,28752
partition_1ghz,timed_endpoints,33520
partition_1ghz,wire_length_um,355230
partition_lanes4,bench_cycles_per_token,2048
partition_lanes4,bench_lanes,4
partition_lanes4,cell_area_um2,7055.5
partition_lanes4,core_area_um2,36413.3
partition_lanes4,die_area_um2,37245.1
partition_lanes4,excepted_endpoints,17
partition_lanes4,exceptions,3
partition_lanes4,hold_slack_ns,0.010043
partition_lanes4,max_delays_ns,0.926
partition_lanes4,period_ns,1.176
partition_lanes4,power_mw,103.17
partition_lanes4,setup_slack_ns,0.068178
partition_lanes4,synth_cells,36641
partition_lanes4,timed_endpoints,41830
partition_lanes4,wire_length_um,425343
partition_revb,bench_cycles_per_token,4096
partition_revb,bench_lanes,2
partition_revb,cell_area_um2,5571.73
partition_revb,core_area_um2,34384.4
partition_revb,die_area_um2,35193.9
partition_revb,excepted_endpoints,17
partition_revb,exceptions,3
partition_revb,hold_slack_ns,0.008622
partition_revb,max_delays_ns,0.926
partition_revb,period_ns,1.176
partition_revb,power_mw,98.3596
partition_revb,setup_slack_ns,0.02566
partition_revb,synth_cells,29182
partition_revb,timed_endpoints,33524
partition_revb,wire_length_um,353996
partition_revb_1ghz,bench_cycles_per_token,4096
partition_revb_1ghz,bench_lanes,2
partition_revb_1ghz,cell_area_um2,5602.15
partition_revb_1ghz,core_area_um2,34384.4
partition_revb_1ghz,die_area_um2,35193.9
partition_revb_1ghz,excepted_endpoints,17
partition_revb_1ghz,exceptions,3
partition_revb_1ghz,hold_slack_ns,0.00076
partition_revb_1ghz,max_delays_ns,0.75
partition_revb_1ghz,period_ns,1
partition_revb_1ghz,power_mw,107.146
partition_revb_1ghz,setup_slack_ns,0.044824
partition_revb_1ghz,synth_cells,28779
partition_revb_1ghz,timed_endpoints,33524
partition_revb_1ghz,wire_length_um,355977
slice,bench_cycles_per_token,4096
slice,bench_lanes,2
slice,cell_area_um2,6349.56
slice,core_area_um2,334889
slice,die_area_um2,340000
slice,die_aspect,2.125
slice,excepted_endpoints,360
slice,exceptions,14
slice,hold_slack_ns,0.012195
slice,lane_cycles_per_token,8192
slice,max_delays_ns,11.176
slice,period_ns,1.176
slice,power_mw,793.238
slice,setup_slack_ns,0.056271
slice,synth_cells,25441
slice,timed_endpoints,37167
slice,wire_length_um,500356
slice_1ghz,bench_cycles_per_token,4096
slice_1ghz,bench_lanes,2
slice_1ghz,cell_area_um2,6827.73
slice_1ghz,core_area_um2,334889
slice_1ghz,die_area_um2,340000
slice_1ghz,die_aspect,2.125
slice_1ghz,excepted_endpoints,360
slice_1ghz,exceptions,14
slice_1ghz,hold_slack_ns,0.012421
slice_1ghz,lane_cycles_per_token,8192
slice_1ghz,max_delays_ns,11
slice_1ghz,period_ns,1
slice_1ghz,power_mw,865.118
slice_1ghz,setup_slack_ns,0.006992
slice_1ghz,synth_cells,26421
slice_1ghz,timed_endpoints,37167
slice_1ghz,wire_length_um,549719
slice_lanes4,bench_cycles_per_token,2048
slice_lanes4,bench_lanes,4
slice_lanes4,cell_area_um2,6485.56
slice_lanes4,core_area_um2,356279
slice_lanes4,die_area_um2,369600
slice_lanes4,die_aspect,1.90909
slice_lanes4,excepted_endpoints,360
slice_lanes4,exceptions,14
slice_lanes4,hold_slack_ns,0.012576
slice_lanes4,lane_cycles_per_token,8192
slice_lanes4,max_delays_ns,11.176
slice_lanes4,period_ns,1.176
slice_lanes4,power_mw,832.331
slice_lanes4,setup_slack_ns,0.056169
slice_lanes4,synth_cells,25502
slice_lanes4,timed_endpoints,37167
slice_lanes4,wire_length_um,503513
slice_revb,bench_cycles_per_token,4096
slice_revb,bench_lanes,2
slice_revb,cell_area_um2,6349.56
slice_revb,core_area_um2,334889
slice_revb,die_area_um2,340000
slice_revb,die_aspect,2.125
slice_revb,excepted_endpoints,360
slice_revb,exceptions,14
slice_revb,hold_slack_ns,0.012195
slice_revb,lane_cycles_per_token,8192
slice_revb,max_delays_ns,11.176
slice_revb,period_ns,1.176
slice_revb,power_mw,793.194
slice_revb,setup_slack_ns,0.056271
slice_revb,synth_cells,25441
slice_revb,timed_endpoints,37167
slice_revb,wire_length_um,500356
slice_revb_1ghz,bench_cycles_per_token,4096
slice_revb_1ghz,bench_lanes,2
slice_revb_1ghz,cell_area_um2,6827.73
slice_revb_1ghz,core_area_um2,334889
slice_revb_1ghz,die_area_um2,340000
slice_revb_1ghz,die_aspect,2.125
slice_revb_1ghz,excepted_endpoints,360
slice_revb_1ghz,exceptions,14
slice_revb_1ghz,hold_slack_ns,0.012421
slice_revb_1ghz,lane_cycles_per_token,8192
slice_revb_1ghz,max_delays_ns,11
slice_revb_1ghz,period_ns,1
slice_revb_1ghz,power_mw,865.101
slice_revb_1ghz,setup_slack_ns,0.006992
slice_revb_1ghz,synth_cells,26421
slice_revb_1ghz,timed_endpoints,37167
slice_revb_1ghz,wire_length_um,549719
