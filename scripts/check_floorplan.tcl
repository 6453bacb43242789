# Floorplan and scan rules of the placed design and of the flow's settings
source [file join [file dirname [info script]] .. flow settings.tcl]

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc pass {message} {
    puts "ok   $message"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# The floorplan as it left its stage, in a database of its own
set floorplan_db [odb::dbDatabase_create]
odb::read_lef $floorplan_db $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    odb::read_lef $floorplan_db $lef
}
set floorplan [[odb::read_def [$floorplan_db getTech] $::env(FLOORPLAN_DEF)] getBlock]

# Utilisation at the floorplan
set area 0.0
foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    if {![string match TAPCELL* [$master getName]]} {
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set core [$floorplan getCoreArea]
set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
set rows [expr {int(round([um [$core dy]] / $row_height))}]
set sites [expr {int(round([um [$core dx]] / $site_width))}]
if {$rows != $base_core_rows || $sites != $base_core_sites} {
    fail "core of $rows rows and $sites sites, the base has $base_core_rows and $base_core_sites"
} else {
    pass "core of the base, $rows rows and $sites sites"
}

# The base's outline stays, so the utilisation follows the netlist. A miss is listed in
# signoff/pending under the key below, with its figure and reason, and a listed row that is
# no longer missed fails, so that it is taken out.
set utilization_key check-floorplan-utilisation
set listed 0
set pending_file [file join [file dirname [info script]] .. signoff pending]
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+)} $line -> key] && $key eq $utilization_key} {
            set listed 1
        }
    }
    close $handle
}
set figure [format "utilisation at the floorplan %.1f%%, target %.1f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
if {abs($utilization - $target_utilization) > 0.015} {
    if {$listed} {
        puts "MISS $figure, listed in signoff/pending"
    } else {
        fail $figure
    }
} elseif {$listed} {
    fail "$figure is met, but signoff/pending still lists $utilization_key"
} else {
    pass $figure
}

# Outline
set core [$block getCoreArea]
set die [$block getDieArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect / $aspect_ratio - 1.0) > 0.03} {
    fail [format "core %.2f x %.2f um has aspect %.2f, not %.1f" [um [$core dx]] [um [$core dy]] $aspect $aspect_ratio]
} else {
    pass [format "core %.2f x %.2f um, aspect %.2f" [um [$core dx]] [um [$core dy]] $aspect]
}

# Macros by slice, west to east, in the north row
proc macro_unit {name} {
    if {[regexp $::lane_pattern $name -> lane]} {
        foreach unit $::lane_macros orient $::lane_orients {
            if {[regexp [format $::lane_macro_pattern $lane $unit] $name]} {
                return [list $lane $unit $orient]
            }
        }
    }
    foreach pattern $::fifo_macros orient $::fifo_orients {
        if {[regexp $pattern $name]} {
            return [list -1 fifo $orient]
        }
    }
    return {}
}

set slice_left [dict create]
set slice_right [dict create]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    set unit [macro_unit $name]
    if {$unit eq {}} {
        fail "macro $name belongs to no slice"
        continue
    }
    lassign $unit lane kind orient
    if {[$inst getOrient] ne $orient} {
        fail "macro $name is [$inst getOrient], not $orient"
    }
    if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
        fail "macro $name lies outside the die"
    }
    if {[um [expr {[$core yMax] - [$box yMax]}]] > 0.3} {
        fail "macro $name is not in the north row"
    }
    if {![$inst isFixed]} {
        fail "macro $name is not fixed"
    }
    if {![dict exists $slice_left $lane] || [$box xMin] < [dict get $slice_left $lane]} {
        dict set slice_left $lane [$box xMin]
    }
    if {![dict exists $slice_right $lane] || [$box xMax] > [dict get $slice_right $lane]} {
        dict set slice_right $lane [$box xMax]
    }
}
if {[llength $macros] != 4 * $lane_count + 2} {
    fail "[llength $macros] macros, expected [expr {4 * $lane_count + 2}]"
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set west [expr {$lane - 1}]
    if {![dict exists $slice_left $lane] || ![dict exists $slice_right $west]
        || [dict get $slice_left $lane] < [dict get $slice_right $west]} {
        fail "the macros of lane $lane are not east of those of the slice before"
    }
}
pass "macros placed: [llength $macros]"

# Keep-outs: no row within the halo of a macro
set crowded 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach inst $macros {
        set box [$inst getBBox]
        set halo [expr {int($macro_halo * $dbu) - 1}]
        if {[$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo
            && [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo} {
            incr crowded
        }
    }
}
if {$crowded > 0} {
    fail "$crowded rows reach into a macro keep-out"
} else {
    pass "rows keep $macro_halo um from every macro"
}

# Ports by edge
proc port_edge {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die [$::block getDieArea]
    if {[$box xMin] <= [$die xMin]} {
        return left
    } elseif {[$box xMax] >= [$die xMax]} {
        return right
    } elseif {[$box yMin] <= [$die yMin]} {
        return bottom
    } elseif {[$box yMax] >= [$die yMax]} {
        return top
    }
    return inside
}

# Slot pins: rev A's on the east edge just under the macro row, rev B's (SLOT_PINS=north) in
# the east third of the north edge
set slot_side [expr {[info exists ::env(SLOT_PINS)] ? $::env(SLOT_PINS) : "east"}]
if {$slot_side ni {east north}} {
    error "SLOT_PINS is $slot_side, not east or north"
}
set macro_bottom [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
    }
}
set slot_pins_high $macro_bottom
set slot_pins_low [expr {$macro_bottom - round(($slot_pin_span + 2 * $macro_halo) * $dbu)}]

set misplaced 0
set lane0_left [expr {[dict exists $slice_left 0] ? [dict get $slice_left 0] : [$die xMin]}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getBPins] eq {}} {
        continue
    }
    set edge [port_edge $bterm]
    set x [[[lindex [$bterm getBPins] 0] getBBox] xMin]
    set expected ""
    set inside 1
    if {[regexp {^vtx([0-9])_} $name -> lane]} {
        set expected bottom
        if {[dict exists $slice_left $lane]} {
            set left [expr {[dict get $slice_left $lane] - $back_gap * $dbu}]
            set right [expr {[dict get $slice_right $lane] + $back_gap * $dbu}]
            set inside [expr {$x >= $left && $x <= $right}]
        } else {
            set inside 0
        }
    } elseif {[regexp {^(clk|rst_n)$} $name]} {
        set expected bottom
        set inside [expr {abs($x - [$die xCenter]) <= $clock_pin_span * $dbu}]
    } elseif {[regexp {^desc_} $name]} {
        set expected top
        set inside [expr {$x <= $lane0_left}]
    } elseif {[regexp {^(axi_|apb_|scan_|pclk$|presetn$)} $name]} {
        set expected left
    } elseif {[regexp {^slot[0-9]_} $name] && $slot_side eq "north"} {
        set expected top
        set inside [expr {$x >= [$die xMin] + 2 * [$die dx] / 3}]
    } elseif {[regexp {^slot[0-9]_} $name]} {
        set expected right
        set y [[[lindex [$bterm getBPins] 0] getBBox] yMin]
        set inside [expr {$y >= $slot_pins_low && $y <= $slot_pins_high}]
    } elseif {[regexp {^(VDD|VSS)$} $name]} {
        continue
    }
    if {$expected eq "" || $edge ne $expected || !$inside} {
        if {[incr misplaced] <= 10} {
            fail "port $name is on the $edge edge at x [um $x], expected $expected"
        }
    }
}
if {$misplaced == 0} {
    pass "every port on its edge"
} elseif {$misplaced > 10} {
    fail "... and [expr {$misplaced - 10}] more misplaced ports"
}

# Slot port fence
set region [$block findRegion slot_port]
set outside 0
set fenced 0
if {$region eq "NULL" || [$region getBoundaries] eq {}} {
    fail "no slot_port region"
} else {
    set fence [lindex [$region getBoundaries] 0]
    foreach inst [$block getInsts] {
        if {![regexp $slot_port_pattern [$inst getName]]} {
            continue
        }
        incr fenced
        set box [$inst getBBox]
        if {[$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax]
            || [$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax]} {
            incr outside
        }
    }
    if {$fenced == 0 || $outside > 0} {
        fail "$outside of $fenced slot port registers lie outside the slot_port fence"
    } elseif {[$fence xMax] < [$die xMax] - round(2 * $core_margin * $dbu) || [$fence yMax] < $macro_bottom - round(2 * $macro_halo * $dbu)} {
        fail [format "slot_port fence at x %.2f to %.2f, y %.2f to %.2f is not at the north-east corner" \
            [um [$fence xMin]] [um [$fence xMax]] [um [$fence yMin]] [um [$fence yMax]]]
    } else {
        pass [format "slot port fence at x %.2f to %.2f, y %.2f to %.2f holds all %d slot port registers" \
            [um [$fence xMin]] [um [$fence xMax]] [um [$fence yMin]] [um [$fence yMax]] $fenced]
    }
}

# Routing layers
set top_layer [lindex [split $signal_layers -] end]
if {$top_layer ne "M7" || [lindex [split $clock_layers -] end] ne "M7"} {
    fail "routing layers $signal_layers and $clock_layers do not end at M7"
}
set high 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} {
                incr high
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > 7} {
                incr high
            }
        }
    }
}
if {$high > 0} {
    fail "$high pin or supply shapes above M7"
} else {
    pass "signal layers $signal_layers, clock layers $clock_layers, nothing above M7"
}

# Scan chains
proc loads_through_buffers {net} {
    set found {}
    set nets [list $net]
    set seen [dict create]
    while {$nets ne {}} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]
                      || ([string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next NULL
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                set inst [$driver getInst]
                set next [$inst findITerm CLK]
                if {$next eq "NULL"} {
                    set next [$inst findITerm A]
                }
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set iterm $next
    }
    return ""
}

set chained [dict create]
set chain_domains [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "chain $chain has no scan input"
        continue
    }
    set net [$bterm getNet]
    set domains [dict create]
    set length 0
    set last ""
    while 1 {
        set loads [loads_through_buffers $net]
        if {[llength $loads] != 1} {
            fail "chain $chain breaks after $length flops ([llength $loads] scan loads)"
            break
        }
        lassign [lindex $loads 0] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$chain\]"} {
                fail "chain $chain ends at $item"
            }
            break
        }
        if {[dict exists $chained [$item getId]]} {
            fail "chain $chain meets [$item getName] twice"
            break
        }
        dict set chained [$item getId] $chain
        dict incr domains [clock_port [$item findITerm CLK]]
        set last [$item getName]
        set net [[$item findITerm QN] getNet]
        incr length
    }
    if {[string match $sync_first_stage $last]} {
        fail "chain $chain ends on a synchroniser's first stage, $last"
    }
    if {[dict size $domains] != 1} {
        fail "chain $chain mixes clocks: $domains"
    } else {
        dict set chain_domains $chain [lindex [dict keys $domains] 0]
    }
}
set core_chains 0
set apb_chains 0
dict for {chain domain} $chain_domains {
    if {$domain eq "clk"} {
        incr core_chains
    } elseif {$domain eq "pclk" && $chain == $scan_apb_chain} {
        incr apb_chains
    } else {
        fail "chain $chain shifts on $domain"
    }
}
set unchained 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getId]]
            && ![string match ${spare_prefix}* [$inst getName]]} {
        incr unchained
    }
}
if {$unchained > 0} {
    fail "$unchained scan flops on no chain"
}
if {$core_chains != $scan_chains - 1 || $apb_chains != 1} {
    fail "chains: $core_chains on clk and $apb_chains on pclk, expected [expr {$scan_chains - 1}] and 1"
} else {
    pass "chains: $core_chains on clk, $apb_chains on pclk, [dict size $chained] flops"
}

if {$failures > 0} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: passed"
exit 0
