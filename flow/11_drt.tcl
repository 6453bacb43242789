# Detailed route, with timing read from the extracted wires
source [file join [file dirname [info script]] corners.tcl]

load_corners $build_dir/10_grt.odb
set ::clock_tree_built 1
load_constraints
set_dont_use $repair_dont_use

detailed_route -output_drc $build_dir/10_drt_drc.rpt -verbose 1
set violations [route_check $build_dir/10_drt_check.rpt]
check_antennas

# The M5 strips along the macro pin edges have served their purpose.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $macro_pin_layer} {
        odb::dbObstruction_destroy $obstruction
    }
}

# The database is written before extraction, which would drop the router's patches. A route
# with violations is kept under another name for a look, and the stage fails below.
write_stage [expr {$violations == 0 ? "11_drt" : "10_drt_failed"}]

extract_routes $build_dir/11_drt.spef
reload_constraints
report_corners
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 10 -format end
report_limits
report_clock_skew
report_wire_length -summary -detailed_route

if {$violations > 0} {
    error "detailed route left $violations violations"
}
