name,figure,value
str_carrier,bench_carrier_msym,1211.9
str_carrier,bench_link_msym,4849.1
str_carrier,bench_window_end_ns,22890.1
str_carrier,bench_window_start_ns,11546.1
str_carrier,cell_area_um2,14825.3
str_carrier,core_area_um2,22259.3
str_carrier,die_area_um2,22976.9
str_carrier,excepted_endpoints,0
str_carrier,exceptions,2
str_carrier,hold_slack_ns,0.005312
str_carrier,period_ns,0.709
str_carrier,power_mw,78.5881
str_carrier,setup_slack_ns,0.014741
str_carrier,synth_cells,92168
str_carrier,timed_endpoints,38090
str_carrier,wire_length_um,663423
str_carrier_b0,bench_carrier_msym,1211.9
str_carrier_b0,bench_link_msym,4849.1
str_carrier_b0,bench_window_end_ns,22890.1
str_carrier_b0,bench_window_start_ns,11546.1
str_carrier_b0,cell_area_um2,14925.2
str_carrier_b0,core_area_um2,22259.3
str_carrier_b0,die_area_um2,22976.9
str_carrier_b0,excepted_endpoints,0
str_carrier_b0,exceptions,2
str_carrier_b0,hold_slack_ns,0.004227
str_carrier_b0,moved_cells_pct,0.014463
str_carrier_b0,period_ns,0.709
str_carrier_b0,power_mw,78.8342
str_carrier_b0,setup_slack_ns,0.012885
str_carrier_b0,synth_cells,92168
str_carrier_b0,timed_endpoints,38090
str_carrier_b0,wire_length_um,664680
str_carrier_c0,bench_carrier_msym,1211.9
str_carrier_c0,bench_link_msym,4849.1
str_carrier_c0,bench_window_end_ns,22890.1
str_carrier_c0,bench_window_start_ns,11546.1
str_carrier_c0,cell_area_um2,14950.6
str_carrier_c0,core_area_um2,22259.3
str_carrier_c0,die_area_um2,22976.9
str_carrier_c0,excepted_endpoints,0
str_carrier_c0,exceptions,2
str_carrier_c0,hold_slack_ns,0.004227
str_carrier_c0,moved_cells_pct,0
str_carrier_c0,period_ns,0.709
str_carrier_c0,power_mw,78.7627
str_carrier_c0,setup_slack_ns,0.009637
str_carrier_c0,synth_cells,93977
str_carrier_c0,timed_endpoints,38090
str_carrier_c0,wire_length_um,665647
str_carrier_d0,bench_carrier_msym,1290.2
str_carrier_d0,bench_link_msym,5162.2
str_carrier_d0,bench_window_end_ns,21870.8
str_carrier_d0,bench_window_start_ns,11214.8
str_carrier_d0,cell_area_um2,16535.8
str_carrier_d0,core_area_um2,22489.1
str_carrier_d0,die_area_um2,23210.2
str_carrier_d0,excepted_endpoints,0
str_carrier_d0,exceptions,2
str_carrier_d0,hold_slack_ns,0.005077
str_carrier_d0,period_ns,0.666
str_carrier_d0,power_mw,86.0679
str_carrier_d0,setup_slack_ns,0.007788
str_carrier_d0,synth_cells,95735
str_carrier_d0,timed_endpoints,38090
str_carrier_d0,wire_length_um,652125
str_top,bench_carrier_msym,1211.9
str_top,bench_link_msym,4849.1
str_top,bench_window_end_ns,22890.1
str_top,bench_window_start_ns,11546.1
str_top,cell_area_um2,1547.39
str_top,core_area_um2,128050
str_top,die_area_um2,131121
str_top,excepted_endpoints,898
str_top,exceptions,16
str_top,hold_slack_ns,0.004605
str_top,max_delays_ns,10.709
str_top,period_ns,0.709
str_top,power_mw,415.721
str_top,setup_slack_ns,0.027021
str_top,synth_cells,4925
str_top,timed_endpoints,10550
str_top,wire_length_um,201103
str_top_b0,bench_carrier_msym,1211.9
str_top_b0,bench_link_msym,4849.1
str_top_b0,bench_window_end_ns,22890.1
str_top_b0,bench_window_start_ns,11546.1
str_top_b0,cell_area_um2,1548.19
str_top_b0,core_area_um2,128050
str_top_b0,die_area_um2,131121
str_top_b0,excepted_endpoints,898
str_top_b0,exceptions,16
str_top_b0,hold_slack_ns,0.003816
str_top_b0,max_delays_ns,10.709
str_top_b0,moved_cells_pct,0
str_top_b0,period_ns,0.709
str_top_b0,power_mw,416.707
str_top_b0,setup_slack_ns,0.016523
str_top_b0,synth_cells,4925
str_top_b0,timed_endpoints,10550
str_top_b0,wire_length_um,201106
str_top_c0,bench_carrier_msym,1211.9
str_top_c0,bench_link_msym,4849.1
str_top_c0,bench_window_end_ns,22890.1
str_top_c0,bench_window_start_ns,11546.1
str_top_c0,cell_area_um2,1548.19
str_top_c0,core_area_um2,128050
str_top_c0,die_area_um2,131121
str_top_c0,excepted_endpoints,898
str_top_c0,exceptions,16
str_top_c0,hold_slack_ns,0.003816
str_top_c0,max_delays_ns,10.709
str_top_c0,period_ns,0.709
str_top_c0,power_mw,416.421
str_top_c0,setup_slack_ns,0.016523
str_top_c0,synth_cells,4925
str_top_c0,timed_endpoints,10550
str_top_c0,wire_length_um,201106
str_top_d0,bench_carrier_msym,1290.2
str_top_d0,bench_link_msym,5162.2
str_top_d0,bench_window_end_ns,21870.8
str_top_d0,bench_window_start_ns,11214.8
str_top_d0,cell_area_um2,1616.08
str_top_d0,core_area_um2,128677
str_top_d0,die_area_um2,131755
str_top_d0,excepted_endpoints,898
str_top_d0,exceptions,16
str_top_d0,hold_slack_ns,0.002373
str_top_d0,max_delays_ns,10.666
str_top_d0,period_ns,0.666
str_top_d0,power_mw,452.661
str_top_d0,setup_slack_ns,0.006287
str_top_d0,synth_cells,5069
str_top_d0,timed_endpoints,10550
str_top_d0,wire_length_um,201381
