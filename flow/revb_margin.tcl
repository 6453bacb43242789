# Rev A timed under rev B's constraints, with the slot pins moved to the north
# edge, before and after a plain repair
source [file join [file dirname [info script]] load.tcl]

load_stage $build_dir/[expr {[info exists ::env(MARGIN_STAGE)] ? $::env(MARGIN_STAGE) : "8_repair"}].odb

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

# Slot pins to rev B's place on the north edge
source [file join [file dirname [info script]] .. eco slot_pins.tcl]
place_revb_slot_pins

# Rev B pins and constraints
read_sdc $::env(SDC_REVB)
estimate_parasitics -placement
port_slack north_pins

# What a plain repair would add for the moved pins, with fill taken out of the rows
remove_fillers
set before [llength [[ord::get_db_block] getInsts]]
repair_design
repair_timing -setup
detailed_placement
estimate_parasitics -placement
set after [llength [[ord::get_db_block] getInsts]]
port_slack north_repaired
puts [format "MARGIN instances %d before, %d after repair (%.2f%% added)" $before $after [expr {100.0 * ($after - $before) / $before}]]
report_worst_slack -max
