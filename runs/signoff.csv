name,figure,value
tag_bank,bench_d2d_to_mesh_lines_per_kcycle,500
tag_bank,bench_forward_latency_cycles,8
tag_bank,bench_mesh_to_d2d_lines_per_kcycle,500
tag_bank,bench_requests_per_kcycle,1000
tag_bank,bench_response_latency_cycles,3
tag_bank,cell_area_um2,2633.8
tag_bank,core_area_um2,14824.9
tag_bank,die_area_um2,15418.1
tag_bank,excepted_endpoints,0
tag_bank,exceptions,2
tag_bank,hold_slack_ns,0.011176
tag_bank,period_ns,1
tag_bank,power_mw,51.4182
tag_bank,setup_slack_ns,0.055816
tag_bank,synth_cells,15404
tag_bank,timed_endpoints,11784
tag_bank,wire_length_um,154291
