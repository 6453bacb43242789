# Floorplan: outline, macros, pins and taps
source [file join [file dirname [info script]] load.tcl]

load_stage ""
read_verilog $::env(NETLIST)
link_design nechako_vtc
load_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Cell and macro area by slice
# Synthesis names registers and macros by hierarchy but not the gates between them, so
# unnamed gates are shared out in proportion to the named cells of each slice.
set cell_area 0.0
set macro_area 0.0
set named_area 0.0
set lane_cells [lrepeat $lane_count 0.0]
set lane_macro_area [lrepeat $lane_count 0.0]
set shared_cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set name [$inst getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[regexp $lane_pattern $name -> lane]} {
            lset lane_macro_area $lane [expr {[lindex $lane_macro_area $lane] + $area}]
        }
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $lane_pattern $name -> lane]} {
        lset lane_cells $lane [expr {[lindex $lane_cells $lane] + $area}]
    } elseif {![string match _* $name]} {
        set shared_cells [expr {$shared_cells + $area}]
    }
}
set named_area [expr {$shared_cells + [tcl::mathop::+ {*}$lane_cells]}]
set scale [expr {$cell_area / $named_area}]
set lane_area {}
foreach cells $lane_cells macros $lane_macro_area {
    lappend lane_area [expr {$cells * $scale + $macros}]
}
set total_area [expr {$cell_area + $macro_area}]
set shared_area [expr {$total_area - [tcl::mathop::+ {*}$lane_area]}]
puts [format "cells %.1f um2 (%.0f%% named), macros %.1f um2, shared slice %.1f um2, lanes %s um2" \
    $cell_area [expr {100 * $named_area / $cell_area}] $macro_area $shared_area [lmap area $lane_area {format %.1f $area}]]

# Outline of the base
# Release 1.2 sized the core at the starting utilisation, five times as wide as high. The chip
# holds that outline, so its rows and sites stay, whatever the netlist's area.
set rows $base_core_rows
set core_height [expr {$rows * $row_height}]
set sites $base_core_sites
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
puts [format "core %.3f x %.3f um, %d rows, utilisation %.1f%%" $core_width $core_height $rows \
    [expr {100.0 * $total_area / ($core_width * $core_height)}]]

# Slices, west to east: shared logic, then lanes 0 to 3 sized by their area
# A lane slice is at least as wide as its four macros, two pin channels and the gaps between pairs.
set tall_macro [[ord::get_db] findMaster fakeregfile_128x64]
set macro_width [expr {[$tall_macro getWidth] / double($dbu)}]
set macro_height [expr {[$tall_macro getHeight] / double($dbu)}]
set lane_min_width [expr {4 * $macro_width + 2 * ($channel_min_row + 2 * $macro_halo) + 2 * $back_gap}]
set lane_width [expr {$core_width * (1.0 - $shared_area / $total_area) / $lane_count}]
set lane_width [expr {max($lane_width, $lane_min_width)}]
puts [format "lane slices from this netlist %.2f um" $lane_width]
# A new base keeps the macro places of the masks before it, so the width is the base floorplan's.
set lane_width $base_lane_width
set shared_width [expr {$core_width - $lane_count * $lane_width}]
set slice_x [list $core_margin]
lappend slice_x [expr {$core_margin + $shared_width}]
for {set lane 1} {$lane <= $lane_count} {incr lane} {
    lappend slice_x [expr {$core_margin + $shared_width + $lane * $lane_width}]
}
puts [format "shared slice %.2f um, lane slices %.2f um" $shared_width $lane_width]

# Macros snap to the site grid across and to the M4 track pitch up, so their pins sit on tracks.
proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $pattern: [llength $found] matches"
    }
    return [lindex $found 0]
}

proc put_macro {inst x orient} {
    global core_margin core_height dbu site_width
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [snap [expr {$core_margin + $core_height - $height}] 0.048]
    place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

proc macro_width {inst} {
    return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDefUnits])}]
}

# Each slice holds two face-to-face pairs: the pins of a pair share the channel between them,
# and the pairs stand back to back.
proc place_pairs {macros orients left right} {
    global back_gap channel_min_row macro_halo
    set widths {}
    foreach inst $macros {
        lappend widths [macro_width $inst]
    }
    set pairs [expr {[llength $macros] / 2}]
    set spare [expr {$right - $left - [tcl::mathop::+ {*}$widths] - ($pairs - 1) * $back_gap}]
    set channel [expr {$spare / $pairs}]
    if {$channel - 2 * $macro_halo < $channel_min_row - 0.01} {
        error [format "pin channel %.2f um is too narrow between %.2f and %.2f" $channel $left $right]
    }
    set x $left
    foreach inst $macros orient $orients width $widths index [lsearch -all $macros *] {
        put_macro $inst $x $orient
        set x [expr {$x + $width + (($index % 2 == 0) ? $channel : $back_gap)}]
    }
    return $channel
}

set fifo [lmap pattern $fifo_macros {find_macro $pattern}]
set fifo_width [expr {[macro_width [lindex $fifo 0]] + [macro_width [lindex $fifo 1]]}]
set fifo_channel [expr {$channel_min_row + 2 * $macro_halo}]
place_pairs $fifo $fifo_orients $core_margin [expr {$core_margin + $fifo_width + $fifo_channel}]

for {set lane 0} {$lane < $lane_count} {incr lane} {
    set macros [lmap unit $lane_macros {find_macro [format $lane_macro_pattern $lane $unit]}]
    set left [expr {[lindex $slice_x [expr {$lane + 1}]] + $back_gap / 2}]
    set right [expr {[lindex $slice_x [expr {$lane + 2}]] - $back_gap / 2}]
    set channel [place_pairs $macros $lane_orients $left $right]
    puts [format "lane %d: pin channels %.2f um" $lane $channel]
}

set macro_bottom [expr {$core_margin + $core_height - $macro_height - $macro_halo}]

# Slot port fence
# The group holds the slot port registers, the gates of their input cones that feed nothing
# else, and the gates between the registers and the slot outputs.
proc is_register {inst} {
    return [expr {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getIoType] eq "INPUT" && [$net getSigType] eq "SIGNAL"
            && [llength [$net getITerms]] <= $::slot_cone_fanout + 1} {
            lappend nets $net
        }
    }
    return $nets
}

set slot_group [dict create]
foreach inst [$block getInsts] {
    if {[regexp $slot_port_pattern [$inst getName]]} {
        dict set slot_group [$inst getName] $inst
    }
}
set slot_registers [dict size $slot_group]
if {$slot_registers == 0} {
    error "no instance matches $slot_port_pattern"
}

set frontier [dict values $slot_group]
set cone [dict create]
for {set depth 0} {$depth < $slot_cone_depth && $frontier ne {}} {incr depth} {
    set next {}
    foreach inst $frontier {
        foreach net [input_nets $inst] {
            set driver [net_driver $net]
            if {$driver ne "" && ![is_register $driver] && ![dict exists $slot_group [$driver getName]]
                && ![dict exists $cone [$driver getName]]} {
                dict set cone [$driver getName] $driver
                lappend next $driver
            }
        }
    }
    set frontier $next
}

# A gate stays in the cone only while each of its loads is in the group or the cone.
set changed 1
while {$changed} {
    set changed 0
    foreach {name inst} $cone {
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                set load_name [[$load getInst] getName]
                if {$load ne $iterm && ![dict exists $slot_group $load_name] && ![dict exists $cone $load_name]} {
                    dict unset cone $name
                    set changed 1
                    break
                }
            }
            if {![dict exists $cone $name]} {
                break
            }
        }
    }
}
set slot_group [dict merge $slot_group $cone]

foreach bterm [$block getBTerms] {
    if {![regexp {^slot[0-9]_} [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set driver [net_driver [$bterm getNet]]
    while {$driver ne "" && ![is_register $driver] && ![dict exists $slot_group [$driver getName]]} {
        dict set slot_group [$driver getName] $driver
        set nets [input_nets $driver]
        set driver [expr {[llength $nets] == 1 ? [net_driver [lindex $nets 0]] : ""}]
    }
}

set group_area 0.0
foreach inst [dict values $slot_group] {
    set master [$inst getMaster]
    set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set fence_height [expr {ceil($group_area / $slot_fence_density / $slot_fence_width / $row_height) * $row_height}]
set fence_right [expr {$core_margin + $core_width}]
set fence_left [expr {$fence_right - $slot_fence_width}]
set fence_top [expr {floor(($macro_bottom - $core_margin) / $row_height) * $row_height + $core_margin}]
set fence_bottom [expr {$fence_top - $fence_height}]
set region [odb::dbRegion_create $block slot_port]
odb::dbBox_create $region [expr {round($fence_left * $dbu)}] [expr {round($fence_bottom * $dbu)}] \
    [expr {round($fence_right * $dbu)}] [expr {round($fence_top * $dbu)}]
set group [odb::dbGroup_create $region slot_port]
foreach inst [dict values $slot_group] {
    $group addInst $inst
}
puts [format "slot port fence: %d registers and %d gates, %.1f um2, at x %.2f to %.2f, y %.2f to %.2f" \
    $slot_registers [expr {[dict size $slot_group] - $slot_registers}] $group_area \
    $fence_left $fence_right $fence_bottom $fence_top]

# Pins by interface
# Vertex streams south in their lane's slice, clock and reset south at the centre, descriptor
# north over the shared slice, AXI, APB, scan and pclk west, slot streams east, west and east pins
# below the macro row, whose M4 obstruction would cut them off. Release 1.2 placed them so, and
# a new base keeps its pins, so they are placed from its table.
source [file join [file dirname [info script]] base_pins.tcl]
set placed_pins 0
foreach {name layer x y width height} $base_pins {
    if {[$block findBTerm $name] eq "NULL"} {
        error "base pin $name is not a port"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    foreach bpin [[$block findBTerm $name] getBPins] {
        $bpin setPlacementStatus PLACED
    }
    incr placed_pins
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no pin in the base table"
    }
}
puts "pins placed from the base table: $placed_pins"

# Taps, with the rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_stage 2_floorplan
