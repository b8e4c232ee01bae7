name,figure,value
muang_cxl,bench_hit_flits_per_kcycle,1000
muang_cxl,bench_hit_latency_cycles,13
muang_cxl,cell_area_um2,17158.2
muang_cxl,core_area_um2,58230.2
muang_cxl,die_area_um2,59288.1
muang_cxl,excepted_endpoints,17191
muang_cxl,exceptions,29
muang_cxl,hold_slack_ns,-0.037027
muang_cxl,max_delays_ns,12
muang_cxl,period_ns,1
muang_cxl,power_mw,119.722
muang_cxl,setup_slack_ns,-0.06271
muang_cxl,synth_cells,86846
muang_cxl,timed_endpoints,128438
muang_cxl,wire_length_um,1.48704e+06
