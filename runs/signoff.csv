name,figure,value
albatross,bench_pair_cycles,11642
albatross,cell_area_um2,367294
albatross,core_area_um2,4.81455e+06
albatross,die_area_um2,4.93293e+06
albatross,excepted_endpoints,1230
albatross,exceptions,7
albatross,hold_slack_ns,0.123559
albatross,max_delays_ns,12
albatross,period_ns,13.333
albatross,power_mw,97.6015
albatross,setup_slack_ns,3.02253
albatross,synth_cells,24278
albatross,timed_endpoints,26255
albatross,wire_length_um,1.68888e+06
albatross-90,bench_pair_cycles,11642
albatross-90,cell_area_um2,367294
albatross-90,core_area_um2,4.81455e+06
albatross-90,die_area_um2,4.93293e+06
albatross-90,excepted_endpoints,1230
albatross-90,exceptions,7
albatross-90,hold_slack_ns,0.123559
albatross-90,max_delays_ns,12
albatross-90,period_ns,11.111
albatross-90,power_mw,117.101
albatross-90,setup_slack_ns,0.800534
albatross-90,synth_cells,24278
albatross-90,timed_endpoints,26255
albatross-90,wire_length_um,1.68888e+06
albatross-90-c,bench_pair_cycles,11642
albatross-90-c,cell_area_um2,363843
albatross-90-c,core_area_um2,3.84681e+06
albatross-90-c,die_area_um2,3.94593e+06
albatross-90-c,excepted_endpoints,1252
albatross-90-c,exceptions,7
albatross-90-c,hold_slack_ns,0.106911
albatross-90-c,max_delays_ns,12
albatross-90-c,period_ns,11.111
albatross-90-c,power_mw,116.377
albatross-90-c,setup_slack_ns,0.829645
albatross-90-c,synth_cells,24112
albatross-90-c,timed_endpoints,26266
albatross-90-c,wire_length_um,1.63237e+06
albatross-90-m1,bench_pair_cycles,11642
albatross-90-m1,cell_area_um2,367294
albatross-90-m1,core_area_um2,4.81455e+06
albatross-90-m1,die_area_um2,4.93293e+06
albatross-90-m1,excepted_endpoints,1230
albatross-90-m1,exceptions,7
albatross-90-m1,hold_slack_ns,0.123402
albatross-90-m1,max_delays_ns,12
albatross-90-m1,period_ns,11.111
albatross-90-m1,power_mw,117.102
albatross-90-m1,setup_slack_ns,0.800534
albatross-90-m1,synth_cells,24112
albatross-90-m1,timed_endpoints,26255
albatross-90-m1,wire_length_um,1.68963e+06
albatross-c,bench_pair_cycles,11642
albatross-c,cell_area_um2,363843
albatross-c,core_area_um2,3.84681e+06
albatross-c,die_area_um2,3.94593e+06
albatross-c,excepted_endpoints,1252
albatross-c,exceptions,7
albatross-c,hold_slack_ns,0.106911
albatross-c,max_delays_ns,12
albatross-c,period_ns,13.333
albatross-c,power_mw,96.9982
albatross-c,setup_slack_ns,3.05164
albatross-c,synth_cells,24112
albatross-c,timed_endpoints,26266
albatross-c,wire_length_um,1.63237e+06
albatross-eco1,bench_pair_cycles,11642
albatross-eco1,cell_area_um2,348465
albatross-eco1,core_area_um2,4.81455e+06
albatross-eco1,die_area_um2,4.93293e+06
albatross-eco1,excepted_endpoints,1218
albatross-eco1,exceptions,7
albatross-eco1,hold_slack_ns,0.042162
albatross-eco1,max_delays_ns,12
albatross-eco1,period_ns,13.333
albatross-eco1,power_mw,121.551
albatross-eco1,setup_slack_ns,0.495763
albatross-eco1,synth_cells,22911
albatross-eco1,timed_endpoints,26191
albatross-eco1,wire_length_um,1.6337e+06
albatross-m1,bench_pair_cycles,11642
albatross-m1,cell_area_um2,367294
albatross-m1,core_area_um2,4.81455e+06
albatross-m1,die_area_um2,4.93293e+06
albatross-m1,excepted_endpoints,1230
albatross-m1,exceptions,7
albatross-m1,hold_slack_ns,0.123402
albatross-m1,max_delays_ns,12
albatross-m1,period_ns,13.333
albatross-m1,power_mw,97.6024
albatross-m1,setup_slack_ns,3.02253
albatross-m1,synth_cells,24112
albatross-m1,timed_endpoints,26255
albatross-m1,wire_length_um,1.68963e+06
