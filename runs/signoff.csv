name,figure,value
nechako,bench_drain_cycles,97
nechako,bench_indices_per_cycle,3.977
nechako,bench_indices_per_cycle_tri64,3.998
nechako,cell_area_um2,9380.09
nechako,core_area_um2,27766.2
nechako,die_area_um2,29716.4
nechako,excepted_endpoints,580
nechako,exceptions,7
nechako,hold_slack_ns,0.009655
nechako,max_delays_ns,0.909
nechako,period_ns,0.909
nechako,power_mw,91.1651
nechako,setup_slack_ns,0.050417
nechako,synth_cells,48974
nechako,timed_endpoints,58634
nechako,wire_length_um,440757
nechako_revb,bench_drain_cycles,97
nechako_revb,bench_indices_per_cycle,3.977
nechako_revb,bench_indices_per_cycle_tri64,3.998
nechako_revb,cell_area_um2,9380.09
nechako_revb,core_area_um2,27766.2
nechako_revb,die_area_um2,29716.4
nechako_revb,excepted_endpoints,580
nechako_revb,exceptions,7
nechako_revb,hold_slack_ns,0.009655
nechako_revb,max_delays_ns,0.909
nechako_revb,period_ns,0.909
nechako_revb,power_mw,91.1709
nechako_revb,setup_slack_ns,0.037317
nechako_revb,synth_cells,48974
nechako_revb,timed_endpoints,58634
nechako_revb,wire_length_um,441991
