# Rev B: the slot pins move north on rev A's routed database, and what the move breaks is repaired
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] slot_pins.tcl]

set reva_dir $::env(REVA_BUILD)
load_corners $reva_dir/13_fill.odb
set ::clock_tree_built 1
load_constraints
set_dont_use $repair_dont_use

set block [ord::get_db_block]

# Repair aims
# Sign-off read the slot paths 12.6 ps better than the router's extraction in both revisions
# (signoff-3, signoff-revb-1), so these aims leave room.
set eco_setup_margin 10
set eco_hold_margin 5

# Clock tree
# Every buffer, gate and net from the clock ports to the register clock pins is marked
# dont_touch, so that no repair sizes, moves or buffers it.
set clock_cells {}
set clock_nets {}
set frontier {}
foreach port {clk pclk} {
    lappend frontier [[$block findBTerm $port] getNet]
}
set seen [dict create]
while {$frontier ne {}} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^ICG} $master] && $pin eq "CLK" || [regexp {^(BUF|INV|HB)} $master]} {
            lappend clock_cells $inst
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend frontier [$output getNet]
                }
            }
        }
    }
}
foreach inst $clock_cells {
    $inst setDoNotTouch 1
}
foreach net $clock_nets {
    $net setDoNotTouch 1
}
puts "clock tree kept: [llength $clock_cells] cells, [llength $clock_nets] nets"

# Rev A's cells, where they stand
set reva_cells [dict create]
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        dict set reva_cells [$inst getName] [$inst getLocation]
    }
}

# Worst setup slack of the slot ports
proc report_slot_ports {label} {
    set groups {
        inputs  {-from [get_ports -filter "direction == input" slot*]}
        outputs {-to [get_ports -filter "direction == output" slot*]}
    }
    foreach {group selector} $groups {
        set path [lindex [eval find_timing_paths -path_delay max $selector] 0]
        if {$path eq ""} {
            error "no timed path for the slot $group"
        }
        puts [format "slot %s, %s: %.1f ps" $group $label [expr {[$path slack] * 1e12}]]
    }
}

extract_routes $build_dir/reva.spef
report_slot_ports "rev A pins"

# Slot pins to the north edge
# The moved pins' wires are taken out and routed again to the new places. The input port buffers
# stay at the north-east corner, beside the fence.
remove_fillers
global_route -start_incremental
place_revb_slot_pins
set moved_nets 0
foreach bterm [$block getBTerms] {
    if {[regexp {^slot[0-9]_} [$bterm getName]] && [[$bterm getNet] getWire] ne "NULL"} {
        odb::dbWire_destroy [[$bterm getNet] getWire]
        incr moved_nets
    }
}
puts "slot nets to route again: $moved_nets"
global_route -end_incremental
detailed_route -output_drc $build_dir/revb_pins_drc.rpt -verbose 1
extract_routes $build_dir/revb_pins.spef
puts "timing with rev B's pins, before repair"
report_corners
report_slot_ports "rev B pins"
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 5 -format end

# Rev A's cells stay where they are: only new and resized cells find rows.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Sizing and buffering of the failing paths only, on extracted wires
repair_routed $eco_setup_margin $eco_hold_margin

foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Fill, and the routes checked
filler_placement $fill_cells
global_connect
check_placement -verbose
set violations [route_check $build_dir/11_fill_check.rpt]

# Added and moved cells against rev A, without fill
set added 0
set moved 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $reva_cells $name]} {
        incr added
    } elseif {[dict get $reva_cells $name] ne [$inst getLocation]} {
        incr moved
    }
}
puts [format "ECO cells: %d added, %d moved, of %d in rev A (%.2f%%)" $added $moved [dict size $reva_cells] \
    [expr {100.0 * ($added + $moved) / [dict size $reva_cells]}]]

write_stage 13_fill
write_stage final
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $build_dir/final.v

extract_routes $build_dir/final.spef
puts "timing of rev B"
report_corners
report_slot_ports "rev B"
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 10 -format end
report_limits
report_clock_skew

if {$violations > 0} {
    error "rev B's route has $violations violations"
}
