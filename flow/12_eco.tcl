# Repair on the routed wires: the paths that still miss, timed on extracted wires
source [file join [file dirname [info script]] corners.tcl]

load_corners $build_dir/11_drt.odb
set ::clock_tree_built 1
load_constraints
set_dont_use $repair_dont_use
extract_routes $build_dir/10_eco_before.spef
reload_constraints
report_corners

# Routed cells stay where they are, so only new and resized cells find rows.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

unset_dont_use $hold_cells
set_dont_touch [port_input_nets]
repair_routed $routed_setup_margin $routed_hold_margin
unset_dont_touch [port_input_nets]
set_dont_use $hold_cells

foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The repair gives some register file pins tie cells of their own and leaves the old tie cells
# unconnected, so those go.
set removed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] || [string match ${spare_prefix}* [$inst getName]]} {
        continue
    }
    set connected 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set connected 1
        }
    }
    if {!$connected} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "unconnected tie cells removed: $removed"

set violations [route_check $build_dir/10_eco_check.rpt]
write_stage [expr {$violations == 0 ? "12_eco" : "10_eco_failed"}]

report_corners
report_checks -path_delay min -group_path_count 10 -format end
report_limits
if {$violations > 0} {
    error "the repair's routes left $violations violations"
}
