name,figure,value
hagfish_home,bench_buffer_forward_data_out_gbps,51.2
hagfish_home,bench_cycles,6757
hagfish_home,bench_data_in_gbps,51.2
hagfish_home,bench_data_out_gbps,51.2
hagfish_home,bench_evict_first_data_in_gbps,51.2
hagfish_home,bench_evict_first_data_out_gbps,51.2
hagfish_home,bench_probes_per_cycle,4
hagfish_home,bench_req_to_probe_cycles,4
hagfish_home,bench_requests_per_cycle,1
hagfish_home,bench_responses_per_cycle,4
hagfish_home,bench_rsp_to_line_cycles,7
hagfish_home,cell_area_um2,14712.7
hagfish_home,core_area_um2,31931.4
hagfish_home,die_area_um2,33592.3
hagfish_home,excepted_endpoints,6512
hagfish_home,exceptions,6
hagfish_home,hold_slack_ns,0.002569
hagfish_home,max_delays_ns,11.25
hagfish_home,period_ns,1.25
hagfish_home,power_mw,79.1664
hagfish_home,setup_slack_ns,0.041803
hagfish_home,synth_cells,73090
hagfish_home,timed_endpoints,76607
hagfish_home,wire_length_um,702681
hagfish_home_eco,bench_buffer_forward_data_out_gbps,51.2
hagfish_home_eco,bench_cycles,6757
hagfish_home_eco,bench_data_in_gbps,51.2
hagfish_home_eco,bench_data_out_gbps,51.2
hagfish_home_eco,bench_evict_first_data_in_gbps,51.2
hagfish_home_eco,bench_evict_first_data_out_gbps,51.2
hagfish_home_eco,bench_probes_per_cycle,4
hagfish_home_eco,bench_req_to_probe_cycles,4
hagfish_home_eco,bench_requests_per_cycle,1
hagfish_home_eco,bench_responses_per_cycle,4
hagfish_home_eco,bench_rsp_to_line_cycles,7
hagfish_home_eco,cell_area_um2,14718.9
hagfish_home_eco,core_area_um2,31931.4
hagfish_home_eco,die_area_um2,33592.3
hagfish_home_eco,excepted_endpoints,6512
hagfish_home_eco,exceptions,6
hagfish_home_eco,hold_slack_ns,0.003573
hagfish_home_eco,max_delays_ns,11.25
hagfish_home_eco,period_ns,1.25
hagfish_home_eco,power_mw,79.4269
hagfish_home_eco,setup_slack_ns,0.013966
hagfish_home_eco,synth_cells,73090
hagfish_home_eco,timed_endpoints,76607
hagfish_home_eco,wire_length_um,702450
