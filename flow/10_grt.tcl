# Global route with antenna repair, timing repair on the routes, and the congestion report
source [file join [file dirname [info script]] corners.tcl]

load_corners $build_dir/9_cts.odb
set ::clock_tree_built 1
load_constraints
set_dont_use $repair_dont_use

# Macro pins from M4 alone
# The pins are 24 nm squares at the macro edge, 24 nm from the macro's own M4 supply bars. A
# via from an M5 track that falls inside a pin puts its M4 pad on those bars, so M5 is kept
# off a strip along each pin edge and the pins are reached along their M4 tracks.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set pin_layer [[$block getTech] findLayer $macro_pin_layer]
set half_strip [expr {int(round($macro_pin_strip / 2 * $dbu))}]
set strips 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set edges {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            set pin_box [$iterm getBBox]
            set edge [expr {abs([$pin_box xMin] - [$box xMin]) < abs([$pin_box xMax] - [$box xMax]) ? [$box xMin] : [$box xMax]}]
            dict set edges $edge 1
        }
    }
    foreach edge [dict keys $edges] {
        odb::dbObstruction_create $block $pin_layer [expr {$edge - $half_strip}] [$box yMin] \
            [expr {$edge + $half_strip}] [$box yMax]
        incr strips
    }
}
puts "M5 kept off $strips macro pin edges"

# The router writes the congestion report only for a route that ends with overflow.
set congestion_report $build_dir/9_grt_congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose

# Timing on the routes
estimate_parasitics -global_routing
reload_constraints
report_corners
repair_limits
set_dont_touch [port_input_nets]
repair_timing -setup -setup_margin $clock_setup_margin {*}$route_setup_args
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $clock_setup_margin {*}$hold_args
unset_dont_touch [port_input_nets]
set_dont_use $hold_cells
repair_limits
detailed_placement
check_placement -verbose

# Routes again for the repaired cells, then antennas
global_route -congestion_report_file $congestion_report -allow_congestion -verbose
repair_antennas
check_antennas

# Results
estimate_parasitics -global_routing
reload_constraints
report_corners
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 10 -format end
report_limits
report_clock_skew
report_wire_length -summary -global_route
report_design_area

# A route with overflow is kept under another name for a look at the congestion, and the
# stage fails, so that detailed routing never starts on it.
set overflow [expr {[file exists $congestion_report] && [file size $congestion_report] > 0}]
write_stage [expr {$overflow ? "9_grt_overflow" : "10_grt"}]
write_guides $build_dir/10_grt.guide
if {$overflow} {
    error "global route ends with overflow, see $congestion_report"
}
