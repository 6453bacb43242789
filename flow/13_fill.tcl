# Filler cells in every gap of the rows, and the final database, netlist and timing
source [file join [file dirname [info script]] corners.tcl]

load_corners $build_dir/12_shift.odb
set ::clock_tree_built 1
load_constraints

filler_placement $fill_cells
global_connect
check_placement -verbose

# Fill must leave the route as clean as it was.
if {[route_check $build_dir/11_fill_check.rpt] > 0} {
    error "fill broke the route"
}

# Cell count and utilisation, without taps and fill
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cells 0
set slvt_cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt_cells
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
puts [format "cells without taps and fill: %d, SLVT %.1f%%, utilisation %.1f%%" $cells \
    [expr {100.0 * $slvt_cells / $cells}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

write_stage 13_fill
write_stage final
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $build_dir/final.v

extract_routes $build_dir/final.spef
reload_constraints
report_corners
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_limits
report_clock_latency
report_clock_skew
