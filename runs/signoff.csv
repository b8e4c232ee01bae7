name,figure,value
muang_cxl,bench_hit_flits_per_kcycle,1000
muang_cxl,bench_hit_latency_cycles,13
muang_cxl,cell_area_um2,17015.6
muang_cxl,core_area_um2,58230.2
muang_cxl,die_area_um2,59288.1
muang_cxl,hold_slack_ns,-0.045583
muang_cxl,period_ns,1
muang_cxl,power_mw,116.961
muang_cxl,setup_slack_ns,-0.204164
muang_cxl,synth_cells,86127
muang_cxl,wire_length_um,1.56655e+06
