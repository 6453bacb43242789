name,figure,value
nechako,bench_drain_cycles,97
nechako,bench_indices_per_cycle,3.977
nechako,cell_area_um2,9963.68
nechako,core_area_um2,27766.2
nechako,die_area_um2,29716.4
nechako,excepted_endpoints,572
nechako,exceptions,7
nechako,hold_slack_ns,0.009338
nechako,max_delays_ns,0.909
nechako,period_ns,0.909
nechako,power_mw,95.0637
nechako,setup_slack_ns,0.056838
nechako,synth_cells,55202
nechako,timed_endpoints,58226
nechako,wire_length_um,466706
nechako_revb,bench_drain_cycles,97
nechako_revb,bench_indices_per_cycle,3.977
nechako_revb,cell_area_um2,9963.68
nechako_revb,core_area_um2,27766.2
nechako_revb,die_area_um2,29716.4
nechako_revb,excepted_endpoints,572
nechako_revb,exceptions,7
nechako_revb,hold_slack_ns,0.009338
nechako_revb,max_delays_ns,0.909
nechako_revb,period_ns,0.909
nechako_revb,power_mw,95.0715
nechako_revb,setup_slack_ns,0.048545
nechako_revb,synth_cells,55202
nechako_revb,timed_endpoints,58226
nechako_revb,wire_length_um,468132
