name,figure,value
nechako,bench_drain_cycles,97
nechako,bench_indices_per_cycle,3.977
nechako,cell_area_um2,9808.9
nechako,core_area_um2,27766.2
nechako,die_area_um2,29716.4
nechako,excepted_endpoints,572
nechako,exceptions,7
nechako,hold_slack_ns,0.009454
nechako,max_delays_ns,0.909
nechako,period_ns,0.909
nechako,power_mw,94.0223
nechako,setup_slack_ns,0.019673
nechako,synth_cells,55202
nechako,timed_endpoints,58226
nechako,wire_length_um,449665
