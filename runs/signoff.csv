name,figure,value
cce_slice,bench_input_gb_per_s,128.016
cce_slice,bench_latency_cycles,16
cce_slice,cell_area_um2,9111.39
cce_slice,core_area_um2,20980.3
cce_slice,die_area_um2,21616.7
cce_slice,excepted_endpoints,0
cce_slice,exceptions,7
cce_slice,hold_slack_ns,0.003213
cce_slice,period_ns,1
cce_slice,power_mw,34.7876
cce_slice,setup_slack_ns,0.040432
cce_slice,synth_cells,49552
cce_slice,timed_endpoints,68676
cce_slice,wire_length_um,467633
vyatka_cce,bench_input_gb_per_s,128.016
vyatka_cce,bench_latency_cycles,16
vyatka_cce,cell_area_um2,3492.93
vyatka_cce,core_area_um2,216464
vyatka_cce,die_area_um2,219406
vyatka_cce,excepted_endpoints,925
vyatka_cce,exceptions,13
vyatka_cce,hold_slack_ns,0.011611
vyatka_cce,max_delays_ns,1
vyatka_cce,period_ns,1
vyatka_cce,power_mw,290.306
vyatka_cce,setup_slack_ns,0.005789
vyatka_cce,synth_cells,10523
vyatka_cce,timed_endpoints,35576
vyatka_cce,wire_length_um,263242
