name,figure,value
ribble_pod,bench_capture_end_ns,4276.3
ribble_pod,bench_capture_start_ns,2476.3
ribble_pod,bench_cycles,86820
ribble_pod,bench_idle_end_ns,612.7
ribble_pod,bench_idle_start_ns,236.2
ribble_pod,bench_pod_states_per_kcycle,1990
ribble_pod,cell_area_um2,2867.4
ribble_pod,core_area_um2,4475.24
ribble_pod,die_area_um2,4771.28
ribble_pod,excepted_endpoints,392
ribble_pod,exceptions,15
ribble_pod,hold_slack_ns,0.004506
ribble_pod,max_delays_ns,0.8
ribble_pod,period_ns,0.9412
ribble_pod,power_mw,4.60289
ribble_pod,setup_slack_ns,0.086967
ribble_pod,synth_cells,13171
ribble_pod,timed_endpoints,23565
ribble_pod,wire_length_um,128478
ribble_pod_1250,bench_capture_end_ns,4206.3
ribble_pod_1250,bench_capture_start_ns,2406.3
ribble_pod_1250,bench_cycles,99077
ribble_pod_1250,bench_idle_end_ns,542.4
ribble_pod_1250,bench_idle_start_ns,222.4
ribble_pod_1250,bench_pod_states_per_kcycle,1990
ribble_pod_1250,cell_area_um2,2867.4
ribble_pod_1250,core_area_um2,4475.24
ribble_pod_1250,die_area_um2,4771.28
ribble_pod_1250,excepted_endpoints,392
ribble_pod_1250,exceptions,15
ribble_pod_1250,hold_slack_ns,0.004506
ribble_pod_1250,max_delays_ns,0.8
ribble_pod_1250,period_ns,0.8
ribble_pod_1250,power_mw,4.96015
ribble_pod_1250,setup_slack_ns,0.040832
ribble_pod_1250,synth_cells,13171
ribble_pod_1250,timed_endpoints,23565
ribble_pod_1250,wire_length_um,128478
ribble_sce,bench_capture_end_ns,4276.3
ribble_sce,bench_capture_start_ns,2476.3
ribble_sce,bench_cycles,86820
ribble_sce,bench_idle_end_ns,612.7
ribble_sce,bench_idle_start_ns,236.2
ribble_sce,bench_pod_states_per_kcycle,1990
ribble_sce,cell_area_um2,4554.89
ribble_sce,core_area_um2,64631.5
ribble_sce,die_area_um2,64800
ribble_sce,excepted_endpoints,580
ribble_sce,exceptions,17
ribble_sce,hold_slack_ns,0.004283
ribble_sce,max_delays_ns,0.8
ribble_sce,period_ns,0.9412
ribble_sce,power_mw,144.924
ribble_sce,setup_slack_ns,0.051412
ribble_sce,synth_cells,15518
ribble_sce,timed_endpoints,32812
ribble_sce,wire_length_um,455954
ribble_sce_1250,bench_capture_end_ns,4206.3
ribble_sce_1250,bench_capture_start_ns,2406.3
ribble_sce_1250,bench_cycles,99077
ribble_sce_1250,bench_idle_end_ns,542.4
ribble_sce_1250,bench_idle_start_ns,222.4
ribble_sce_1250,bench_pod_states_per_kcycle,1990
ribble_sce_1250,cell_area_um2,4554.89
ribble_sce_1250,core_area_um2,64631.5
ribble_sce_1250,die_area_um2,64800
ribble_sce_1250,excepted_endpoints,580
ribble_sce_1250,exceptions,17
ribble_sce_1250,hold_slack_ns,0.004283
ribble_sce_1250,max_delays_ns,0.8
ribble_sce_1250,period_ns,0.8
ribble_sce_1250,power_mw,147.966
ribble_sce_1250,setup_slack_ns,0.023635
ribble_sce_1250,synth_cells,15518
ribble_sce_1250,timed_endpoints,32812
ribble_sce_1250,wire_length_um,455954
ribble_sce_1250_eco,bench_capture_end_ns,4206.3
ribble_sce_1250_eco,bench_capture_start_ns,2406.3
ribble_sce_1250_eco,bench_cycles,99077
ribble_sce_1250_eco,bench_idle_end_ns,542.4
ribble_sce_1250_eco,bench_idle_start_ns,222.4
ribble_sce_1250_eco,bench_pod_states_per_kcycle,1990
ribble_sce_1250_eco,cell_area_um2,4714.03
ribble_sce_1250_eco,core_area_um2,64631.5
ribble_sce_1250_eco,die_area_um2,64800
ribble_sce_1250_eco,excepted_endpoints,568
ribble_sce_1250_eco,exceptions,17
ribble_sce_1250_eco,hold_slack_ns,0.002248
ribble_sce_1250_eco,max_delays_ns,0.8
ribble_sce_1250_eco,period_ns,0.8
ribble_sce_1250_eco,power_mw,148.884
ribble_sce_1250_eco,setup_slack_ns,0.019426
ribble_sce_1250_eco,synth_cells,15747
ribble_sce_1250_eco,timed_endpoints,32755
ribble_sce_1250_eco,wire_length_um,486861
ribble_sce_eco,bench_capture_end_ns,4276.3
ribble_sce_eco,bench_capture_start_ns,2476.3
ribble_sce_eco,bench_cycles,86820
ribble_sce_eco,bench_idle_end_ns,612.7
ribble_sce_eco,bench_idle_start_ns,236.2
ribble_sce_eco,bench_pod_states_per_kcycle,1990
ribble_sce_eco,cell_area_um2,4714.03
ribble_sce_eco,core_area_um2,64631.5
ribble_sce_eco,die_area_um2,64800
ribble_sce_eco,excepted_endpoints,568
ribble_sce_eco,exceptions,17
ribble_sce_eco,hold_slack_ns,0.002248
ribble_sce_eco,max_delays_ns,0.8
ribble_sce_eco,period_ns,0.9412
ribble_sce_eco,power_mw,145.591
ribble_sce_eco,setup_slack_ns,0.034106
ribble_sce_eco,synth_cells,15747
ribble_sce_eco,timed_endpoints,32755
ribble_sce_eco,wire_length_um,486861
