# Release 1.3: the spare patch on a copy of release 1.2's routed rev A database, in metal alone
source [file join [file dirname [info script]] .. flow corners.tcl]

set base_dir $::env(BASE_BUILD)
set patch_file $::env(SPARE_PATCH)
load_corners $base_dir/13_fill.odb
set ::clock_tree_built 1
load_constraints

set block [ord::get_db_block]

# Every cell as it stands, fill and taps included
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The patch file
# A use line takes a spare off its tie net for the listed pins; unlisted inputs stay tied, so a
# spare flop keeps SE and SI low and stays off the chains. A reconnect line moves one input of
# an existing cell to another net.
set uses {}
set reconnects {}
set channel [open $patch_file]
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    set fields [regexp -all -inline {\S+} $line]
    if {$fields eq {} || [string match #* [lindex $fields 0]]} {
        continue
    }
    switch -- [lindex $fields 0] {
        use {
            lappend uses [list $line_number {*}[lrange $fields 1 end]]
        }
        reconnect {
            if {[llength $fields] != 5} {
                error "$patch_file:$line_number: a reconnect line has an instance, a pin and two nets"
            }
            lappend reconnects [list $line_number {*}[lrange $fields 1 end]]
        }
        default {
            error "$patch_file:$line_number: unknown line '[lindex $fields 0]'"
        }
    }
}
close $channel

proc find_or_create_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# The spares and their tie nets are dont_touch, so that no repair uses them. That is lifted for
# each change and set again afterwards.
set kept_instances {}
set kept_nets {}
proc lift_dont_touch {object kind} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::kept_$kind $object
    }
}

# Nets whose wires go: every net that gains or loses a pin
set touched [dict create]

foreach entry $uses {
    lassign $entry line_number island name cell function
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "$patch_file:$line_number: no instance $name"
    }
    if {![regexp "^spare_${island}_\[0-9\]+\$" $name]} {
        error "$patch_file:$line_number: $name is not a spare of island $island"
    }
    if {[[$inst getMaster] getName] ne "${cell}_ASAP7_75t_R"} {
        error "$patch_file:$line_number: $name is [[$inst getMaster] getName], not $cell"
    }
    foreach connection [lrange $entry 5 end] {
        if {$connection eq "unloaded"} {
            continue
        }
        if {![regexp {^([A-Za-z0-9]+)=(\S+)$} $connection -> pin net_name]} {
            error "$patch_file:$line_number: can't read '$connection'"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$patch_file:$line_number: $name has no pin $pin"
        }
        lift_dont_touch $inst instances
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            if {![string match spare_*_low* [$old getName]]} {
                error "$patch_file:$line_number: $name/$pin is on [$old getName], not on a tie net"
            }
            dict set touched [$old getName] 1
            lift_dont_touch $old nets
            $iterm disconnect
        }
        set net [find_or_create_net $block $net_name]
        lift_dont_touch $net nets
        $iterm connect $net
        dict set touched $net_name 1
    }
}

foreach entry $reconnects {
    lassign $entry line_number name pin old_name new_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "$patch_file:$line_number: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old_name} {
        error "$patch_file:$line_number: $name/$pin is not on $old_name"
    }
    lift_dont_touch $inst instances
    lift_dont_touch [$iterm getNet] nets
    $iterm disconnect
    set net [find_or_create_net $block $new_name]
    lift_dont_touch $net nets
    $iterm connect $net
    dict set touched $old_name 1
    dict set touched $new_name 1
}
foreach object [concat $kept_instances $kept_nets] {
    $object setDoNotTouch 1
}
puts "spare patch: [llength $uses] spares used, [llength $reconnects] inputs moved"

# A net left without a driver or a load is a fault of the patch. A driver left without a load
# stays in place and is listed.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1} {
        error "net $name has $drivers drivers after the patch"
    }
    if {$loads == 0} {
        puts "left without a load: $name"
    }
}

# Incremental route of the touched nets
# Signal wires stay on M2 to M7 and clock wires on M4 to M7, as in the first route, so M1 keeps
# its shapes; the router reaches the cells' M1 pins through V1.
global_route -start_incremental
set rerouted 0
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "nets to route again: $rerouted"
global_route -end_incremental
detailed_route -output_drc $build_dir/metal_drc.rpt -verbose 1
set violations [route_check $build_dir/metal_check.rpt]

# No cell added, removed, moved, turned or resized, fill and taps included
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        puts "added: $name"
        incr changed
    } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "moved or resized: $name"
        incr changed
    }
}
puts [format "cells: %d in release 1.2, %d now, %d changed" [dict size $start_cells] [llength [$block getInsts]] $changed]
if {$changed > 0 || [dict size $start_cells] != [llength [$block getInsts]]} {
    error "the patch changed the cells"
}

write_stage 13_fill
write_stage final
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $build_dir/final.v

extract_routes $build_dir/final.spef
report_corners

# New paths: the TRI64 bits to each lane and the enables to apb_irq
proc report_through {label nets} {
    foreach {check min_max} {setup max hold min} {
        set path [lindex [find_timing_paths -path_delay $min_max -through [get_nets $nets]] 0]
        if {$path eq ""} {
            error "no timed path through $nets"
        }
        puts [format "new path %s, %s: %.1f ps" $label $check [expr {[$path slack] * 1e12}]]
    }
}
foreach lane {0 1 2 3} {
    report_through "tri64 from the core to lane $lane" r13_tri64_lane$lane
    report_through "tri64_close from the core to lane $lane" r13_tri64_close_lane$lane
    report_through "lane $lane admission wait" r13_lane${lane}_near_limit
    report_through "lane $lane close at 64" r13_lane${lane}_limit64_n
}
report_through "irq enables to apb_irq" r13_irq_masked_n

report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew}
report_limits
report_clock_skew

if {$violations > 0} {
    error "the route of the patch has $violations violations"
}
