# Spare cell islands of a finished layout, given as SPARE_DEF
source [file join [file dirname [info script]] .. flow settings.tcl]

set start [clock milliseconds]
set failures 0
set shown [dict create]
set listed_per_kind 20

# A fault of one kind may repeat on thousands of cells, so each kind lists its first lines and
# counts the rest.
proc fail {kind message} {
    global failures shown listed_per_kind
    incr failures
    dict incr shown $kind
    if {[dict get $shown $kind] <= $listed_per_kind} {
        puts "FAIL $message"
    }
}

foreach name {spare_prefix spare_mix spare_tie_cell spare_rows spare_reach} {
    if {![info exists $name]} {
        puts "FAIL the flow settings define no $name"
        puts "spare cells check: settings incomplete"
        exit 1
    }
}
if {![info exists ::env(SPARE_DEF)] || ![file readable $::env(SPARE_DEF)]} {
    puts "FAIL no readable layout in SPARE_DEF ([expr {[info exists ::env(SPARE_DEF)] ? $::env(SPARE_DEF) : "unset"}])"
    puts "spare cells check: no layout"
    exit 1
}
# After a metal-only change, SPARE_PATCH names the patch file that lists the spares it used.
set patch_file [expr {[info exists ::env(SPARE_PATCH)] ? $::env(SPARE_PATCH) : ""}]
if {$patch_file ne "" && ![file readable $patch_file]} {
    puts "FAIL no readable patch in SPARE_PATCH ($patch_file)"
    puts "spare cells check: no patch"
    exit 1
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set read_seconds [expr {([clock milliseconds] - $start) / 1000.0}]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc is_tie_master {name} {
    return [expr {[string match TIELOx1_* $name] || [string match TIEHIx1_* $name]}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Sort the instances
# Island members are found by name: spare_N_K for a spare and spare_N_tieR for a tie cell.
set expected [dict create]
set totals [dict create]
foreach {master count} $spare_mix {
    dict set expected $master $count
    dict set totals $master 0
}
set island_spares [dict create]
set island_ties [dict create]
set island_box [dict create]
set island_area [dict create]
set others {}
# Fill, taps and decaps count neither in the cell area nor in the reach.
set cell_area 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    set box [$inst getBBox]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set filler [regexp {^(FILLER|TAPCELL|DECAP)} $master_name]
    if {[$master isCore] && !$filler && [$inst isPlaced]} {
        set cell_area [expr {$cell_area + $area}]
    }

    if {[string first $spare_prefix $name] == 0} {
        set suffix [string range $name [string length $spare_prefix] end]
        if {[regexp {^([0-9]+)_[0-9]+$} $suffix -> island]} {
            set kind spare
        } elseif {[regexp {^([0-9]+)_tie[0-9]+$} $suffix -> island]} {
            set kind tie
        } else {
            fail name "$name ($master_name) fits no island name"
            continue
        }
        if {![dict exists $island_box $island]} {
            dict set island_spares $island {}
            dict set island_ties $island {}
            dict set island_area $island 0
            dict set island_box $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        if {$kind eq "spare"} {
            dict lappend island_spares $island $inst
        } else {
            dict lappend island_ties $island $inst
        }
        lassign [dict get $island_box $island] x0 y0 x1 y1
        dict set island_box $island [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        dict incr island_area $island $area
        continue
    }

    if {![$master isCore] || $filler} {
        continue
    }
    if {![$inst isPlaced]} {
        fail unplaced "$name ($master_name) is not placed, so its reach is not measured"
        continue
    }
    lappend others [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set island_names [lsort -dictionary [dict keys $island_box]]
if {$island_names eq {}} {
    fail island "no spare islands (no instance named ${spare_prefix}N_K or ${spare_prefix}N_tieR)"
}

# Island contents by type
set complete {}
set tie_total 0
foreach island $island_names {
    set counts [dict create]
    foreach inst [dict get $island_spares $island] {
        dict incr counts [[$inst getMaster] getName]
    }
    set whole 1
    set checked [dict create]
    foreach master [concat [dict keys $expected] [lsort [dict keys $counts]]] {
        if {[dict exists $checked $master]} {
            continue
        }
        dict set checked $master 1
        set want [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
        set have [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
        if {$have != $want} {
            fail island "island $island has $have $master, expected $want"
            set whole 0
        }
        dict incr totals $master $have
    }

    set rows_seen 0
    foreach inst [dict get $island_ties $island] {
        regexp {_tie([0-9]+)$} [$inst getName] -> row
        scan $row %d row
        if {[[$inst getMaster] getName] ne $spare_tie_cell} {
            fail island "[$inst getName] is [[$inst getMaster] getName], not $spare_tie_cell"
            set whole 0
        } elseif {$row >= $spare_rows} {
            fail island "[$inst getName] is beyond the island's $spare_rows rows"
            set whole 0
        } else {
            incr rows_seen
        }
    }
    incr tie_total [llength [dict get $island_ties $island]]
    if {$rows_seen != $spare_rows} {
        fail island "island $island has $rows_seen tie cells, expected $spare_rows"
        set whole 0
    }
    if {$whole} {
        lappend complete $island
    }
}

# Nets of the tie cells
# A tie net may load only spare inputs of its own island, and no port.
proc net_fault {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[$net getBTerms] ne {}} {
        return "has the port [[lindex [$net getBTerms] 0] getName]"
    }
    if {$drivers eq {}} {
        return "has no driver"
    }
    if {[llength $drivers] > 1} {
        return "has [llength $drivers] drivers"
    }
    set master [[[[lindex $drivers 0] getInst] getMaster] getName]
    if {![is_tie_master $master]} {
        return "is driven by [pin_name [lindex $drivers 0]] ($master), not a tie cell"
    }
    return ""
}

proc island_of {inst} {
    set name [$inst getName]
    set suffix [string range $name [string length $::spare_prefix] end]
    if {[string first $::spare_prefix $name] == 0 && [regexp {^([0-9]+)_[0-9]+$} $suffix -> island]} {
        return $island
    }
    return ""
}

set tie_nets [dict create]
foreach island $island_names {
    dict set tie_nets $island {}
    foreach inst [dict get $island_ties $island] {
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        if {$output eq "" || [$output getNet] eq "NULL"} {
            fail tie "[$inst getName] drives no net"
            continue
        }
        set net [$output getNet]
        dict lappend tie_nets $island [$net getName]
        foreach bterm [$net getBTerms] {
            fail tie "[$inst getName] drives the port [$bterm getName] on net [$net getName]"
        }
        set spare_loads 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $output || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isInputSignal] && [island_of [$iterm getInst]] eq $island} {
                incr spare_loads
            } else {
                fail tie "[$inst getName] drives [pin_name $iterm] on net [$net getName], not a spare input of island $island"
            }
        }
        # A change may use every spare of a row, so a tie cell is left without a load.
        if {$spare_loads == 0 && $patch_file eq ""} {
            fail tie "[$inst getName] drives no spare input"
        }
    }
}

# Patch
# Each use line gives ISLAND INSTANCE CELL FUNCTION and then PIN=NET for every pin that left its
# tie net and for the output, with an optional last word unloaded. A reconnect line gives
# INSTANCE PIN OLD_NET NEW_NET and must name no spare.
set listed [dict create]
set reconnect_count 0
proc is_flop {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK SI}} {
            return 1
        }
    }
    return 0
}

proc read_use {where fields} {
    global block listed
    if {[llength $fields] < 5} {
        fail patch "$where: a use line needs ISLAND INSTANCE CELL FUNCTION and PIN=NET"
        return
    }
    lassign $fields island name cell function
    set words [lrange $fields 4 end]
    set unloaded 0
    if {[lindex $words end] eq "unloaded"} {
        set unloaded 1
        set words [lrange $words 0 end-1]
    }
    if {![string is digit -strict $island]} {
        fail patch "$where: island '$island' is not a number"
        return
    }
    if {[string first = $function] >= 0 || $function eq "unloaded"} {
        fail patch "$where: '$function' is no function name"
        return
    }
    if {[dict exists $listed $name]} {
        fail patch "$where: $name is listed twice (also [dict get $listed $name where])"
        return
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail patch "$where: no instance $name"
        return
    }
    set own_island [island_of $inst]
    if {$own_island eq ""} {
        fail patch "$where: $name is not a spare"
        return
    }
    set master [[$inst getMaster] getName]
    dict set listed $name [dict create where $where unloaded $unloaded pins [dict create]]
    if {[scan $own_island %d] != [scan $island %d]} {
        fail patch "$where: $name is in island $own_island, not $island"
    }
    if {$master ne "${cell}_ASAP7_75t_R"} {
        fail patch "$where: $name is $master, not $cell"
    }

    set output ""
    foreach word $words {
        if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $word -> pin net]} {
            fail patch "$where: '$word' is not PIN=NET"
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            fail patch "$where: $master has no signal pin $pin"
            continue
        }
        if {[dict exists $listed $name pins $pin]} {
            fail patch "$where: pin $pin is listed twice"
            continue
        }
        if {$pin in {SE SI} && [is_flop $inst]} {
            fail patch "$where: $name $pin leaves its tie net, but a used spare flop keeps SE and SI tied"
        }
        if {[$iterm isOutputSignal]} {
            set output $pin
        }
        dict set listed $name pins $pin $net
    }
    if {$output eq ""} {
        fail patch "$where: the line gives no net for the output of $name"
    }
}

if {$patch_file ne ""} {
    set channel [open $patch_file]
    set line_number 0
    while {[gets $channel line] >= 0} {
        incr line_number
        set fields [regexp -all -inline {\S+} $line]
        if {$fields eq {} || [string index [lindex $fields 0] 0] eq "#"} {
            continue
        }
        set where "patch line $line_number"
        switch -- [lindex $fields 0] {
            use {
                read_use $where [lrange $fields 1 end]
            }
            reconnect {
                incr reconnect_count
                if {[llength $fields] != 5} {
                    fail patch "$where: a reconnect line needs INSTANCE PIN OLD_NET NEW_NET"
                } elseif {[string first $spare_prefix [lindex $fields 1]] == 0} {
                    fail patch "$where: reconnect names [lindex $fields 1], a cell of a spare island"
                }
            }
            default {
                fail patch "$where: unknown line '[lindex $fields 0]'"
            }
        }
    }
    close $channel
}

# Pins of the spares
# The scan and clock pins of a flop, and its outputs, are reported under the flop's own items.
# With a patch, a listed spare is held to its line, and every fault of a spare is given in one
# line, so that a spare that the patch leaves out shows once.
proc loads_of {net driver} {
    set loads {}
    foreach other [$net getITerms] {
        if {$other ne $driver && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
            lappend loads [pin_name $other]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend loads "port [$bterm getName]"
    }
    return $loads
}

set used_islands [dict create]
set used_counts [dict create]
foreach island $island_names {
    foreach inst [dict get $island_spares $island] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set flop [is_flop $inst]
        set listing [expr {[dict exists $listed $name] ? [dict get $listed $name] : ""}]
        set listed_pins [expr {$listing ne "" ? [dict get $listing pins] : {}}]
        set faults {}
        set tied 0
        set used 0

        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set pin [$mterm getName]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
            set flop_pin [expr {$flop && ($pin in {SI SE CLK} || [$mterm getSigType] eq "CLOCK")}]

            if {[dict exists $listed_pins $pin]} {
                set want [dict get $listed_pins $pin]
                if {$net_name ne $want} {
                    lappend faults [list listed "$pin on [expr {$net_name eq "" ? "no net" : $net_name}], not $want"]
                    if {$net_name in [dict get $tie_nets $island]} {
                        set tied 1
                    }
                } elseif {[$iterm isOutputSignal]} {
                    set loads [loads_of $net $iterm]
                    if {$loads eq {} && ![dict get $listing unloaded]} {
                        lappend faults [list listed "output $pin drives nothing on $want, and the line does not say unloaded"]
                    } elseif {$loads ne {} && [dict get $listing unloaded]} {
                        lappend faults [list listed "output $pin drives [llength $loads] pins on $want, but the line says unloaded"]
                    }
                }
            } elseif {[$iterm isInputSignal] && $flop_pin} {
                if {$net eq "NULL"} {
                    lappend faults [list flop "$pin is floating, not on a tie net"]
                } elseif {$net_name ni [dict get $tie_nets $island]} {
                    lappend faults [list flop "$pin on net $net_name, not a tie net of island $island"]
                    set used 1
                } elseif {[set fault [net_fault $net]] ne ""} {
                    lappend faults [list flop "$pin on net $net_name, which $fault"]
                }
            } elseif {[$iterm isInputSignal]} {
                if {$net eq "NULL"} {
                    lappend faults [list input "input $pin is floating"]
                } elseif {[set fault [net_fault $net]] ne ""} {
                    lappend faults [list input "input $pin on net $net_name, which $fault"]
                    set used 1
                }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                set loads [loads_of $net $iterm]
                if {$loads ne {}} {
                    set kind [expr {$flop ? "flop" : "output"}]
                    set label [expr {$flop ? $pin : "output $pin"}]
                    lappend faults [list $kind "$label drives net $net_name ([join [lrange $loads 0 2] {, }])"]
                    set used 1
                }
            }
        }

        set messages {}
        foreach fault $faults {
            lappend messages [lindex $fault 1]
        }
        if {$listing ne ""} {
            if {$faults ne {}} {
                set state [expr {$tied ? "is still on its tie net" : "differs from its line"}]
                fail listed "$name ($master, [dict get $listing where]) $state: [join $messages {; }]"
            }
        } elseif {$patch_file ne "" && $faults ne {}} {
            fail unlisted "$name ($master) is not in the patch, but [join $messages {; }]"
        } else {
            foreach fault $faults {
                lassign $fault kind message
                if {$kind eq "flop"} {
                    fail flop "spare flop $name $message"
                } else {
                    fail $kind "$name $message"
                }
            }
        }
        if {$listing ne "" || $used} {
            dict set used_islands $island 1
            dict incr used_counts $master
        }
    }
}

# Placement status
foreach island $island_names {
    foreach inst [concat [dict get $island_spares $island] [dict get $island_ties $island]] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            fail fixed "[$inst getName] is [$inst getPlacementStatus], not FIXED"
        }
    }
}

# Reach
# After a change, only the islands that it left whole count, and the reach is a figure, not a
# limit.
if {$patch_file ne ""} {
    set whole_islands {}
    foreach island $complete {
        if {![dict exists $used_islands $island]} {
            lappend whole_islands $island
        }
    }
    set complete $whole_islands
}

# Islands are bucketed by x, each in every bucket that its box widened by the reach touches.
# A cell then looks only at its own bucket, and at all islands only when none is in reach.
set reach [expr {round($spare_reach * $dbu)}]
set bucket_width [expr {2 * $reach}]
set buckets [dict create]
foreach island $complete {
    lassign [dict get $island_box $island] x0 y0 x1 y1
    for {set bucket [expr {($x0 - $reach) / $bucket_width}]} {$bucket <= ($x1 + $reach) / $bucket_width} {incr bucket} {
        dict lappend buckets $bucket $island
    }
}

proc distance {island x y} {
    lassign [dict get $::island_box $island] x0 y0 x1 y1
    return [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
}

set worst -1
set worst_cell ""
set distant {}
if {$complete eq {} && $patch_file ne ""} {
    puts "no complete island is left, so the reach is not measured"
} elseif {$complete eq {}} {
    fail reach "no complete island, so the reach of [llength $others] cells is not measured"
} else {
    foreach item $others {
        lassign $item name x y
        set bucket [expr {$x / $bucket_width}]
        set nearest ""
        if {[dict exists $buckets $bucket]} {
            foreach island [dict get $buckets $bucket] {
                set length [distance $island $x $y]
                if {$nearest eq "" || $length < $nearest} {
                    set nearest $length
                    set nearest_island $island
                }
            }
        }
        if {$nearest eq "" || $nearest > $reach} {
            foreach island $complete {
                set length [distance $island $x $y]
                if {$nearest eq "" || $length < $nearest} {
                    set nearest $length
                    set nearest_island $island
                }
            }
            lappend distant [list $nearest [format "%s at (%.3f, %.3f) is %.3f um from the nearest complete island (%s), over %.1f um" \
                $name [um $x] [um $y] [um $nearest] $nearest_island $spare_reach]]
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell [format "%s at (%.3f, %.3f), island %s" $name [um $x] [um $y] $nearest_island]
        }
    }
    if {$patch_file eq ""} {
        foreach item [lsort -integer -decreasing -index 0 $distant] {
            fail reach [lindex $item 1]
        }
    }
}

# Kinds with more lines than were listed
dict for {kind count} $shown {
    if {$count > $listed_per_kind} {
        puts "FAIL ... and [expr {$count - $listed_per_kind}] more failures of kind $kind"
    }
}

# Summary
set spare_area 0
dict for {island area} $island_area {
    set spare_area [expr {$spare_area + $area}]
}
set spare_um2 [expr {$spare_area / double($dbu * $dbu)}]
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
set spare_total 0
dict for {master count} $totals {
    incr spare_total $count
}

set used_total 0
dict for {master count} $used_counts {
    incr used_total $count
}

puts ""
puts "Spare cells by type"
puts ""
if {$patch_file eq ""} {
    puts "=========================  ==========  ======"
    puts "Cell                       Per island  Placed"
    puts "=========================  ==========  ======"
    dict for {master count} $totals {
        set want [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
        puts [format "%-25s  %10d  %6d" $master $want $count]
    }
    puts [format "%-25s  %10d  %6d" "$spare_tie_cell (tie)" $spare_rows $tie_total]
    puts "=========================  ==========  ======"
} else {
    puts "=========================  ==========  ======  ====  ===="
    puts "Cell                       Per island  Placed  Used  Left"
    puts "=========================  ==========  ======  ====  ===="
    dict for {master count} $totals {
        set want [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
        set used [expr {[dict exists $used_counts $master] ? [dict get $used_counts $master] : 0}]
        puts [format "%-25s  %10d  %6d  %4d  %4d" $master $want $count $used [expr {$count - $used}]]
    }
    puts [format "%-25s  %10d  %6d  %4s  %4s" "$spare_tie_cell (tie)" $spare_rows $tie_total - -]
    puts "=========================  ==========  ======  ====  ===="
}
puts ""
puts "Spare islands"
puts ""
puts "===================================  ======================================================"
puts "Item                                 Value"
puts "===================================  ======================================================"
puts [format "%-35s  %d (%d complete)" "Islands" [llength $island_names] [llength $complete]]
puts [format "%-35s  %d spares, %d tie cells" "Cells in islands" $spare_total $tie_total]
puts [format "%-35s  %.2f um2" "Spare area, ties included" $spare_um2]
puts [format "%-35s  %.2f%% of %.1f um2" "Share of placed cell area" $share [expr {$cell_area / double($dbu * $dbu)}]]
if {$patch_file ne ""} {
    puts [format "%-35s  %d, in %d of %d islands, and %d reconnected inputs" "Spares used" \
        $used_total [dict size $used_islands] [llength $island_names] $reconnect_count]
}
set worst_label [expr {$patch_file eq "" ? "Worst distance to an island" : "Worst distance to a complete island"}]
if {$worst >= 0} {
    puts [format "%-35s  %.3f um, %s" $worst_label [um $worst] $worst_cell]
} else {
    puts [format "%-35s  not measured" $worst_label]
}
if {$patch_file eq ""} {
    puts [format "%-35s  %.1f um, for %d cells" "Reach limit" $spare_reach [llength $others]]
} else {
    puts [format "%-35s  %d of %d cells (%.1f um, not applied after a change)" "Cells beyond the reach" \
        [llength $distant] [llength $others] $spare_reach]
}
puts "===================================  ======================================================"
puts ""
puts [format "layout read in %.1f s, checked in %.1f s" $read_seconds \
    [expr {([clock milliseconds] - $start) / 1000.0 - $read_seconds}]]

if {$failures > 0} {
    puts "spare cells check: $failures failures"
    exit 1
}
puts "spare cells check: passed"
exit 0
