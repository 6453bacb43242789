name,figure,value
nechako,bench_drain_cycles,97
nechako,bench_drain_cycles_longest,160
nechako,bench_indices_per_cycle,3.977
nechako,bench_indices_per_cycle_tri64,3.998
nechako,cell_area_um2,9497.66
nechako,core_area_um2,27766.2
nechako,die_area_um2,29716.4
nechako,excepted_endpoints,401
nechako,exceptions,8
nechako,hold_slack_ns,0.010384
nechako,max_delays_ns,1.742
nechako,period_ns,0.909
nechako,power_mw,91.6593
nechako,setup_slack_ns,0.049159
nechako,synth_cells,49200
nechako,timed_endpoints,72382
nechako,wire_length_um,442991
nechako_g12,bench_drain_cycles,97
nechako_g12,bench_drain_cycles_longest,160
nechako_g12,bench_indices_per_cycle,3.977
nechako_g12,bench_indices_per_cycle_tri64,3.998
nechako_g12,cell_area_um2,9497.66
nechako_g12,core_area_um2,27766.2
nechako_g12,die_area_um2,29716.4
nechako_g12,excepted_endpoints,401
nechako_g12,exceptions,8
nechako_g12,hold_slack_ns,0.010384
nechako_g12,max_delays_ns,0.833
nechako_g12,period_ns,0.833
nechako_g12,power_mw,96.4575
nechako_g12,setup_slack_ns,0.011159
nechako_g12,synth_cells,49200
nechako_g12,timed_endpoints,72382
nechako_g12,wire_length_um,442991
nechako_g12_revb,bench_drain_cycles,97
nechako_g12_revb,bench_drain_cycles_longest,160
nechako_g12_revb,bench_indices_per_cycle,3.977
nechako_g12_revb,bench_indices_per_cycle_tri64,3.998
nechako_g12_revb,cell_area_um2,9497.66
nechako_g12_revb,core_area_um2,27766.2
nechako_g12_revb,die_area_um2,29716.4
nechako_g12_revb,excepted_endpoints,401
nechako_g12_revb,exceptions,8
nechako_g12_revb,hold_slack_ns,0.010384
nechako_g12_revb,max_delays_ns,0.833
nechako_g12_revb,period_ns,0.833
nechako_g12_revb,power_mw,96.4633
nechako_g12_revb,setup_slack_ns,0.011724
nechako_g12_revb,synth_cells,49200
nechako_g12_revb,timed_endpoints,72382
nechako_g12_revb,wire_length_um,444208
nechako_revb,bench_drain_cycles,97
nechako_revb,bench_drain_cycles_longest,160
nechako_revb,bench_indices_per_cycle,3.977
nechako_revb,bench_indices_per_cycle_tri64,3.998
nechako_revb,cell_area_um2,9497.66
nechako_revb,core_area_um2,27766.2
nechako_revb,die_area_um2,29716.4
nechako_revb,excepted_endpoints,401
nechako_revb,exceptions,8
nechako_revb,hold_slack_ns,0.010384
nechako_revb,max_delays_ns,1.742
nechako_revb,period_ns,0.909
nechako_revb,power_mw,91.6646
nechako_revb,setup_slack_ns,0.049724
nechako_revb,synth_cells,49200
nechako_revb,timed_endpoints,72382
nechako_revb,wire_length_um,444208
