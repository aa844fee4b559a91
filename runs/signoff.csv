name,figure,value
stx,bench_ahb_transfer_cycles_max,13
stx,bench_dpll_channels,2
stx,bench_echo_cycles_per_sample,4
stx,bench_lane_words_per_cycle,16
stx,bench_marker_latency_cycles,3
stx,bench_marker_latency_spread_cycles,0
stx,cell_area_um2,1.96633e+06
stx,core_area_um2,4.60693e+06
stx,die_area_um2,4.66441e+06
stx,excepted_endpoints,18220
stx,exceptions,26
stx,hold_slack_ns,0.055266
stx,max_delays_ns,77.5
stx,period_ns,7.5
stx,power_mw,74.049
stx,setup_slack_ns,0.179678
stx,synth_cells,81521
stx,timed_endpoints,89888
stx,wire_length_um,7.3895e+06
stx_dpll3,bench_ahb_transfer_cycles_max,13
stx_dpll3,bench_dpll_channels,3
stx_dpll3,bench_echo_cycles_per_sample,4
stx_dpll3,bench_lane_words_per_cycle,16
stx_dpll3,bench_marker_latency_cycles,3
stx_dpll3,bench_marker_latency_spread_cycles,0
stx_dpll3,cell_area_um2,2.07947e+06
stx_dpll3,core_area_um2,4.60693e+06
stx_dpll3,die_area_um2,4.66441e+06
stx_dpll3,excepted_endpoints,19186
stx_dpll3,exceptions,26
stx_dpll3,hold_slack_ns,0.049286
stx_dpll3,max_delays_ns,77.5
stx_dpll3,period_ns,7.5
stx_dpll3,power_mw,72.5739
stx_dpll3,setup_slack_ns,0.385704
stx_dpll3,synth_cells,88191
stx_dpll3,timed_endpoints,93805
stx_dpll3,wire_length_um,7.64408e+06
stx_eco,bench_ahb_transfer_cycles_max,13
stx_eco,bench_dpll_channels,2
stx_eco,bench_echo_cycles_per_sample,4
stx_eco,bench_lane_words_per_cycle,16
stx_eco,bench_marker_latency_cycles,3
stx_eco,bench_marker_latency_spread_cycles,0
stx_eco,cell_area_um2,1.97208e+06
stx_eco,core_area_um2,4.60693e+06
stx_eco,die_area_um2,4.66441e+06
stx_eco,excepted_endpoints,18236
stx_eco,exceptions,26
stx_eco,hold_slack_ns,0.055265
stx_eco,max_delays_ns,77.5
stx_eco,period_ns,7.5
stx_eco,power_mw,74.2119
stx_eco,setup_slack_ns,0.179665
stx_eco,synth_cells,81799
stx_eco,timed_endpoints,89936
stx_eco,wire_length_um,7.42568e+06
