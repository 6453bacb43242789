# Scan shift on the routed wires
# scan_en switches between shift and capture cycles, so its paths to the scan flops, the clock
# gates' test enable and the scan outputs are timed here under the shift constraints, and hold
# is repaired where they miss. Functional paths have the same hold checks in both modes and
# were repaired by the stage before.
source [file join [file dirname [info script]] corners.tcl]

load_corners $build_dir/12_eco.odb
set ::clock_tree_built 1
set_dont_use $repair_dont_use

# Port budgets count from the register nearest the mean arrival, so the constraints are read
# after the parasitics, as sign-off reads them.
extract_routes $build_dir/12_shift_before.spef
read_sdc $::env(SDC_SHIFT)
source $platform_dir/setRC.tcl
set_dont_use $repair_dont_use
puts "port budgets from [get_full_name [lindex [at_mean_arrival clk] end]]"
report_corners
report_checks -path_delay min -from [get_ports scan_en] -group_path_count 3 -format end

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

unset_dont_use $hold_cells
repair_routed 0 $routed_hold_margin
set_dont_use $hold_cells

foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "cells added in scan shift: [expr {[llength [$block getInsts]] - $cells_before}]"

set violations [route_check $build_dir/12_shift_check.rpt]
write_stage [expr {$violations == 0 ? "12_shift" : "12_shift_failed"}]

report_corners
report_checks -path_delay min -from [get_ports scan_en] -group_path_count 3 -format end
report_checks -path_delay max -from [get_ports scan_en] -group_path_count 3 -format end
if {$violations > 0} {
    error "the repair's routes left $violations violations"
}
foreach corner {slow fast} {
    set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
    if {$hold < 0} {
        error [format "scan shift misses hold by %.1f ps at the %s corner" [expr {-$hold * 1e12}] $corner]
    }
}
