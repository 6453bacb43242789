name,figure,value
nechako,bench_drain_cycles,97
nechako,bench_indices_per_cycle,3.977
nechako,bench_indices_per_cycle_tri64,3.998
nechako,cell_area_um2,10011.8
nechako,core_area_um2,27766.2
nechako,die_area_um2,29716.4
nechako,excepted_endpoints,580
nechako,exceptions,7
nechako,hold_slack_ns,0.009995
nechako,max_delays_ns,0.909
nechako,period_ns,0.909
nechako,power_mw,94.3136
nechako,setup_slack_ns,0.061353
nechako,synth_cells,55136
nechako,timed_endpoints,58302
nechako,wire_length_um,470564
nechako_revb,bench_drain_cycles,97
nechako_revb,bench_indices_per_cycle,3.977
nechako_revb,bench_indices_per_cycle_tri64,3.998
nechako_revb,cell_area_um2,10011.8
nechako_revb,core_area_um2,27766.2
nechako_revb,die_area_um2,29716.4
nechako_revb,excepted_endpoints,580
nechako_revb,exceptions,7
nechako_revb,hold_slack_ns,0.009995
nechako_revb,max_delays_ns,0.909
nechako_revb,period_ns,0.909
nechako_revb,power_mw,94.3221
nechako_revb,setup_slack_ns,0.040614
nechako_revb,synth_cells,55136
nechako_revb,timed_endpoints,58302
nechako_revb,wire_length_um,471989
