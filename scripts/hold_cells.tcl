# Hold cells of a routed layout by the path that each serves and the stage that inserted it
source [file join [file dirname [info script]] .. flow corners.tcl]

load_corners $::env(HOLD_DB)
if {[info exists ::env(HOLD_PLANT)] && $::env(HOLD_PLANT) ne ""} {
    source $::env(HOLD_PLANT)
}

# Shift paths are timed as well, on the built tree
set ::scan_enable_free 1
set ::clock_tree_built 1
load_constraints
foreach corner {slow fast} {
    read_spef -corner $corner $::env(HOLD_SPEF)
}

# Hold cells named in a stage's DEF
proc stage_names {def} {
    if {[catch {open $def} file]} {
        error "stage file $def can't be read: $file"
    }
    set names {}
    set section none
    while {[gets $file line] >= 0} {
        if {$section eq "none" && [regexp {^COMPONENTS } $line]} {
            set section open
        } elseif {$section eq "open" && [regexp {^END COMPONENTS} $line]} {
            set section closed
            break
        } elseif {$section eq "open" && [regexp {^\s*-\s+(hold[0-9]+)\s} $line -> name]} {
            dict set names $name 1
        }
    }
    close $file
    if {$section ne "closed"} {
        error "stage file $def has no complete COMPONENTS section"
    }
    return $names
}

set stages {}
foreach def $::env(HOLD_STAGE_DEFS) {
    set stage [file rootname [file tail $def]]
    lappend stages $stage
    set stage_cells($stage) [stage_names $def]
}
lappend stages later

# Interface of a port
proc interface_of {port} {
    foreach {pattern interface} {vtx* vertex slot* slot desc_* descriptor axi_* AXI apb_* APB \
        scan_in* scan scan_out* scan scan_en scan} {
        if {[string match $pattern $port]} {
            return $interface
        }
    }
    return ""
}

# Sort every hold cell
# Precedence where a path fits more than one class: a macro pin endpoint, then a port start,
# then an SI endpoint, then the function.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}
set sorted 0
set counts {}
set area {}
set worst_slack {}
set path_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]+$} $name]} {
        continue
    }
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set library_cell [lindex [get_lib_cells */$master] 0]
    if {$library_cell eq "" || ![$library_cell is_buffer]} {
        lappend failures "$name: $master is not a one-input buffer"
        continue
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]

    # Worst hold path through the input, at the fast corner if it has one
    set worst ""
    foreach corner {fast slow} {
        foreach path [find_timing_paths -through $input -path_delay min -corner $corner] {
            if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                set worst $path
            }
        }
        if {$worst ne ""} {
            break
        }
    }
    if {$worst eq ""} {
        lappend failures "$name: no timed hold path through [get_full_name $input]"
        continue
    }

    set start [get_property $worst startpoint]
    set end [get_property $worst endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_port [get_property $start is_port]
    set end_port [get_property $end is_port]
    set start_register [expr {!$start_port && [get_property [get_cells -of_objects $start] is_sequential]}]
    set end_cell [expr {$end_port ? "" : [get_cells -of_objects $end]}]
    set end_macro [expr {!$end_port && [[[$block findInst [get_full_name $end_cell]] getMaster] isBlock]}]
    set end_register [expr {!$end_port && !$end_macro && ([get_property $end_cell is_sequential] \
        || [get_property $end_cell is_clock_gate])}]
    set end_scan [expr {$end_register && [get_property $end lib_pin_name] eq "SI"}]
    set class ""
    set interface -
    if {$end_macro && ($start_port || $start_register)} {
        set class macro
    } elseif {$start_port && $end_register} {
        set class input
        set interface [interface_of $start_name]
    } elseif {$start_register && $end_scan} {
        set class shift
    } elseif {$start_register && $end_register} {
        set class function
    } elseif {$start_register && $end_port} {
        set class output
        set interface [interface_of $end_name]
    }
    if {$class eq "" || $interface eq ""} {
        lappend failures "$name: path $start_name -> $end_name fits no class"
        continue
    }

    # Tally by class and stage
    set stage later
    foreach candidate [lrange $stages 0 end-1] {
        if {[dict exists $stage_cells($candidate) $name]} {
            set stage $candidate
            break
        }
    }
    set row [list $class $interface]
    dict incr counts $row
    dict incr counts [list {*}$row $stage]
    set size [$inst getMaster]
    dict incr area $row [expr {[$size getWidth] * [$size getHeight]}]
    set slack [get_property $worst slack]
    if {$corner eq "fast" && (![dict exists $worst_slack $row] || $slack < [dict get $worst_slack $row])} {
        dict set worst_slack $row $slack
    }
    dict incr path_cells [list {*}$row "$start_name -> $end_name"]
    incr sorted
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures] > 0} {
    error "hold cells: [llength $failures] of [expr {$sorted + [llength $failures]}] cells can't be sorted"
}

# Table
set rows [lsort -unique [lmap key [dict keys $counts] {lrange $key 0 1}]]
set header [format "%-9s %-11s" class interface]
foreach stage $stages {
    append header [format " %9s" $stage]
}
append header [format " %7s %9s %10s" total "area um2" "fast hold"]
set lines [list $header]
set column_totals {}
foreach row $rows {
    set line [format "%-9s %-11s" {*}$row]
    foreach stage $stages {
        set count [expr {[dict exists $counts [list {*}$row $stage]] ? [dict get $counts [list {*}$row $stage]] : 0}]
        append line [format " %9d" $count]
        dict incr column_totals $stage $count
    }
    set slack [expr {[dict exists $worst_slack $row] ? [format "%.1f ps" [dict get $worst_slack $row]] : "-"}]
    append line [format " %7d %9.2f %10s" [dict get $counts $row] [expr {[dict get $area $row] / double($dbu * $dbu)}] $slack]
    lappend lines $line
}
set line [format "%-9s %-11s" all ""]
foreach stage $stages {
    append line [format " %9d" [dict get $column_totals $stage]]
}
set total_area [expr {[tcl::mathop::+ {*}[dict values $area]] / double($dbu * $dbu)}]
lappend lines [append line [format " %7d %9.2f" $sorted $total_area]]

# Paths with the most hold cells
foreach row $rows {
    lappend lines "" "$row:"
    set paths {}
    dict for {key count} $path_cells {
        if {[lrange $key 0 1] eq $row} {
            lappend paths [lindex $key 2] $count
        }
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 [lsort -stride 2 -index 0 $paths]]
    foreach {path count} [lrange $ranked 0 5] {
        lappend lines [format "  %4d  %s" $count $path]
    }
}

set report [open $::env(HOLD_REPORT) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
