name,figure,value
v0f,bench_cycles,82987
v0f,bench_step_slot_use_pct,99.16
v0f,cell_area_um2,18541.6
v0f,core_area_um2,52907.9
v0f,die_area_um2,53920.3
v0f,excepted_endpoints,2164
v0f,exceptions,26
v0f,hold_slack_ns,0.002349
v0f,max_delays_ns,10.909
v0f,period_ns,0.909
v0f,power_mw,83.2218
v0f,setup_slack_ns,0.005124
v0f,synth_cells,126145
v0f,timed_endpoints,76144
v0f,wire_length_um,769327
