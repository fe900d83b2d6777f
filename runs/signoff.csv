name,figure,value
sqf,bench_core_phase_ps,555
sqf,bench_cycles_per_entry,2
sqf,bench_doorbell_to_read_cycles,12
sqf,bench_single_entry_cycles_per_entry,2.01
sqf,cell_area_um2,10652
sqf,core_area_um2,30576.5
sqf,die_area_um2,30965.8
sqf,excepted_endpoints,3431
sqf,exceptions,28
sqf,hold_slack_ns,0.002273
sqf,max_delays_ns,14.333
sqf,period_ns,1.111
sqf,power_mw,126.856
sqf,setup_slack_ns,0.014985
sqf,synth_cells,71655
sqf,timed_endpoints,71331
sqf,wire_length_um,808660
