name,figure,value
cwl_gather,bench_query_interval_cycles,10.06
cwl_gather,bench_window_latency_cycles,26
cwl_gather,cell_area_um2,4029.65
cwl_gather,core_area_um2,29075.5
cwl_gather,die_area_um2,29816.9
cwl_gather,excepted_endpoints,0
cwl_gather,exceptions,2
cwl_gather,hold_slack_ns,0.010806
cwl_gather,period_ns,0.888
cwl_gather,power_mw,81.4642
cwl_gather,setup_slack_ns,0.008517
cwl_gather,synth_cells,26368
cwl_gather,timed_endpoints,19038
cwl_gather,wire_length_um,325611
cwl_lane,bench_query_interval_cycles,10.06
cwl_lane,bench_window_latency_cycles,26
cwl_lane,cell_area_um2,1856.49
cwl_lane,core_area_um2,3893.69
cwl_lane,die_area_um2,4168.26
cwl_lane,excepted_endpoints,0
cwl_lane,exceptions,2
cwl_lane,hold_slack_ns,0.016841
cwl_lane,period_ns,0.888
cwl_lane,power_mw,23.964
cwl_lane,setup_slack_ns,0.009317
cwl_lane,synth_cells,11949
cwl_lane,timed_endpoints,4806
cwl_lane,wire_length_um,49258.5
cwl_top,bench_query_interval_cycles,10.06
cwl_top,bench_window_latency_cycles,26
cwl_top,cell_area_um2,2832.66
cwl_top,core_area_um2,64282.1
cwl_top,die_area_um2,65449.6
cwl_top,excepted_endpoints,4
cwl_top,exceptions,4
cwl_top,hold_slack_ns,0.001678
cwl_top,max_delays_ns,0.4
cwl_top,period_ns,0.888
cwl_top,power_mw,184.185
cwl_top,setup_slack_ns,0.054607
cwl_top,synth_cells,15463
cwl_top,timed_endpoints,18660
cwl_top,wire_length_um,166316
