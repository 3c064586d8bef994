name,figure,value
albatross,bench_pair_cycles,11642
albatross,cell_area_um2,348470
albatross,core_area_um2,4.81455e+06
albatross,die_area_um2,4.93293e+06
albatross,excepted_endpoints,1212
albatross,exceptions,7
albatross,hold_slack_ns,0.08311
albatross,max_delays_ns,12
albatross,period_ns,13.333
albatross,power_mw,122.024
albatross,setup_slack_ns,0.482341
albatross,synth_cells,23048
albatross,timed_endpoints,26192
albatross,wire_length_um,1.62788e+06
