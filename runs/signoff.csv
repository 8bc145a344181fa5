name,figure,value
str_carrier,bench_carrier_msym,1211.9
str_carrier,bench_link_msym,4849.1
str_carrier,bench_window_end_ns,22230
str_carrier,bench_window_start_ns,10886
str_carrier,cell_area_um2,14825.3
str_carrier,core_area_um2,22259.3
str_carrier,die_area_um2,22976.9
str_carrier,excepted_endpoints,0
str_carrier,exceptions,2
str_carrier,hold_slack_ns,0.005312
str_carrier,period_ns,0.709
str_carrier,power_mw,80.3978
str_carrier,setup_slack_ns,0.014741
str_carrier,synth_cells,92168
str_carrier,timed_endpoints,38090
str_carrier,wire_length_um,663423
str_carrier_b0,bench_carrier_msym,1211.9
str_carrier_b0,bench_link_msym,4849.1
str_carrier_b0,bench_window_end_ns,22230
str_carrier_b0,bench_window_start_ns,10886
str_carrier_b0,cell_area_um2,14925.2
str_carrier_b0,core_area_um2,22259.3
str_carrier_b0,die_area_um2,22976.9
str_carrier_b0,excepted_endpoints,0
str_carrier_b0,exceptions,2
str_carrier_b0,hold_slack_ns,0.004227
str_carrier_b0,moved_cells_pct,0.014463
str_carrier_b0,period_ns,0.709
str_carrier_b0,power_mw,80.6545
str_carrier_b0,setup_slack_ns,0.012885
str_carrier_b0,synth_cells,92168
str_carrier_b0,timed_endpoints,38090
str_carrier_b0,wire_length_um,664680
str_carrier_c0,bench_carrier_msym,1211.9
str_carrier_c0,bench_link_msym,4849.1
str_carrier_c0,bench_window_end_ns,22230
str_carrier_c0,bench_window_start_ns,10886
str_carrier_c0,cell_area_um2,14950.6
str_carrier_c0,core_area_um2,22259.3
str_carrier_c0,die_area_um2,22976.9
str_carrier_c0,excepted_endpoints,0
str_carrier_c0,exceptions,2
str_carrier_c0,hold_slack_ns,0.004227
str_carrier_c0,moved_cells_pct,0
str_carrier_c0,period_ns,0.709
str_carrier_c0,power_mw,80.5805
str_carrier_c0,setup_slack_ns,0.009637
str_carrier_c0,synth_cells,93977
str_carrier_c0,timed_endpoints,38090
str_carrier_c0,wire_length_um,665647
str_carrier_d0,bench_carrier_msym,1290.2
str_carrier_d0,bench_link_msym,5162.2
str_carrier_d0,bench_window_end_ns,21210.8
str_carrier_d0,bench_window_start_ns,10554.8
str_carrier_d0,cell_area_um2,16535.8
str_carrier_d0,core_area_um2,22489.1
str_carrier_d0,die_area_um2,23210.2
str_carrier_d0,excepted_endpoints,0
str_carrier_d0,exceptions,2
str_carrier_d0,hold_slack_ns,0.005077
str_carrier_d0,period_ns,0.666
str_carrier_d0,power_mw,88.2099
str_carrier_d0,setup_slack_ns,0.007788
str_carrier_d0,synth_cells,95735
str_carrier_d0,timed_endpoints,38090
str_carrier_d0,wire_length_um,652125
str_top,bench_carrier_msym,1211.9
str_top,bench_link_msym,4849.1
str_top,bench_window_end_ns,22230
str_top,bench_window_start_ns,10886
str_top,cell_area_um2,1524.97
str_top,core_area_um2,128050
str_top,die_area_um2,131121
str_top,excepted_endpoints,894
str_top,exceptions,16
str_top,hold_slack_ns,0.005661
str_top,max_delays_ns,10.709
str_top,period_ns,0.709
str_top,power_mw,423.11
str_top,setup_slack_ns,0.017619
str_top,synth_cells,4937
str_top,timed_endpoints,10550
str_top,wire_length_um,196830
str_top_b0,bench_carrier_msym,1211.9
str_top_b0,bench_link_msym,4849.1
str_top_b0,bench_window_end_ns,22230
str_top_b0,bench_window_start_ns,10886
str_top_b0,cell_area_um2,1524.79
str_top_b0,core_area_um2,128050
str_top_b0,die_area_um2,131121
str_top_b0,excepted_endpoints,894
str_top_b0,exceptions,16
str_top_b0,hold_slack_ns,0.002337
str_top_b0,max_delays_ns,10.709
str_top_b0,moved_cells_pct,0.137221
str_top_b0,period_ns,0.709
str_top_b0,power_mw,424.133
str_top_b0,setup_slack_ns,0.010905
str_top_b0,synth_cells,4937
str_top_b0,timed_endpoints,10550
str_top_b0,wire_length_um,196839
str_top_c0,bench_carrier_msym,1211.9
str_top_c0,bench_link_msym,4849.1
str_top_c0,bench_window_end_ns,22230
str_top_c0,bench_window_start_ns,10886
str_top_c0,cell_area_um2,1524.79
str_top_c0,core_area_um2,128050
str_top_c0,die_area_um2,131121
str_top_c0,excepted_endpoints,894
str_top_c0,exceptions,16
str_top_c0,hold_slack_ns,0.002337
str_top_c0,max_delays_ns,10.709
str_top_c0,period_ns,0.709
str_top_c0,power_mw,423.837
str_top_c0,setup_slack_ns,0.010905
str_top_c0,synth_cells,4937
str_top_c0,timed_endpoints,10550
str_top_c0,wire_length_um,196839
str_top_d0,bench_carrier_msym,1290.2
str_top_d0,bench_link_msym,5162.2
str_top_d0,bench_window_end_ns,21210.8
str_top_d0,bench_window_start_ns,10554.8
str_top_d0,cell_area_um2,1604.32
str_top_d0,core_area_um2,128677
str_top_d0,die_area_um2,131755
str_top_d0,excepted_endpoints,894
str_top_d0,exceptions,16
str_top_d0,hold_slack_ns,0.001738
str_top_d0,max_delays_ns,10.666
str_top_d0,period_ns,0.666
str_top_d0,power_mw,461.436
str_top_d0,setup_slack_ns,0.018381
str_top_d0,synth_cells,4987
str_top_d0,timed_endpoints,10550
str_top_d0,wire_length_um,197867
