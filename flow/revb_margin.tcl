# Rev A placement timed under rev B's constraints, with the slot pins moved to
# the east third of the north edge, before and after a repair like the ECO's
source [file join [file dirname [info script]] load.tcl]

load_stage $build_dir/[expr {[info exists ::env(MARGIN_STAGE)] ? $::env(MARGIN_STAGE) : "7_repair"}].odb

proc port_slack {sdc_label} {
    set groups {
        vertex_in  {-from [get_ports -filter "direction == input" vtx*]}
        vertex_out {-to [get_ports -filter "direction == output" vtx*]}
        slot_in    {-from [get_ports -filter "direction == input" slot*]}
        slot_out   {-to [get_ports -filter "direction == output" slot*]}
    }
    foreach {group selector} $groups {
        set path [lindex [eval find_timing_paths -path_delay max $selector] 0]
        if {$path eq ""} {
            error "no timed path for $group"
        }
        puts [format "MARGIN %-14s %-10s %8.1f ps" $sdc_label $group [expr {[$path slack] * 1e12}]]
    }
}

# Rev A pins
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement
port_slack east_pins

# Slot pins to the north edge, east third, on M5 tracks
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {8 * 48}]
set x [expr {((2 * [$die xMax] / 3) / 48) * 48 + 12}]
set y_top [$die yMax]
foreach bterm [$block getBTerms] {
    if {![regexp {^slot[0-9]_} [$bterm getName]]} {
        continue
    }
    place_pin -pin_name [$bterm getName] -layer M5 \
        -location [list [expr {double($x) / $dbu}] [expr {double($y_top) / $dbu}]] \
        -pin_size {0.024 0.084} -force_to_die_boundary
    incr x $pitch
}
if {$x > [$die xMax]} {
    error "slot pins run past the east end of the north edge"
}

# Rev B pins and constraints
read_sdc $::env(SDC_REVB)
estimate_parasitics -placement
port_slack north_pins

# What the ECO's repair would add for the moved pins
set before [llength [[ord::get_db_block] getInsts]]
repair_design
repair_timing -setup
detailed_placement
estimate_parasitics -placement
set after [llength [[ord::get_db_block] getInsts]]
port_slack north_repaired
puts [format "MARGIN instances %d before, %d after repair (%.2f%% added)" $before $after [expr {100.0 * ($after - $before) / $before}]]
report_worst_slack -max
