# Spare cell islands, fixed ahead of placement
source [file join [file dirname [info script]] load.tcl]

load_stage $build_dir/4_scan_swap.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set site_step [to_dbu $site_width]
set row_step [to_dbu $row_height]

# Row space
# Rows are already cut around the macros and their halos. Every placed cell (the tap cells at
# this stage) is taken out of the free space of its row.
set row_space [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_space [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
}
set row_ys [lsort -integer [dict keys $row_space]]

set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_step} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

# Kept clear: the slot port fence, a strip under each register file, whose pins face the
# logic below it, and a strip along the north edge, where the register files' clock gates and
# branch buffers stand at the ends of the channels.
set clear_boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend clear_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set clearance [to_dbu $spare_macro_clearance]
set halo [to_dbu $macro_halo]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend clear_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $clearance}] \
            [expr {[$box xMax] + $halo}] [$box yMin]]
    }
}
lappend clear_boxes [list $core_x0 [expr {$core_y1 - $clearance}] $core_x1 $core_y1]

# Island make-up
# The cells are dealt widest first to the emptiest row, and each row starts with its tie cell.
set spare_masters {}
dict for {name count} $spare_mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "no spare master $name"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
        lappend spare_masters [list [$master getWidth] $master]
    }
}
set tie_master [$db findMaster $spare_tie_cell]
set island_rows {}
set row_widths {}
for {set row 0} {$row < $spare_rows} {incr row} {
    lappend island_rows {}
    lappend row_widths [$tie_master getWidth]
}
foreach item [lsort -integer -decreasing -index 0 $spare_masters] {
    set emptiest 0
    for {set row 1} {$row < $spare_rows} {incr row} {
        if {[lindex $row_widths $row] < [lindex $row_widths $emptiest]} {
            set emptiest $row
        }
    }
    lset island_rows $emptiest [concat [lindex $island_rows $emptiest] [list [lindex $item 1]]]
    lset row_widths $emptiest [expr {[lindex $row_widths $emptiest] + [lindex $item 0]}]
}
set island_width [tcl::mathfunc::max {*}$row_widths]
set island_height [expr {$spare_rows * $row_step}]
puts "island: [llength $spare_masters] spares and $spare_rows tie cells in $spare_rows rows,\
    [format %.3f [expr {double($island_width) / $dbu}]] um wide"

# Free spots
# An island's lower left corner may sit at (x, row) when each of its rows has free space for
# the whole island width there and the island stays out of the boxes kept clear.
proc row_is_free {y x0 x1} {
    set inside 0
    foreach span [dict get $::row_space $y] {
        if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        return 0
    }
    if {[dict exists $::taken $y]} {
        foreach span [dict get $::taken $y] {
            if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
                return 0
            }
        }
    }
    return 1
}

proc spot_is_free {x row_index} {
    global row_ys spare_rows island_width island_height clear_boxes
    if {$row_index < 0 || $row_index + $spare_rows > [llength $row_ys]} {
        return 0
    }
    set x1 [expr {$x + $island_width}]
    set y0 [lindex $row_ys $row_index]
    set y1 [expr {$y0 + $island_height}]
    foreach box $clear_boxes {
        lassign $box fx0 fy0 fx1 fy1
        if {$x < $fx1 && $x1 > $fx0 && $y0 < $fy1 && $y1 > $fy0} {
            return 0
        }
    }
    for {set row 0} {$row < $spare_rows} {incr row} {
        set y [lindex $row_ys [expr {$row_index + $row}]]
        if {$y != $y0 + $row * $::row_step || ![row_is_free $y $x $x1]} {
            return 0
        }
    }
    return 1
}

# Offsets within the search distance, nearest first (Manhattan)
set search [to_dbu $spare_search]
set offsets {}
for {set dx [expr {-($search / $site_step) * $site_step}]} {$dx <= $search} {incr dx $site_step} {
    for {set dr [expr {-$search / $row_step}]} {$dr * $row_step <= $search} {incr dr} {
        lappend offsets [list [expr {abs($dx) + abs($dr * $row_step)}] $dx $dr]
    }
}
set offsets [lsort -integer -index 0 $offsets]

# Nearest free spot to an island centre, or {} when none lies within the search distance
proc nearest_spot {x y} {
    global core_x0 row_ys site_step island_width island_height row_step
    set left [expr {$x - $island_width / 2}]
    set left [expr {$core_x0 + (($left - $core_x0) / $site_step) * $site_step}]
    set bottom_index [expr {($y - $island_height / 2 - [lindex $row_ys 0]) / $row_step}]
    foreach offset $::offsets {
        lassign $offset cost dx dr
        set spot_x [expr {$left + $dx}]
        set spot_row [expr {$bottom_index + $dr}]
        if {[spot_is_free $spot_x $spot_row]} {
            return [list $spot_x $spot_row]
        }
    }
    return {}
}

set islands {}
proc take_spot {spot} {
    global islands row_ys spare_rows island_width
    lassign $spot x row_index
    lappend islands $spot
    for {set row 0} {$row < $spare_rows} {incr row} {
        dict lappend ::taken [lindex $row_ys [expr {$row_index + $row}]] [list $x [expr {$x + $island_width}]]
    }
}

# Staggered grid
# The pitches are stretched so that grid lines fall on the core's edges.
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
set columns [expr {int(ceil($width / double([to_dbu $spare_pitch_x])))}]
set lines [expr {int(ceil($height / double([to_dbu $spare_pitch_y])))}]
set pitch_x [expr {double($width) / $columns}]
set pitch_y [expr {double($height) / $lines}]
set grid_points 0
for {set line 0} {$line <= $lines} {incr line} {
    set y [expr {round($core_y0 + $line * $pitch_y)}]
    set shift [expr {$line % 2 ? $pitch_x / 2 : 0}]
    for {set column 0} {$column <= $columns} {incr column} {
        set x [expr {round($core_x0 + $shift + $column * $pitch_x)}]
        if {$x > $core_x1} {
            continue
        }
        incr grid_points
        set spot [nearest_spot $x $y]
        if {$spot ne {}} {
            take_spot $spot
        }
    }
}
set grid_islands [llength $islands]
puts "grid: $grid_points points, $grid_islands islands"

# APB register islands
# The APB registers stand by their pins on the west edge, and the one metal-only change so far
# took most of its spares there. So the box from the core's west edge to the register reach, and
# from half a line below the lowest APB pin to half a line above the highest, also gets points
# halfway between the grid's lines, a quarter step from the points of the lines above and below.
set pin_y0 $core_y1
set pin_y1 $core_y0
foreach bterm [$block getBTerms] {
    if {![string match $spare_register_pins [$bterm getName]]} {
        continue
    }
    set box [$bterm getBBox]
    set pin_y0 [expr {min($pin_y0, [$box yMin])}]
    set pin_y1 [expr {max($pin_y1, [$box yMax])}]
}
if {$pin_y0 > $pin_y1} {
    error "no pin matches $spare_register_pins"
}
set register_x1 [expr {$core_x0 + [to_dbu $spare_register_reach]}]
set register_y0 [expr {$pin_y0 - $pitch_y / 2}]
set register_y1 [expr {$pin_y1 + $pitch_y / 2}]
for {set line 0} {$line < $lines} {incr line} {
    set y [expr {round($core_y0 + ($line + 0.5) * $pitch_y)}]
    if {$y < $register_y0 || $y > $register_y1} {
        continue
    }
    for {set column 0} {$column <= 2 * $columns} {incr column} {
        set x [expr {round($core_x0 + ($column + 0.5) * $pitch_x / 2)}]
        if {$x > $register_x1} {
            break
        }
        set spot [nearest_spot $x $y]
        if {$spot ne {}} {
            take_spot $spot
        }
    }
}
set register_islands [expr {[llength $islands] - $grid_islands}]
puts "APB registers: [llength $islands] islands so far, $register_islands of them by the APB pins"

# Reach
# Each row's uncovered stretches are its free space less, for every island, the x span within
# the reach at that row's distance from the island. Distances run from the row's centre line.
set reach [to_dbu $spare_reach]
proc uncovered {y} {
    global islands row_ys island_width island_height reach row_step
    set centre [expr {$y + $row_step / 2}]
    set covered {}
    foreach spot $islands {
        lassign $spot x row_index
        set y0 [lindex $row_ys $row_index]
        set y1 [expr {$y0 + $island_height}]
        set dy [expr {$centre < $y0 ? $y0 - $centre : ($centre > $y1 ? $centre - $y1 : 0)}]
        if {$dy > $reach} {
            continue
        }
        lappend covered [list [expr {$x - ($reach - $dy)}] [expr {$x + $island_width + ($reach - $dy)}]]
    }
    set gaps {}
    foreach span [lsort -integer -index 0 [dict get $::row_space $y]] {
        lassign $span start end
        foreach cover [lsort -integer -index 0 $covered] {
            lassign $cover cover_start cover_end
            if {$cover_end <= $start || $cover_start >= $end} {
                continue
            }
            if {$cover_start > $start} {
                lappend gaps [list $start $cover_start]
            }
            set start [expr {max($start, $cover_end)}]
        }
        if {$start < $end} {
            lappend gaps [list $start $end]
        }
    }
    return $gaps
}

# Gap islands
# An uncovered stretch gets an island at the middle of the gap that it starts, found by
# following the stretch up the rows, and kept within the reach of the stretch.
set gap_islands 0
for {set row_index 0} {$row_index < [llength $row_ys]} {incr row_index} {
    set y [lindex $row_ys $row_index]
    while {[set gaps [uncovered $y]] ne {}} {
        lassign [lindex $gaps 0] gap_start gap_end
        set top $row_index
        while {$top + 1 < [llength $row_ys]} {
            set above [uncovered [lindex $row_ys [expr {$top + 1}]]]
            set overlaps 0
            foreach gap $above {
                if {[lindex $gap 0] < $gap_end && [lindex $gap 1] > $gap_start} {
                    set overlaps 1
                }
            }
            if {!$overlaps || [lindex $row_ys [expr {$top + 1}]] - $y > $reach} {
                break
            }
            incr top
        }
        set x [expr {($gap_start + min($gap_end, $gap_start + $reach)) / 2}]
        set centre_y [expr {($y + [lindex $row_ys $top] + $row_step) / 2}]
        set spot [nearest_spot $x $centre_y]
        if {$spot eq {}} {
            error "no free spot for an island near ([expr {double($x) / $dbu}], [expr {double($centre_y) / $dbu}])"
        }
        take_spot $spot
        incr gap_islands
        set rest [uncovered $y]
        if {$rest ne {} && [lindex $rest 0 0] == $gap_start} {
            error "the island at [lindex $spot 0] misses the gap from $gap_start in row $y"
        }
    }
}
puts "gaps: $gap_islands islands"

# Instances
# Islands are numbered from west to east, and every cell is fixed (FIRM in the database) in its
# row's orientation.
set islands [lsort -integer -index 0 $islands]
set number 0
foreach spot $islands {
    lassign $spot x row_index
    set cell 0
    for {set row 0} {$row < $spare_rows} {incr row} {
        set y [lindex $row_ys [expr {$row_index + $row}]]
        set orient [dict get $row_orient $y]
        set tie [odb::dbInst_create $block $tie_master ${spare_prefix}${number}_tie$row]
        set tie_net [odb::dbNet_create $block ${spare_prefix}${number}_low$row]
        [$tie findITerm L] connect $tie_net
        set members [list $tie]
        foreach master [lindex $island_rows $row] {
            lappend members [odb::dbInst_create $block $master ${spare_prefix}${number}_$cell]
            incr cell
        }
        set cursor $x
        foreach inst $members {
            $inst setOrient $orient
            $inst setLocation $cursor $y
            $inst setPlacementStatus FIRM
            set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
            if {$inst eq $tie} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                    $iterm connect $tie_net
                }
            }
        }
    }
    incr number
}
global_connect

# No repair may size, buffer or rewire a spare, so each one, its tie cells and its tie nets are
# dont_touch.
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match ${spare_prefix}* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr spare_cells
    }
}
puts "spare islands: [llength $islands] ($grid_islands on the grid, $register_islands by the APB pins,\
    $gap_islands in gaps),\
    $spare_cells cells with their ties, [format %.2f $spare_area] um2"

write_stage 5_spares
