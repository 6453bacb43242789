# Clock tree: trunk with one tap a slice, trees below the taps, then setup and hold repair
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_corners $build_dir/8_repair.odb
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

# A buffer at every input port that reaches more than buffers and register data inputs
# Repairs would take these buffers out again, so they are kept by dont_touch. scan_en switches in
# scan shift and gets one in any case: the slew repair below rebuilds its tree and can hang flops
# on the port's own net.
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
    set logic [expr {[$bterm getName] eq "scan_en"}]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        if {![string match BUF* [$master getName]] && !([$master isSequential] && $pin in {D SI})} {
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

# Port registers ahead of the mean arrival
# Input delays count from the mean arrival with a minimum of zero, so a register at the end
# of a short path from a port misses hold by some 10 ps on a balanced tree. These registers
# are given an early clock pin latency, which the tree builder builds into the tree.
set data_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clock_ports && $name ni {rst_n presetn scan_en} && ![string match scan_in* $name]} {
        lappend data_inputs $port
    }
}
estimate_parasitics -placement
set lead_pins {}
foreach path [find_timing_paths -from $data_inputs -path_delay min -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -scene fast] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    if {[get_property $path slack] < $port_hold_limit && ![get_property $cell is_macro]} {
        lappend lead_pins [get_pins [get_full_name $cell]/CLK]
    }
}
set_clock_latency [expr {-$port_register_lead}] $lead_pins
puts "port registers clocked $port_register_lead ps early: [llength $lead_pins]"

# Registers behind them
# The vertex port registers feed a chain of copies of themselves (r0_vertex, then r1_vertex)
# through short paths. The registers found behind each tier form the next one, which takes the
# next lead of behind_leads.
set early_pins $lead_pins
set tier_pins $lead_pins
set tier 0
foreach lead $behind_leads {
    incr tier
    set tier_cells [lmap pin $tier_pins {get_cells -of_objects $pin}]
    set tier_pins {}
    foreach path [find_timing_paths -from $tier_cells -path_delay min -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint -scene fast] {
        set end [get_property $path endpoint]
        if {[get_property $end is_port] || [get_property $path slack] >= $behind_hold_limit} {
            continue
        }
        set cell [get_cells -of_objects $end]
        if {[get_property $cell is_macro]} {
            continue
        }
        set pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$pin ne "" && $pin ni $early_pins} {
            lappend tier_pins $pin
        }
    }
    set tier_pins [lsort -unique $tier_pins]
    set_clock_latency [expr {-$lead}] $tier_pins
    set early_pins [concat $early_pins $tier_pins]
    puts "registers behind them, tier $tier, clocked $lead ps early: [llength $tier_pins]"
}

# Trees below the taps and for pclk
# The tree builder keeps the fixed trunk and balances the taps' trees, gated branches
# included, against each other.
clock_tree_synthesis -buf_list $clock_tree_cells {*}$cts_args
unset_clock_latency $early_pins

# Scan chains in leaf order
# A scan path between flops on two leaves of the tree sees their skew in its hold check, and
# one within a leaf does not. The chains are therefore cut again from one walk through every
# leaf, nearest leaf first from the west end. Each leaf's flops are taken nearest first, and
# the row is then shortened by reversing stretches of it (2-opt), since a greedy row ends with
# long jumps back across the leaf.
proc nearest_walk {points x y} {
    set order {}
    while {[llength $points] > 0} {
        set best 0
        set best_distance Inf
        set index 0
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set point [lindex $points $best]
        set points [lreplace $points $best $best]
        lassign $point x y
        lappend order $point
    }
    return $order
}

proc shorten_row {points x y} {
    set count [llength $points]
    set xs [list $x]
    set ys [list $y]
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    set improved 1
    while {$improved} {
        set improved 0
        for {set first 1} {$first < $count} {incr first} {
            set before [expr {$first - 1}]
            set bx [lindex $xs $before]
            set by [lindex $ys $before]
            set fx [lindex $xs $first]
            set fy [lindex $ys $first]
            set cut [expr {abs($fx - $bx) + abs($fy - $by)}]
            for {set last [expr {$first + 1}]} {$last <= $count} {incr last} {
                set lx [lindex $xs $last]
                set ly [lindex $ys $last]
                set gain [expr {$cut - abs($lx - $bx) - abs($ly - $by)}]
                if {$last < $count} {
                    set ax [lindex $xs [expr {$last + 1}]]
                    set ay [lindex $ys [expr {$last + 1}]]
                    set gain [expr {$gain + abs($ax - $lx) + abs($ay - $ly) - abs($ax - $fx) - abs($ay - $fy)}]
                }
                if {$gain > 1e-6} {
                    set xs [lreplace $xs $first $last {*}[lreverse [lrange $xs $first $last]]]
                    set ys [lreplace $ys $first $last {*}[lreverse [lrange $ys $first $last]]]
                    set points [lreplace $points [expr {$first - 1}] [expr {$last - 1}] \
                        {*}[lreverse [lrange $points [expr {$first - 1}] [expr {$last - 1}]]]]
                    set improved 1
                    set fx [lindex $xs $first]
                    set fy [lindex $ys $first]
                    set cut [expr {abs($fx - $bx) + abs($fy - $by)}]
                }
            }
        }
    }
    return $points
}

proc row_length {points x y} {
    set length 0.0
    foreach point $points {
        set length [expr {$length + abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        lassign $point x y
    }
    return $length
}

set leaf_flops [dict create]
set leaf_domain [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match ${spare_prefix}* [$inst getName]]} {
        continue
    }
    set clock_iterm [$inst findITerm CLK]
    set leaf [[$clock_iterm getNet] getName]
    if {![dict exists $leaf_domain $leaf]} {
        dict set leaf_domain $leaf [clock_port $clock_iterm]
    }
    lassign [centre $inst] x y
    dict lappend leaf_flops $leaf [list $x $y $inst]
}

dict for {leaf domain} $leaf_domain {
    if {$domain ni {clk pclk}} {
        error "scan flops on leaf $leaf are clocked from '$domain'"
    }
}
set domain_order [dict create clk {} pclk {}]
foreach domain {clk pclk} {
    set leaves {}
    dict for {leaf flops} $leaf_flops {
        if {[dict get $leaf_domain $leaf] ne $domain} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach flop $flops {
            set sum_x [expr {$sum_x + [lindex $flop 0]}]
            set sum_y [expr {$sum_y + [lindex $flop 1]}]
        }
        lappend leaves [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}] $leaf]
    }
    set x 0.0
    set y 0.0
    set order {}
    set greedy_length 0.0
    set short_length 0.0
    foreach leaf_point [nearest_walk $leaves 0.0 0.0] {
        set leaf [lindex $leaf_point 2]
        set greedy [nearest_walk [dict get $leaf_flops $leaf] $x $y]
        set row [shorten_row $greedy $x $y]
        set greedy_length [expr {$greedy_length + [row_length $greedy $x $y]}]
        set short_length [expr {$short_length + [row_length $row $x $y]}]
        set flops [lmap point $row {lindex $point 2}]
        lassign [centre [lindex $flops end]] x y
        set order [concat $order $flops]
    }
    dict set domain_order $domain $order
    puts [format "scan flops on %s: %d on %d leaves, %.0f um of links nearest first, %.0f um shortened" \
        $domain [llength $order] [llength $leaves] $greedy_length $short_length]
}

set core_flops [dict get $domain_order clk]
set core_chains [expr {$scan_chains - 1}]
set chains [dict create]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $core_flops] / $core_chains}]
    set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
    dict set chains $chain [lrange $core_flops $first $last]
}
dict set chains $scan_apb_chain [dict get $domain_order pclk]

# A chain must not end on the first stage of a synchroniser, so the last other flop moves to the end.
dict for {chain flops} $chains {
    set index [expr {[llength $flops] - 1}]
    while {$index >= 0 && [string match $sync_first_stage [[lindex $flops $index] getName]]} {
        incr index -1
    }
    if {$index < 0} {
        error "chain $chain holds only synchroniser flops"
    }
    dict set chains $chain [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
}

set old_scan_nets [dict create]
dict for {chain flops} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    set changes 0
    set leaf_changes 0
    set previous_leaf ""
    foreach flop $flops {
        set si [$flop findITerm SI]
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
            incr leaf_changes
        }
        set previous_leaf $leaf
        if {[$si getNet] ne $previous} {
            dict set old_scan_nets [[$si getNet] getName] 1
            $si disconnect
            $si connect $previous
            incr changes
        }
        set previous [[$flop findITerm QN] getNet]
    }
    set gate [$block findInst scan_out_gate_$chain]
    set gate_input [$gate findITerm A]
    if {[$gate_input getNet] ne $previous} {
        dict set old_scan_nets [[$gate_input getNet] getName] 1
        $gate_input disconnect
        $gate_input connect $previous
        set last_origin [[lindex $flops end] getOrigin]
        $gate setLocation [lindex $last_origin 0] [lindex $last_origin 1]
        $gate setPlacementStatus PLACED
    }
    puts [format "chain %2d: %5d flops, %4d scan inputs moved, %3d changes of leaf, ends at %s" \
        $chain [llength $flops] $changes $leaf_changes [[lindex $flops end] getName]]
}

# Buffers that drove only scan inputs before are left without loads, and go.
set removed 0
set nets [dict keys $old_scan_nets]
while {[llength $nets] > 0} {
    set net [$block findNet [lindex $nets 0]]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
        continue
    }
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {![$driver isOutputSignal] || $input eq "NULL" || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
    }
    set upstream [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$upstream ne "NULL"} {
        lappend nets [$upstream getName]
    }
}
puts "buffers left without loads by the new chains, removed: $removed"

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
reload_constraints
report_clock_latency
report_clock_skew
set lead_names [dict create]
foreach pin $lead_pins {
    dict set lead_names [get_full_name $pin] 1
}
foreach clock {clk pclk} {
    dict for {corner latencies} [::clock_arrival::sinks $clock] {
        set lead_sum 0.0
        set lead_count 0
        dict for {pin latency} $latencies {
            if {[dict exists $lead_names [get_full_name $pin]]} {
                set lead_sum [expr {$lead_sum + $latency}]
                incr lead_count
            }
        }
        set mean [::clock_arrival::mean $latencies]
        puts [format "%s at %s: mean register arrival %.4g, port registers %.4g (%d)" $clock $corner \
            $mean [expr {$lead_count ? $lead_sum / $lead_count : 0}] $lead_count]
    }
}
foreach cell [concat $trunk_cells $branch_cells] {
    set name [$cell getName]
    puts [format "%-20s in %.1f ps, out %.1f ps, output slew %.1f ps" $name \
        [get_property [get_pins $name/A] arrival_max_rise] [get_property [get_pins $name/Y] arrival_max_rise] \
        [get_property [get_pins $name/Y] slew_max_rise]]
}
report_corners

# Setup, then hold at both corners
repair_limits
set_dont_touch [port_input_nets]
repair_timing -setup -setup_margin $clock_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $tree_hold_margin -setup_margin $clock_setup_margin {*}$hold_args
unset_dont_touch [port_input_nets]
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

write_stage 9_cts
