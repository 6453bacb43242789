# Hold cells on the scan chains' links, by leaf: links within one leaf of the clock tree, and
# links between two leaves, each side free or behind a clock gate
# Environment: HOLD_DB, a routed database.
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A leaf is gated when a clock gate lies between it and the clock port.
set gated_leaves [dict create]
proc gated {net} {
    global gated_leaves
    set name [$net getName]
    if {[dict exists $gated_leaves $name]} {
        return [dict get $gated_leaves $name]
    }
    set gated 0
    while {[set output [driver $net]] ne ""} {
        set inst [$output getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gated 1
            break
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    dict set gated_leaves $name $gated
    return $gated
}

set counts [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [$inst findITerm SI] eq "NULL"} {
        continue
    }
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set holds 0
    set source ""
    while {[set output [driver $net]] ne ""} {
        set source [$output getInst]
        set master [[$source getMaster] getName]
        if {![regexp {^(HB|BUF)} $master]} {
            break
        }
        if {[string match HB* $master]} {
            incr holds
        }
        set net [[$source findITerm A] getNet]
    }
    if {$source eq "" || ![string match SDFH* [[$source getMaster] getName]]} {
        continue
    }
    set launch [[$source findITerm CLK] getNet]
    set capture [[$inst findITerm CLK] getNet]
    if {$launch eq $capture} {
        set kind "within a leaf"
    } else {
        set kind "[expr {[gated $launch] ? "gated" : "free"}] leaf to [expr {[gated $capture] ? "gated" : "free"}] leaf"
    }
    dict incr counts "$kind,links"
    dict incr counts "$kind,holds" $holds
}

puts [format "%-26s %7s %10s" link links "hold cells"]
foreach kind {{within a leaf} {free leaf to free leaf} {free leaf to gated leaf} {gated leaf to free leaf} {gated leaf to gated leaf}} {
    set links [expr {[dict exists $counts $kind,links] ? [dict get $counts $kind,links] : 0}]
    set holds [expr {[dict exists $counts $kind,holds] ? [dict get $counts $kind,holds] : 0}]
    puts [format "%-26s %7d %10d" $kind $links $holds]
}
