name,figure,value
cwl_gather,bench_pan_one_slot_interval_cycles,11
cwl_gather,bench_query_interval_cycles,10.03
cwl_gather,bench_window_latency_cycles,26
cwl_gather,cell_area_um2,4900.21
cwl_gather,core_area_um2,29075.5
cwl_gather,die_area_um2,29816.9
cwl_gather,excepted_endpoints,0
cwl_gather,exceptions,1
cwl_gather,hold_slack_ns,0.011611
cwl_gather,period_ns,0.888
cwl_gather,power_mw,83.6127
cwl_gather,setup_slack_ns,0.006812
cwl_gather,synth_cells,33553
cwl_gather,timed_endpoints,23174
cwl_gather,wire_length_um,382592
cwl_lane,bench_pan_one_slot_interval_cycles,11
cwl_lane,bench_query_interval_cycles,10.03
cwl_lane,bench_window_latency_cycles,26
cwl_lane,cell_area_um2,1856.49
cwl_lane,core_area_um2,3893.69
cwl_lane,die_area_um2,4168.26
cwl_lane,excepted_endpoints,0
cwl_lane,exceptions,1
cwl_lane,hold_slack_ns,0.016841
cwl_lane,period_ns,0.888
cwl_lane,power_mw,23.9218
cwl_lane,setup_slack_ns,0.009317
cwl_lane,synth_cells,11949
cwl_lane,timed_endpoints,5886
cwl_lane,wire_length_um,49258.5
cwl_top,bench_pan_one_slot_interval_cycles,11
cwl_top,bench_query_interval_cycles,10.03
cwl_top,bench_window_latency_cycles,26
cwl_top,cell_area_um2,2780.16
cwl_top,core_area_um2,64282.1
cwl_top,die_area_um2,65449.6
cwl_top,excepted_endpoints,4
cwl_top,exceptions,3
cwl_top,hold_slack_ns,0.002885
cwl_top,max_delays_ns,0.4
cwl_top,period_ns,0.888
cwl_top,power_mw,185.84
cwl_top,setup_slack_ns,0.041934
cwl_top,synth_cells,15463
cwl_top,timed_endpoints,22710
cwl_top,wire_length_um,164204
