name,figure,value
cwl_lane,bench_query_interval_cycles,10.06
cwl_lane,bench_window_latency_cycles,26
cwl_lane,cell_area_um2,1852.4
cwl_lane,core_area_um2,3893.69
cwl_lane,die_area_um2,4168.26
cwl_lane,excepted_endpoints,0
cwl_lane,exceptions,2
cwl_lane,hold_slack_ns,0.013574
cwl_lane,period_ns,0.888
cwl_lane,power_mw,23.9463
cwl_lane,setup_slack_ns,0.010045
cwl_lane,synth_cells,11949
cwl_lane,timed_endpoints,4806
cwl_lane,wire_length_um,48763
