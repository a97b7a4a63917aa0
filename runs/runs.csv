run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,slvt_pct,cells,commit
gather_place_scan_en_563,cwl_gather,place,-112.0,-116727.4,-5.5,,,14739.5,53.2,9.1,24417,47c98a9-dirty
gather_place_scan_en_0,cwl_gather,place,-66.2,-7606.1,-5.9,,,14726.6,53.2,9.1,24330,47c98a9-dirty
lane_place_first,cwl_lane,place,-71.6,-1238.2,-5.3,,,2506.2,58.4,22.9,16161,47c98a9-dirty
lane_place_second,cwl_lane,place,-103.0,-1107.9,-4.9,,,2230.4,52.0,24.7,12598,47c98a9-dirty
gather_place_second,cwl_gather,place,-76.4,-11646.8,-6.1,,,14690.7,53.1,8.7,23927,47c98a9-dirty
lane_place_abc_600,cwl_lane,place,-88.8,-4400.5,-7.5,,,2323.1,54.1,5.0,13813,47c98a9-dirty
lane_place_pins_fixed,cwl_lane,place,-42.4,-359.7,-7.5,,,2221.3,51.8,24.8,12509,47c98a9-dirty
gather_place_pins_fixed,cwl_gather,place,-54.1,-3719.1,-10.6,,,15138.1,54.7,8.9,27790,47c98a9-dirty
top_place_standin_west_east,cwl_top,place,-15.5,-15.5,14.4,,,54223.8,85.7,8.7,15833,cb539ac-dirty
top_place_standin_east_west,cwl_top,place,0.0,0.0,14.4,,,54223.2,85.7,8.7,15831,cb539ac-dirty
top_place_first_views,cwl_top,place,-26.5,-26.5,8.0,,,49480.3,77.0,8.4,16277,b803899-dirty
top_place_scan_in_west,cwl_top,place,0.0,0.0,20.6,0,,49415.3,76.9,8.7,15846,b803899-dirty
gather_ci_supplies,cwl_gather,global_place,,,,,,,,,,47c98a9-dirty
gather_ci_pass,cwl_gather,global_place,,,,,,,,,,47c98a9-dirty
top_place_repeat,cwl_top,place,0.0,0.0,20.6,0,,49415.3,76.9,8.7,15846,c750792-dirty
lane_place_outline_54,cwl_lane,place,-26.0,-278.6,-7.4,,,2218.1,57.0,24.8,12519,c669bc0
gather_place_scheduler_positions,cwl_gather,place,0.0,0.0,-10.6,,,15126.0,54.6,12.6,27479,c669bc0
top_place_lane_outline_54,cwl_top,place,0.0,0.0,20.6,,,47781.1,74.3,8.6,15900,4b8b945
gather_place_outline_50,cwl_gather,place,0.0,0.0,-8.7,,,15102.4,51.9,12.7,27233,f87113d-dirty
top_place_gather_outline_50,cwl_top,place,0.0,0.0,12.5,,,49166.6,76.5,8.7,15780,f87113d-dirty
lane_route_first,cwl_lane,signoff,11.4,0.0,-1.1,0,0,1812.2,,,,386db24
lane_route_second,cwl_lane,signoff,5.1,0.0,17.7,0,0,1839.2,59.7,26.7,13646,b9f186a
gather_route_first,cwl_gather,route,-28.3,-1686.0,2.4,0,4,,,,,386db24
lane_route_third,cwl_lane,signoff,10.0,0.0,13.6,0,0,1852.4,60.1,29.4,13747,b75376c
gather_route_second,cwl_gather,signoff,9.5,0.0,5.5,0,0,4281.7,53.9,11.1,34096,b75376c
top_route_first,cwl_top,signoff,24.8,0.0,2.9,0,0,3051.0,77.3,6.6,21935,c2942f9
top_route_strip_blockages,cwl_top,place,,,,,,,,,,8626e4e-dirty
top_power_grid,cwl_top,final,26.7,0.0,7.6,0,0,3056.4,77.3,6.6,21974,0f3a0ec
gather_cts_before_gate_split,cwl_gather,cts,18.5,0.0,14.3,,,4402.6,53.8,10.9,33568,e256c85
gather_cts_gate_split_scan_order,cwl_gather,cts,19.4,0.0,15.9,,,4239.6,53.2,12.2,31001,f897916
lane_cts_before_scan_order,cwl_lane,cts,-2.0,-2.0,18.8,,,1854.8,59.7,26.9,13621,e256c85
lane_cts_scan_order,cwl_lane,cts,-2.5,-4.8,19.7,,,1858.1,59.7,27.0,13653,f897916
gather_route_third,cwl_gather,signoff,-13.9,-117.9,1.1,0,0,4286.1,53.4,13.0,31564,f897916
lane_route_fourth,cwl_lane,signoff,9.3,0.0,16.8,0,0,1874.7,60.2,30.3,13782,f897916
top_cts_trunk_chains,cwl_top,cts,22.0,0.0,10.0,,,,,,,6d049f9
top_route_trunk_chains,cwl_top,signoff,35.9,0.0,2.3,0,0,,,,,6d049f9
top_cts_trunk_ladders,cwl_top,cts,26.7,0.0,8.0,,,,,,,798d76b
top_route_trunk_ladders,cwl_top,signoff,27.3,0.0,-8.6,0,0,,,,,798d76b
top_cts_trunk_split,cwl_top,cts,25.5,0.0,8.0,,,,,,,3280771
top_route_trunk_split,cwl_top,signoff,35.8,0.0,3.1,0,0,,,,,3280771
release_1_0_lane,cwl_lane,signoff,9.3,0.0,16.8,0,0,1856.5,60.2,30.3,13782,9a5bd28
release_1_0_gather,cwl_gather,signoff,-14.6,-108.0,13.8,0,0,4153.4,53.5,14.9,32178,9a5bd28
release_1_0_top,cwl_top,signoff,32.2,0.0,2.7,0,0,2777.7,76.9,8.7,17282,9a5bd28
gather_route_static3,cwl_gather,signoff_timing,-6.6,-6.6,9.1,,,,,,,0ab56ec-dirty
gather_route_cluster10,cwl_gather,signoff_timing,-96.8,-978.5,7.4,,,,,,,0ab56ec-dirty
gather_route_static3_sram,cwl_gather,signoff_timing,11.2,0.0,-0.7,,,,,,,9eee534
gather_route_port_moves,cwl_gather,signoff_timing,-7.0,-13.2,14.5,,,,,,,482910c-dirty
signoff_482910c_lane,cwl_lane,signoff,9.3,0.0,16.8,0,0,1856.5,60.2,30.3,13782,482910c
signoff_482910c_gather,cwl_gather,signoff,11.2,0.0,-0.7,0,0,4004.4,53.0,12.1,30200,482910c
signoff_482910c_top,cwl_top,signoff,47.1,0.0,8.1,0,0,2771.6,76.9,9.0,17362,482910c
gather_dev_fixes_pre_eco,cwl_gather,signoff_timing,-8.6,,10.8,,,,,,,b9d2d29-dev
gather_dev_fixes_eco,cwl_gather,signoff,8.5,0.0,10.8,0,0,4029.6,53.1,,,b9d2d29-dev
top_dev_merge_uncertainty,cwl_top,flat_timing,,,-6.8,,,,,,,b9d2d29-dev
top_dev_lane_derate,cwl_top,signoff_timing,49.2,0.0,3.7,,,,,,,257c86e-dev
signoff_257c86e_lane,cwl_lane,signoff,9.3,0.0,16.8,0,0,1856.5,60.2,30.3,13782,257c86e
signoff_257c86e_gather,cwl_gather,signoff,8.5,0.0,10.8,0,0,4029.6,53.1,11.9,30559,257c86e
signoff_257c86e_top,cwl_top,signoff,49.5,0.0,5.8,0,0,2831.0,77.0,8.6,18114,257c86e
top_cd630a9_port_move,cwl_top,signoff_clocks,,,,,,,,,,cd630a9
top_cd630a9_flat,cwl_top,flat_timing,8.5,0.0,4.5,,,,,,,cd630a9
top_dev_own_leaf_buffer,cwl_top,signoff_timing,53.7,0.0,3.0,,,,,,,73db046-dev
top_dev_own_leaf_buffer_flat,cwl_top,flat_timing,8.5,0.0,3.0,,,,,,,73db046-dev
signoff_73db046_lane,cwl_lane,signoff,9.3,0.0,16.8,0,0,1856.5,60.2,30.3,13782,73db046
signoff_73db046_gather,cwl_gather,signoff,8.5,0.0,10.8,0,0,4029.6,53.1,11.9,30559,73db046
signoff_73db046_top,cwl_top,signoff,54.6,0.0,1.7,0,0,2832.7,77.0,8.6,18141,73db046
signoff_73db046_flat,cwl_top,flat_timing,8.5,0.0,1.7,,,,,,,73db046
gather_cts_50a0ce1,cwl_gather,cts,-63.8,-496.1,-13.1,,,,,,39857,50a0ce1
gather_cts_1727b12,cwl_gather,cts,-72.8,-2248.3,15.0,,,,,,40115,1727b12
signoff_35ae781_lane,cwl_lane,signoff,9.3,0.0,16.8,0,0,1856.5,60.2,30.3,13782,35ae781
signoff_35ae781_gather,cwl_gather,signoff,9.6,0.0,8.6,0,0,4945.8,56.2,9.9,39529,35ae781
signoff_35ae781_top,cwl_top,signoff,31.4,0.0,4.6,0,0,2790.0,76.9,9.1,17525,35ae781
gather_cts_no_static_levels,cwl_gather,cts,20.5,0.0,15.0,,,,,,,53cc4fe
signoff_53cc4fe_gather,cwl_gather,signoff,6.9,0.0,11.6,0,0,4900.1,56.0,,38845,53cc4fe
signoff_b382b4c_lane,cwl_lane,signoff,9.3,0.0,16.8,0,0,1856.5,60.2,30.3,13782,b382b4c
signoff_b382b4c_gather,cwl_gather,signoff,6.8,0.0,11.6,0,0,4900.2,56.0,10.2,38846,b382b4c
signoff_b382b4c_top,cwl_top,signoff,41.9,0.0,2.9,0,0,2780.2,76.9,9.1,17517,b382b4c
signoff_2e40526_lane,cwl_lane,signoff,9.3,0.0,16.8,0,0,1856.5,60.2,,13782,2e40526
signoff_2e40526_gather,cwl_gather,signoff,6.8,0.0,11.6,0,0,4900.2,56.0,,38846,2e40526
signoff_2e40526_top,cwl_top,final,41.9,0.0,2.9,,,,,,,2e40526
signoff_523fe21_lane,cwl_lane,signoff,9.3,0.0,16.8,0,0,1856.5,60.2,30.3,13782,523fe21
signoff_523fe21_gather,cwl_gather,signoff,6.8,0.0,11.6,0,0,4900.2,56.0,10.2,38846,523fe21
signoff_523fe21_top,cwl_top,signoff,41.9,0.0,2.9,0,0,2780.2,76.9,9.1,17517,523fe21
