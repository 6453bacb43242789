# Clock tree: trunk with one tap a slice, trees below the taps, then setup and hold repair
source [file join [file dirname [info script]] corners.tcl]

load_corners $build_dir/7_repair.odb
load_constraints
set_dont_use $repair_dont_use
set_wire_rc -clock -layer $clock_estimate_layer

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clock_net [[$block findBTerm clk] getNet]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc centre {object} {
    set box [$object getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc clock_buffer {name cell x y input output} {
    place_inst -name $name -cell $cell -location [list $x $y] -status PLACED
    set inst [[ord::get_db_block] findInst $name]
    if {$input ne "NULL"} {
        [$inst findITerm A] connect $input
    }
    [$inst findITerm Y] connect $output
    return $inst
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# A buffer at every input port that reaches more than buffers and register inputs
# Repairs would take these buffers out again, so they are kept by dont_touch.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
        continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        if {![string match BUF* [$master getName]] && !([$master isSequential] && $pin in {D SI SE})} {
            set logic 1
        }
    }
    if {$logic} {
        lappend port_buffers [insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell \
            -location [centre $bterm] -buffer_name port_buffer -net_name port_net]
    }
}
set_dont_touch $port_buffers
puts "input ports given a buffer: [llength $port_buffers]"

# Macro clock gates off the tree
# Each drives one macro clock pin. They join the tree after it is built, from a buffer on their
# slice's tap, so that the macros are clocked ahead of the registers and meet their 50 ps of
# input hold without a chain of hold buffers.
set macro_gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[regexp $macro_gate_pattern [$inst getName]]} {
        $iterm disconnect
        lappend macro_gates $inst
    }
}
puts "macro clock gates taken off the tree: [llength $macro_gates]"

# Slices by location
# The shared slice ends at lane 0's first macro, and each lane slice at the next lane's.
set slice_edges {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set left {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $lane_pattern [$inst getName] -> macro_lane] && $macro_lane == $lane} {
            lappend left [um [[$inst getBBox] xMin]]
        }
    }
    lappend slice_edges [expr {[tcl::mathfunc::min {*}$left] - $macro_halo}]
}
proc slice_of {x} {
    set slice 0
    foreach edge $::slice_edges {
        if {$x >= $edge} {
            incr slice
        }
    }
    return $slice
}
puts "slice edges: [lmap edge $slice_edges {format %.2f $edge}] um"

set slice_count [expr {$lane_count + 1}]
set slice_names [list shared]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    lappend slice_names lane$lane
}
set slice_sinks [lrepeat $slice_count {}]
foreach iterm [$clock_net getITerms] {
    set slice [slice_of [lindex [centre [$iterm getInst]] 0]]
    lset slice_sinks $slice [concat [lindex $slice_sinks $slice] [list $iterm]]
}

# Taps at the centre of their sinks
# New clock nets are named apart from their drivers: sign-off's timer left nets that share
# their driver's name without parasitics.
set taps {}
set tap_nets {}
set tap_y_sum 0.0
foreach name $slice_names sinks $slice_sinks {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
        lassign [centre [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
    set net [clock_net clk_slice_${name}]
    lappend taps [clock_buffer clk_tap_${name} $clock_tap_cell $x $y NULL $net]
    lappend tap_nets $net
    set tap_y_sum [expr {$tap_y_sum + $y}]
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    puts [format "tap %s at %.1f %.1f um: %d sinks" $name $x $y [llength $sinks]]
}

# Trunk
# The root stands on the long axis above the clock pin and drives two half-trunk buffers at
# the quarter points, so no trunk wire runs more than a quarter of the core from its driver.
set core [$block getCoreArea]
set axis_y [expr {$tap_y_sum / $slice_count}]
set root_x [lindex [centre [$block findBTerm clk]] 0]
set quarter [expr {[um [$core dx]] / 4}]
set trunk_net [clock_net clk_trunk]
set root [clock_buffer clk_root $clock_root_cell $root_x $axis_y $clock_net $trunk_net]
set trunk_cells [list $root]
set half_nets {}
foreach side {west east} x [list [expr {$root_x - $quarter}] [expr {$root_x + $quarter}]] {
    set net [clock_net clk_half_$side]
    lappend trunk_cells [clock_buffer clk_trunk_$side $clock_trunk_cell $x $axis_y $trunk_net $net]
    lappend half_nets $net
}
foreach tap $taps {
    set side [expr {[lindex [centre $tap] 0] < $root_x ? 0 : 1}]
    [$tap findITerm A] connect [lindex $half_nets $side]
}
set trunk_cells [concat $trunk_cells $taps]
puts [format "trunk at y %.1f um, root at x %.1f um, half-trunk buffers %.1f um either side" $axis_y $root_x $quarter]

# Macro clock gates beside their macro clock pins, one branch buffer a slice
set gate_master [[ord::get_db] findMaster $macro_gate_cell]
set gate_width [um [$gate_master getWidth]]
foreach inst $macro_gates {
    set gclk [[$inst findITerm GCLK] getNet]
    foreach iterm [$gclk getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set pin_iterm $iterm
        }
    }
    lassign [centre $pin_iterm] x y
    set macro_box [[$pin_iterm getInst] getBBox]
    set x [expr {$x < [um [$macro_box xMin]] + 1.0 ? $x - $macro_halo - $gate_width : $x + $macro_halo}]
    $inst swapMaster $gate_master
    place_inst -name [$inst getName] -location [list $x $y] -status PLACED
    lappend slice_macro_gates([slice_of $x]) $inst
}
set branch_cells {}
set branch_nets {}
for {set slice 0} {$slice < $slice_count} {incr slice} {
    set gates $slice_macro_gates($slice)
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $gates {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set name [lindex $slice_names $slice]
    set net [clock_net clk_macros_$name]
    lappend branch_cells [clock_buffer clk_macro_branch_$name $macro_branch_cell \
        [expr {$sum_x / [llength $gates]}] [expr {$sum_y / [llength $gates]}] NULL $net]
    lappend branch_nets $net
    foreach inst $gates {
        [$inst findITerm CLK] connect $net
    }
}

global_connect
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}
set_dont_touch $trunk_cells
set_dont_touch [concat [list $clock_net $trunk_net] $half_nets]

# Trees below the taps and for pclk
# The tree builder keeps the fixed trunk and balances the taps' trees, gated branches
# included, against each other.
clock_tree_synthesis -buf_list $clock_tree_cells {*}$cts_args

# Macro branches on their taps, after the tree so that they stay ahead of it
foreach cell $branch_cells net $tap_nets {
    [$cell findITerm A] connect $net
}
set_dont_touch [concat $branch_cells $macro_gates]
set_dont_touch $branch_nets
detailed_placement

# Propagated clocks, and port budgets from the built tree
set ::clock_tree_built 1
load_constraints
set_dont_use $repair_dont_use
estimate_parasitics -placement
report_clock_latency
report_clock_skew
foreach cell [concat $trunk_cells $branch_cells] {
    set name [$cell getName]
    puts [format "%-20s in %.1f ps, out %.1f ps, output slew %.1f ps" $name \
        [get_property [get_pins $name/A] arrival_max_rise] [get_property [get_pins $name/Y] arrival_max_rise] \
        [get_property [get_pins $name/Y] slew_max_rise]]
}
report_corners

# Setup, then hold at both corners
repair_limits
repair_timing -setup -setup_margin $clock_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# Results
estimate_parasitics -placement
report_corners
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_design_area

write_stage 8_cts
