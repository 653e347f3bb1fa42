name,figure,value
kvc_slice,bench_bist_cycles,11271
kvc_slice,bench_passthrough_cycles,2
kvc_slice,bench_read_after_write_cycles,4
kvc_slice,bench_read_vectors_per_kcycle,250
kvc_slice,bench_write_vectors_per_kcycle,250
kvc_slice,cell_area_um2,10907.3
kvc_slice,core_area_um2,36187.4
kvc_slice,die_area_um2,37895.3
kvc_slice,excepted_endpoints,488
kvc_slice,exceptions,21
kvc_slice,hold_slack_ns,0.010853
kvc_slice,max_delays_ns,1
kvc_slice,period_ns,1
kvc_slice,power_mw,98.0768
kvc_slice,setup_slack_ns,0.051178
kvc_slice,synth_cells,49796
kvc_slice,timed_endpoints,142139
kvc_slice,wire_length_um,741947
kvc_slice-1.2,bench_bist_cycles,11271
kvc_slice-1.2,bench_passthrough_cycles,2
kvc_slice-1.2,bench_read_after_write_cycles,4
kvc_slice-1.2,bench_read_vectors_per_kcycle,250
kvc_slice-1.2,bench_write_vectors_per_kcycle,250
kvc_slice-1.2,cell_area_um2,11103.8
kvc_slice-1.2,core_area_um2,36187.4
kvc_slice-1.2,die_area_um2,37895.3
kvc_slice-1.2,excepted_endpoints,488
kvc_slice-1.2,exceptions,21
kvc_slice-1.2,hold_slack_ns,0.016065
kvc_slice-1.2,max_delays_ns,1
kvc_slice-1.2,period_ns,1
kvc_slice-1.2,power_mw,78.0205
kvc_slice-1.2,setup_slack_ns,0.050173
kvc_slice-1.2,synth_cells,51807
kvc_slice-1.2,timed_endpoints,141932
kvc_slice-1.2,wire_length_um,750211
kvc_slice-1.3,bench_bist_cycles,11271
kvc_slice-1.3,bench_passthrough_cycles,2
kvc_slice-1.3,bench_read_after_write_cycles,4
kvc_slice-1.3,bench_read_vectors_per_kcycle,250
kvc_slice-1.3,bench_write_vectors_per_kcycle,250
kvc_slice-1.3,cell_area_um2,11253.9
kvc_slice-1.3,core_area_um2,36187.4
kvc_slice-1.3,die_area_um2,37895.3
kvc_slice-1.3,excepted_endpoints,488
kvc_slice-1.3,exceptions,21
kvc_slice-1.3,hold_slack_ns,0.012299
kvc_slice-1.3,max_delays_ns,1
kvc_slice-1.3,period_ns,1
kvc_slice-1.3,power_mw,79.5775
kvc_slice-1.3,setup_slack_ns,0.102109
kvc_slice-1.3,synth_cells,50754
kvc_slice-1.3,timed_endpoints,141932
kvc_slice-1.3,wire_length_um,780187
kvc_slice-1.4,bench_bist_cycles,11271
kvc_slice-1.4,bench_passthrough_cycles,2
kvc_slice-1.4,bench_read_after_write_cycles,4
kvc_slice-1.4,bench_read_vectors_per_kcycle,250
kvc_slice-1.4,bench_write_vectors_per_kcycle,250
kvc_slice-1.4,cell_area_um2,11320.3
kvc_slice-1.4,core_area_um2,36187.4
kvc_slice-1.4,die_area_um2,37895.3
kvc_slice-1.4,excepted_endpoints,488
kvc_slice-1.4,exceptions,21
kvc_slice-1.4,hold_slack_ns,0.012279
kvc_slice-1.4,max_delays_ns,1
kvc_slice-1.4,period_ns,1
kvc_slice-1.4,power_mw,79.5153
kvc_slice-1.4,setup_slack_ns,0.102105
kvc_slice-1.4,synth_cells,50648
kvc_slice-1.4,timed_endpoints,141910
kvc_slice-1.4,wire_length_um,781221
kvc_slice-1.5,bench_bist_cycles,11271
kvc_slice-1.5,bench_passthrough_cycles,2
kvc_slice-1.5,bench_read_after_write_cycles,4
kvc_slice-1.5,bench_read_vectors_per_kcycle,250
kvc_slice-1.5,bench_tap_stop_ready_cycles,4
kvc_slice-1.5,bench_tap_stop_ready_least_cycles,4
kvc_slice-1.5,bench_tap_stop_traffic_ready_cycles,4
kvc_slice-1.5,bench_tap_stop_traffic_ready_least_cycles,1
kvc_slice-1.5,bench_write_vectors_per_kcycle,250
kvc_slice-1.5,cell_area_um2,11432
kvc_slice-1.5,core_area_um2,36187.4
kvc_slice-1.5,die_area_um2,37895.3
kvc_slice-1.5,excepted_endpoints,488
kvc_slice-1.5,exceptions,21
kvc_slice-1.5,hold_slack_ns,0.014149
kvc_slice-1.5,max_delays_ns,1
kvc_slice-1.5,period_ns,1
kvc_slice-1.5,power_mw,78.7458
kvc_slice-1.5,setup_slack_ns,0.119705
kvc_slice-1.5,synth_cells,50644
kvc_slice-1.5,timed_endpoints,141910
kvc_slice-1.5,wire_length_um,767776
kvc_slice-eco,bench_bist_cycles,11271
kvc_slice-eco,bench_passthrough_cycles,2
kvc_slice-eco,bench_read_after_write_cycles,4
kvc_slice-eco,bench_read_vectors_per_kcycle,250
kvc_slice-eco,bench_write_vectors_per_kcycle,250
kvc_slice-eco,cell_area_um2,10907.3
kvc_slice-eco,core_area_um2,36187.4
kvc_slice-eco,die_area_um2,37895.3
kvc_slice-eco,excepted_endpoints,488
kvc_slice-eco,exceptions,21
kvc_slice-eco,hold_slack_ns,0.010853
kvc_slice-eco,max_delays_ns,1
kvc_slice-eco,period_ns,1
kvc_slice-eco,power_mw,98.0769
kvc_slice-eco,setup_slack_ns,0.051178
kvc_slice-eco,synth_cells,50057
kvc_slice-eco,timed_endpoints,142139
kvc_slice-eco,wire_length_um,741947
kvc_slice_1150-1.3,bench_bist_cycles,11271
kvc_slice_1150-1.3,bench_passthrough_cycles,2
kvc_slice_1150-1.3,bench_read_after_write_cycles,4
kvc_slice_1150-1.3,bench_read_vectors_per_kcycle,250
kvc_slice_1150-1.3,bench_write_vectors_per_kcycle,250
kvc_slice_1150-1.3,cell_area_um2,11253.9
kvc_slice_1150-1.3,core_area_um2,36187.4
kvc_slice_1150-1.3,die_area_um2,37895.3
kvc_slice_1150-1.3,excepted_endpoints,488
kvc_slice_1150-1.3,exceptions,21
kvc_slice_1150-1.3,hold_slack_ns,0.012299
kvc_slice_1150-1.3,max_delays_ns,0.869
kvc_slice_1150-1.3,period_ns,0.869
kvc_slice_1150-1.3,power_mw,91.2866
kvc_slice_1150-1.3,setup_slack_ns,0.029109
kvc_slice_1150-1.3,synth_cells,50754
kvc_slice_1150-1.3,timed_endpoints,141932
kvc_slice_1150-1.3,wire_length_um,780187
kvc_slice_1150-1.4,bench_bist_cycles,11271
kvc_slice_1150-1.4,bench_passthrough_cycles,2
kvc_slice_1150-1.4,bench_read_after_write_cycles,4
kvc_slice_1150-1.4,bench_read_vectors_per_kcycle,250
kvc_slice_1150-1.4,bench_write_vectors_per_kcycle,250
kvc_slice_1150-1.4,cell_area_um2,11320.3
kvc_slice_1150-1.4,core_area_um2,36187.4
kvc_slice_1150-1.4,die_area_um2,37895.3
kvc_slice_1150-1.4,excepted_endpoints,488
kvc_slice_1150-1.4,exceptions,21
kvc_slice_1150-1.4,hold_slack_ns,0.012279
kvc_slice_1150-1.4,max_delays_ns,0.869
kvc_slice_1150-1.4,period_ns,0.869
kvc_slice_1150-1.4,power_mw,91.217
kvc_slice_1150-1.4,setup_slack_ns,0.029104
kvc_slice_1150-1.4,synth_cells,50648
kvc_slice_1150-1.4,timed_endpoints,141910
kvc_slice_1150-1.4,wire_length_um,781221
kvc_slice_1150-1.5,bench_bist_cycles,11271
kvc_slice_1150-1.5,bench_passthrough_cycles,2
kvc_slice_1150-1.5,bench_read_after_write_cycles,4
kvc_slice_1150-1.5,bench_read_vectors_per_kcycle,250
kvc_slice_1150-1.5,bench_tap_stop_ready_cycles,4
kvc_slice_1150-1.5,bench_tap_stop_ready_least_cycles,4
kvc_slice_1150-1.5,bench_tap_stop_traffic_ready_cycles,3
kvc_slice_1150-1.5,bench_tap_stop_traffic_ready_least_cycles,1
kvc_slice_1150-1.5,bench_write_vectors_per_kcycle,250
kvc_slice_1150-1.5,cell_area_um2,11432
kvc_slice_1150-1.5,core_area_um2,36187.4
kvc_slice_1150-1.5,die_area_um2,37895.3
kvc_slice_1150-1.5,excepted_endpoints,488
kvc_slice_1150-1.5,exceptions,21
kvc_slice_1150-1.5,hold_slack_ns,0.014149
kvc_slice_1150-1.5,max_delays_ns,0.869
kvc_slice_1150-1.5,period_ns,0.869
kvc_slice_1150-1.5,power_mw,90.3333
kvc_slice_1150-1.5,setup_slack_ns,0.032873
kvc_slice_1150-1.5,synth_cells,50644
kvc_slice_1150-1.5,timed_endpoints,141910
kvc_slice_1150-1.5,wire_length_um,767776
