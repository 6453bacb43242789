# Usage and capacity of every gcell and routing layer after global route, for the congestion pictures
source [file join [file dirname [info script]] .. flow corners.tcl]

load_corners $::env(ROUTED_ODB)
set ::clock_tree_built 1
load_constraints

# Global route as the flow's stage runs it
# The router counts detailed wires already in the database as blockages, which put 12% more
# usage on rev A than its own global route had, so the signal wires are taken off first. Nothing
# is written back.
set block [ord::get_db_block]
set wires 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wires
    }
}
puts "detailed wires taken off: $wires nets"

# Detailed routing takes off the M5 strips that keep vias off the macro pins, so they are put
# back as the global route had them.
set dbu [$block getDefUnits]
set pin_layer [[$block getTech] findLayer $macro_pin_layer]
set half_strip [expr {int(round($macro_pin_strip / 2 * $dbu))}]
set strips 0
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $pin_layer} {
        incr strips
    }
}
if {$strips == 0} {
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
}
puts "M5 strips at macro pin edges: $strips"
global_route -allow_congestion

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "$::env(ROUTED_ODB) holds no gcell grid"
}
set columns [$grid getGridX]
set rows [$grid getGridY]
set die [$block getDieArea]

set out [open $::env(CONGESTION_DATA) w]
puts $out "dbu [$block getDefUnits]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "grid_x $columns"
puts $out "grid_y $rows"

set tech [$block getTech]
lassign [lmap name [split $signal_layers -] {[$tech findLayer $name] getRoutingLevel}] lowest highest
set total_usage 0
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] ne "ROUTING" || $level < $lowest || $level > $highest} {
        continue
    }
    set name [$layer getName]
    puts $out "layer $name [$layer getDirection]"
    for {set y 0} {$y < [llength $rows]} {incr y} {
        set capacity {}
        set usage {}
        for {set x 0} {$x < [llength $columns]} {incr x} {
            lappend capacity [$grid getCapacity $layer $x $y]
            lappend usage [$grid getUsage $layer $x $y]
        }
        puts $out "capacity $name $y $capacity"
        puts $out "usage $name $y $usage"
        set total_usage [expr {$total_usage + [tcl::mathop::+ {*}$usage]}]
    }
}
close $out

# An empty grid means that no global route was saved.
if {$total_usage == 0} {
    error "the gcell grid of $::env(ROUTED_ODB) holds no usage"
}
puts "gcell grid: [llength $columns] x [llength $rows], usage $total_usage tracks"
