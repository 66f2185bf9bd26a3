name,figure,value
aphidel_hs,bench_d2d_to_mesh_lines_per_kcycle,500
aphidel_hs,bench_forward_latency_cycles,8
aphidel_hs,bench_mesh_to_d2d_lines_per_kcycle,500
aphidel_hs,bench_requests_per_kcycle,1000
aphidel_hs,bench_response_latency_cycles,3
aphidel_hs,cell_area_um2,10888.7
aphidel_hs,core_area_um2,167173
aphidel_hs,die_area_um2,169280
aphidel_hs,die_aspect,5
aphidel_hs,excepted_endpoints,809
aphidel_hs,exceptions,11
aphidel_hs,hold_slack_ns,0.003319
aphidel_hs,max_delays_ns,9.8
aphidel_hs,period_ns,1
aphidel_hs,power_mw,446.276
aphidel_hs,setup_slack_ns,0.015731
aphidel_hs,synth_cells,46586
aphidel_hs,timed_endpoints,57872
aphidel_hs,wire_length_um,787359
aphidel_hs_eco,bench_d2d_to_mesh_lines_per_kcycle,500
aphidel_hs_eco,bench_forward_latency_cycles,8
aphidel_hs_eco,bench_mesh_to_d2d_lines_per_kcycle,500
aphidel_hs_eco,bench_requests_per_kcycle,1000
aphidel_hs_eco,bench_response_latency_cycles,3
aphidel_hs_eco,cell_area_um2,10984.1
aphidel_hs_eco,core_area_um2,167173
aphidel_hs_eco,die_area_um2,169280
aphidel_hs_eco,die_aspect,5
aphidel_hs_eco,excepted_endpoints,809
aphidel_hs_eco,exceptions,11
aphidel_hs_eco,hold_slack_ns,0.003859
aphidel_hs_eco,max_delays_ns,9.8
aphidel_hs_eco,period_ns,1
aphidel_hs_eco,power_mw,447.449
aphidel_hs_eco,setup_slack_ns,0.005133
aphidel_hs_eco,synth_cells,46586
aphidel_hs_eco,timed_endpoints,57872
aphidel_hs_eco,wire_length_um,788170
tag_bank,bench_d2d_to_mesh_lines_per_kcycle,500
tag_bank,bench_forward_latency_cycles,8
tag_bank,bench_mesh_to_d2d_lines_per_kcycle,500
tag_bank,bench_requests_per_kcycle,1000
tag_bank,bench_response_latency_cycles,3
tag_bank,cell_area_um2,2625.8
tag_bank,core_area_um2,14824.9
tag_bank,die_area_um2,15418.1
tag_bank,excepted_endpoints,0
tag_bank,exceptions,2
tag_bank,hold_slack_ns,0.009606
tag_bank,period_ns,1
tag_bank,power_mw,51.5244
tag_bank,setup_slack_ns,0.060389
tag_bank,synth_cells,15404
tag_bank,timed_endpoints,11784
tag_bank,wire_length_um,153613
tag_bank_eco,bench_d2d_to_mesh_lines_per_kcycle,500
tag_bank_eco,bench_forward_latency_cycles,8
tag_bank_eco,bench_mesh_to_d2d_lines_per_kcycle,500
tag_bank_eco,bench_requests_per_kcycle,1000
tag_bank_eco,bench_response_latency_cycles,3
tag_bank_eco,cell_area_um2,2647.74
tag_bank_eco,core_area_um2,14824.9
tag_bank_eco,die_area_um2,15418.1
tag_bank_eco,excepted_endpoints,0
tag_bank_eco,exceptions,2
tag_bank_eco,hold_slack_ns,0.010634
tag_bank_eco,period_ns,1
tag_bank_eco,power_mw,51.592
tag_bank_eco,setup_slack_ns,0.046578
tag_bank_eco,synth_cells,15404
tag_bank_eco,timed_endpoints,11784
tag_bank_eco,wire_length_um,153735
