# Rev B slot pins: the north edge above the slot port fence, on M5 tracks
# The pins keep the west-to-east order of the cells that they connect to, so that their wires
# down over lane 3's east macro do not cross.
proc place_revb_slot_pins {} {
    global revb_slot_pin_span revb_slot_pin_pitch
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set layer [[$block getTech] findLayer M5]

    # Pins by the mean x of what they connect to
    set pins {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^slot[0-9]_} [$bterm getName]]} {
            continue
        }
        set sum 0.0
        set count 0
        foreach iterm [[$bterm getNet] getITerms] {
            set sum [expr {$sum + [[$iterm getBBox] xCenter]}]
            incr count
        }
        if {$count == 0} {
            error "slot pin [$bterm getName] connects to no cell"
        }
        lappend pins [list [$bterm getName] [expr {$sum / $count}]]
    }
    set pins [lsort -real -index 1 $pins]

    # M5 tracks from the east end of the core westward, one pin a pitch
    set tracks [lsort -integer [[$block findTrackGrid $layer] getGridX]]
    set east [expr {[$core xMax] - round($revb_slot_pin_pitch * $dbu)}]
    set west [expr {[$core xMax] - round($revb_slot_pin_span * $dbu)}]
    set step [expr {round($revb_slot_pin_pitch * $dbu)}]
    set positions {}
    set next $east
    foreach x [lreverse $tracks] {
        if {$x > $next} {
            continue
        }
        if {[llength $positions] == [llength $pins]} {
            break
        }
        lappend positions $x
        set next [expr {$x - $step}]
    }
    set positions [lsort -integer $positions]
    if {[llength $positions] < [llength $pins] || [lindex $positions 0] < $west} {
        error "[llength $pins] slot pins do not fit in the east [format %.2f $revb_slot_pin_span] um of the north edge"
    }

    foreach pin $pins x $positions {
        place_pin -pin_name [lindex $pin 0] -layer M5 \
            -location [list [expr {double($x) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
            -force_to_die_boundary
    }
    puts [format "rev B slot pins: %d on the north edge, x %.3f to %.3f um" [llength $pins] \
        [expr {double([lindex $positions 0]) / $dbu}] [expr {double([lindex $positions end]) / $dbu}]]
}
