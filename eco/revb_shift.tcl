# Rev B in scan shift: the ECO's layout timed under the shift constraints, failing on a miss
source [file join [file dirname [info script]] .. flow corners.tcl]

load_corners $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
source $platform_dir/setRC.tcl
read_spef $build_dir/final.spef

puts "timing of rev B in scan shift"
report_corners
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "shift: setup %.1f ps, hold %.1f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
if {$setup < 0 || $hold < 0} {
    error "rev B fails timing in scan shift"
}
