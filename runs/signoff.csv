name,figure,value
lre,bench_bist_cycles,5131
lre,bench_sb_cycles,109123
lre,cell_area_um2,17830.2
lre,core_area_um2,57596.2
lre,die_area_um2,58761.1
lre,excepted_endpoints,204
lre,exceptions,17
lre,hold_slack_ns,0.000218
lre,max_delays_ns,0.941
lre,period_ns,0.941
lre,power_mw,202.317
lre,setup_slack_ns,0.005895
lre,synth_cells,129625
lre,timed_endpoints,105570
lre,wire_length_um,860438
