name,figure,value
nechako,bench_drain_cycles,97
nechako,bench_indices_per_cycle,3.977
nechako,bench_indices_per_cycle_tri64,3.998
nechako,cell_area_um2,9429.57
nechako,core_area_um2,27766.2
nechako,die_area_um2,29716.4
nechako,excepted_endpoints,580
nechako,exceptions,7
nechako,hold_slack_ns,0.010418
nechako,max_delays_ns,1.742
nechako,period_ns,0.909
nechako,power_mw,91.0392
nechako,setup_slack_ns,0.064567
nechako,synth_cells,49132
nechako,timed_endpoints,58634
nechako,wire_length_um,443697
nechako_g12,bench_drain_cycles,97
nechako_g12,bench_indices_per_cycle,3.977
nechako_g12,bench_indices_per_cycle_tri64,3.998
nechako_g12,cell_area_um2,9429.57
nechako_g12,core_area_um2,27766.2
nechako_g12,die_area_um2,29716.4
nechako_g12,excepted_endpoints,580
nechako_g12,exceptions,7
nechako_g12,hold_slack_ns,0.010418
nechako_g12,max_delays_ns,0.833
nechako_g12,period_ns,0.833
nechako_g12,power_mw,95.7539
nechako_g12,setup_slack_ns,0.030367
nechako_g12,synth_cells,49132
nechako_g12,timed_endpoints,58634
nechako_g12,wire_length_um,443697
nechako_g12_revb,bench_drain_cycles,97
nechako_g12_revb,bench_indices_per_cycle,3.977
nechako_g12_revb,bench_indices_per_cycle_tri64,3.998
nechako_g12_revb,cell_area_um2,9429.57
nechako_g12_revb,core_area_um2,27766.2
nechako_g12_revb,die_area_um2,29716.4
nechako_g12_revb,excepted_endpoints,580
nechako_g12_revb,exceptions,7
nechako_g12_revb,hold_slack_ns,0.010816
nechako_g12_revb,max_delays_ns,0.833
nechako_g12_revb,period_ns,0.833
nechako_g12_revb,power_mw,95.76
nechako_g12_revb,setup_slack_ns,0.019025
nechako_g12_revb,synth_cells,49132
nechako_g12_revb,timed_endpoints,58634
nechako_g12_revb,wire_length_um,444925
nechako_revb,bench_drain_cycles,97
nechako_revb,bench_indices_per_cycle,3.977
nechako_revb,bench_indices_per_cycle_tri64,3.998
nechako_revb,cell_area_um2,9429.57
nechako_revb,core_area_um2,27766.2
nechako_revb,die_area_um2,29716.4
nechako_revb,excepted_endpoints,580
nechako_revb,exceptions,7
nechako_revb,hold_slack_ns,0.010816
nechako_revb,max_delays_ns,1.742
nechako_revb,period_ns,0.909
nechako_revb,power_mw,91.0448
nechako_revb,setup_slack_ns,0.053225
nechako_revb,synth_cells,49132
nechako_revb,timed_endpoints,58634
nechako_revb,wire_length_um,444925
