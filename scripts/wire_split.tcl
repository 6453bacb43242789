# Routed wire length of a layout by net class, and the flop-to-flop length of the scan chains
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set layout_def $::env(LAYOUT_DEF)
read_def $layout_def
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc is_buffer {inst} {
    regexp {^(BUF|INV|CKINV|HB)[x0-9]} [[$inst getMaster] getName]
}

proc is_flop {inst} {
    set master [$inst getMaster]
    expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Routed length of every signal net
# Only the centre line between the points of each path counts, as in sign-off's wire length.
# Vias and patch rectangles are left out. Note that the database's own wire length adds the
# patches (about 560 um on release 1.0's layout).
set path_op $odb::dbWireDecoder_PATH
set point_ops [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set skipped_ops [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_RECT \
    $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM $odb::dbWireDecoder_RULE]
set end_op $odb::dbWireDecoder_END_DECODE
set decoder [odb::dbWireDecoder]
set signal_nets {}
set length [dict create]
set odd_ops 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    lappend signal_nets $net
    set total 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $decoder begin $wire
        set last {}
        while {[set op [$decoder next]] != $end_op} {
            if {$op in $point_ops} {
                set point [lrange [$decoder getPoint] 0 1]
                if {$last ne {}} {
                    set total [expr {$total + abs([lindex $point 0] - [lindex $last 0])
                        + abs([lindex $point 1] - [lindex $last 1])}]
                }
                set last $point
            } elseif {$op == $path_op} {
                set last {}
            } elseif {$op ni $skipped_ops} {
                incr odd_ops
            }
        }
    }
    dict set length $net $total
}

# Reading a DEF gives plain paths only. A junction or virtual wire would need the point that it
# branches from, so such a wire is refused rather than measured short.
if {$odd_ops > 0} {
    fail "$odd_ops wire records that are neither paths, points, vias nor patches"
}

# Clock nets
# Every clock pin and every clock gate output starts a walk back through the tree's buffers,
# inverters and gates to the clock port.
set pending {}
foreach net $signal_nets {
    if {[$net getSigType] eq "CLOCK"} {
        lappend pending $net
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [$iterm getMTerm]
        if {([$pin getSigType] eq "CLOCK" && [$iterm isInputSignal]) || [$pin getName] eq "GCLK"} {
            lappend pending $net
        }
    }
}
set clock_nets [dict create]
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    if {[dict exists $clock_nets $net]} {
        continue
    }
    dict set clock_nets $net 1
    set source [driver $net]
    if {$source eq {}} {
        continue
    }
    set inst [$source getInst]
    if {[is_buffer $inst]} {
        set upstream [input_net $inst]
    } elseif {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        set upstream [[$inst findITerm CLK] getNet]
    } else {
        continue
    }
    if {$upstream ne "NULL"} {
        lappend pending $upstream
    }
}

# Nets on a hold buffer
# Hold repair also inserts plain buffers (BUFx2) under its own hold<N> names, so those count as
# hold buffers too, as in the hold cell census.
set hold_nets [dict create]
set hold_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $hold_cells && ![regexp {^hold[0-9]+$} [$inst getName]]} {
        continue
    }
    incr hold_buffers
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set hold_nets $net 1
        }
    }
}

# Scan inputs
set scan_pins {}
set scan_nets [dict create]
foreach inst [$block getInsts] {
    set pin [$inst findITerm SI]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [string match ${spare_prefix}* [$inst getName]]} {
        continue
    }
    lappend scan_pins $pin
    dict set scan_nets [$pin getNet] 1
}

# Classes, each net in the first that it fits
# The spare cells' tie nets form a class of their own, which a layout from before the spare
# cells leaves empty.
set classes {spare clock hold scan other}
set titles {"spare tie nets" clock "hold buffer nets" "feeding a scan input" other}
foreach class $classes {
    set count($class) 0
    set sum($class) 0
}
foreach net $signal_nets {
    if {[string match ${spare_prefix}* [$net getName]]} {
        set class spare
    } elseif {[dict exists $clock_nets $net]} {
        set class clock
    } elseif {[dict exists $hold_nets $net]} {
        set class hold
    } elseif {[dict exists $scan_nets $net]} {
        set class scan
    } else {
        set class other
    }
    incr count($class)
    incr sum($class) [dict get $length $net]
}

# Scan chains, flop to flop
# A link is counted where a scan input traces back through buffers and inverters to a flop.
# Scan inputs fed by a port start a chain.
set links 0
set chain_length 0.0
set unlinked 0
foreach pin $scan_pins {
    set net [$pin getNet]
    set flop {}
    set step 0
    for {} {$step < 64 && $net ne "NULL"} {incr step} {
        set source [driver $net]
        if {$source eq {}} {
            break
        }
        set inst [$source getInst]
        if {[is_flop $inst]} {
            set flop $inst
            break
        }
        if {![is_buffer $inst]} {
            break
        }
        set net [input_net $inst]
    }
    if {$step == 64} {
        fail "no end found behind [[$pin getInst] getName]/SI within 64 cells"
    }
    if {$flop eq {}} {
        incr unlinked
        continue
    }
    set here [[$pin getInst] getBBox]
    set there [$flop getBBox]
    incr links
    set chain_length [expr {$chain_length
        + abs(([$here xMin] + [$here xMax]) - ([$there xMin] + [$there xMax])) / 2.0
        + abs(([$here yMin] + [$here yMax]) - ([$there yMin] + [$there yMax])) / 2.0}]
}

# Checks
set all_length 0
foreach class $classes {
    incr all_length $sum($class)
}
if {$all_length == 0} {
    fail "no routed wiring in $layout_def"
} else {
    foreach class $classes title $titles {
        if {$class ne "spare" && ($count($class) == 0 || $sum($class) == 0)} {
            fail "class '$title' is empty"
        }
    }
}
if {$links == 0} {
    fail "no scan input traces back to a flop"
}
if {$failures > 0} {
    exit 1
}

# Table
proc grouped {value} {
    regsub -all {\d(?=(\d{3})+$)} $value {&,}
}
proc microns {value} {
    grouped [expr {round($value / double($::dbu))}]
}
set lines {}
lappend lines [format "%-22s %8s %12s" "net class" nets "length um"]
foreach class $classes title $titles {
    lappend lines [format "%-22s %8s %12s" $title [grouped $count($class)] [microns $sum($class)]]
}
lappend lines [format "%-22s %8s %12s" all [grouped [llength $signal_nets]] [microns $all_length]]
lappend lines ""
lappend lines [format "%-22s %8s %12s" "scan chains" links "length um"]
lappend lines [format "%-22s %8s %12s" "flop to flop" [grouped $links] [microns $chain_length]]
lappend lines ""
lappend lines [format "%-22s %8s" "hold buffers" [grouped $hold_buffers]]
lappend lines [format "%-22s %8s" "unlinked scan inputs" [grouped $unlinked]]
puts [join $lines \n]
if {[info exists ::env(WIRE_REPORT)]} {
    set report [open $::env(WIRE_REPORT) w]
    puts $report [join $lines \n]
    close $report
}
