# Two corners from the clock tree on: SS for setup and hold, FF for hold
source [file join [file dirname [info script]] load.tcl]

# Options and checks of the router in use, from the file that the tool's make include names
set cts_args {}
set route_setup_args {}
set hold_args {}
proc route_check {report} {
    error "no route check is set up for this router"
}
proc repair_routed {setup_margin hold_margin} {
    error "no repair on routed wires is set up for this router"
}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

proc load_corners {database} {
    global tech_lef cell_lefs macro_lefs slow_libs fast_libs signal_layers clock_layers
    define_corners slow fast
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner fast $lib
    }
    read_db $database
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Slew and load repair with margins
# The timer gives a port under case analysis no slew, so scan_en is set free while the limits
# are repaired. Otherwise the scan enable's nets to the SE pins go unrepaired, and sign-off,
# which reads their slew, found 26 pins over the 320 ps limit.
proc repair_limits {} {
    global slew_margin cap_margin
    set scan_enable [get_ports scan_en]
    unset_case_analysis $scan_enable
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    set_case_analysis 0 $scan_enable
}

# Hold buffers on the slot and vertex inputs go only on the nets that reach registers, next to
# the ends that need them. One further up the input cone delays other paths as well: on
# slot3_ready such buffers took 29 to 76 ps from the setup of the skid registers, which rev B's
# longer pin wires need, and one on vtx0_valid's net took 38.6 ps from the slot debt counter's
# (trial c3). Setup repair runs hold rounds of its own, so the nets stay dont_touch through
# both repairs.
proc port_input_nets {} {
    set nets {}
    set ports [get_ports -filter "direction == input" {slot* vtx*}]
    foreach port $ports {
        set net [get_nets -of_objects $port]
        set feeds_register 0
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            if {[get_property [get_cells -of_objects $load] is_sequential]} {
                set feeds_register 1
            }
        }
        if {!$feeds_register} {
            lappend nets $net
        }
    }
    foreach cell [get_fanout -from $ports -flat -only_cells] {
        if {[get_property $cell is_sequential] || [get_property $cell is_macro]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set net [get_nets -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            set feeds_register 0
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                if {[get_property [get_cells -of_objects $load] is_sequential]} {
                    set feeds_register 1
                }
            }
            if {!$feeds_register} {
                lappend nets $net
            }
        }
    }
    return [lsort -unique $nets]
}

proc report_limits {} {
    set scan_enable [get_ports scan_en]
    unset_case_analysis $scan_enable
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set_case_analysis 0 $scan_enable
}

proc report_corners {} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach {check min_max} {setup max hold min} {
            set wns [expr {[sta::worst_slack_scene $scene $min_max] * 1e12}]
            set tns [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e12}]
            puts [format "%s %s: WNS %.1f ps, TNS %.1f ps" $corner $check $wns $tns]
        }
    }
}

# Constraints read again on the wires
# Port budgets count from the register nearest the mean clock arrival, which the constraints
# pick when they are read. Read on a database without parasitics, they picked a register of
# lane 0's r0_vertex on release 1.4's tree, 7 ps ahead of the mean at the fast corner, and hold
# repair padded the vertex inputs for those 7 ps. Sign-off reads them after the parasitics.
proc reload_constraints {} {
    load_constraints
    set_dont_use $::repair_dont_use
    puts "port budgets from [get_full_name [lindex [at_mean_arrival clk] end]]"
}

proc extract_routes {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}
