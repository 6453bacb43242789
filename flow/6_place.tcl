# Global placement, timing driven, with the macros fixed
source [file join [file dirname [info script]] load.tcl]

load_stage $build_dir/5_spares.odb
load_constraints

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew}

write_stage 6_place
