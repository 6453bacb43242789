# Setup paths of a stage database by class: failing endpoints, the worst path and its depth
# Environment: NECHAKO_BUILD, STAGE (a database there from the clock tree on), SDC_FUNC, THREADS,
# and MARGIN (ps) for the endpoints counted as near.
source [file join [file dirname [info script]] .. flow corners.tcl]

load_corners $build_dir/$::env(STAGE).odb
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement
reload_constraints
set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 20}]

# Classes, first match wins
set classes {
    inputs     {start port}
    outputs    {end port}
    macros     {macro}
    remap      {name {*.u_lookup.*}}
    staging    {name {*.u_stage.*}}
    packers    {name {*.u_packer.*}}
    writer     {name {u_writer.*}}
    slots      {name {*.u_slot_queue.* *.u_slot_out.*}}
    lane_input {name {*.u_input.*}}
    registers  {name {u_regs.*}}
    other      {any}
}

proc class_of {path} {
    global classes
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    foreach {class rule} $classes {
        switch [lindex $rule 0] {
            start { if {[get_property $start is_port]} { return $class } }
            end { if {[get_property $end is_port]} { return $class } }
            macro {
                foreach pin [list $start $end] {
                    if {![get_property $pin is_port] && [get_property [get_cells -of_objects $pin] is_macro]} {
                        return $class
                    }
                }
            }
            name {
                foreach pattern [lindex $rule 1] {
                    if {[string match $pattern $end_name]} { return $class }
                }
            }
            any { return $class }
        }
    }
}

# Cells on the data path, launching register aside
proc depth_of {path} {
    set cells 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            incr cells
        }
    }
    if {[get_property [get_property $path startpoint] is_port]} {
        return $cells
    }
    return [expr {$cells - 1}]
}

set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $margin -scene slow]
set stats [dict create]
foreach path $paths {
    set class [class_of $path]
    set slack [get_property $path slack]
    dict incr stats $class,near
    if {$slack < 0} {
        dict incr stats $class,failing
    }
    if {![dict exists $stats $class,worst] || $slack < [dict get $stats $class,worst]} {
        dict set stats $class,worst $slack
        dict set stats $class,path $path
    }
}

puts [format "%-11s %8s %8s %10s %6s  %s" class failing "<$margin" "worst ps" depth "worst path"]
foreach {class rule} $classes {
    if {![dict exists $stats $class,worst]} {
        puts [format "%-11s %8d %8d %10s %6s  %s" $class 0 0 "-" "-" "none within the margin"]
        continue
    }
    set path [dict get $stats $class,path]
    set failing [expr {[dict exists $stats $class,failing] ? [dict get $stats $class,failing] : 0}]
    puts [format "%-11s %8d %8d %10.1f %6d  %s -> %s" $class $failing [dict get $stats $class,near] \
        [dict get $stats $class,worst] [depth_of $path] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
foreach {class rule} $classes {
    if {[dict exists $stats $class,path]} {
        puts "\nworst path of class $class"
        report_checks -path_delay max -from [get_property [dict get $stats $class,path] startpoint] \
            -to [get_property [dict get $stats $class,path] endpoint] -fields {fanout slew} -scene slow
    }
}
