# Read-back of one hand-off view in a fresh session
source [file join [file dirname [info script]] .. flow settings.tcl]

set view $::env(CHECK_VIEW)
set view_dir $::env(VIEW_DIR)
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "SS"}]
set top nechako_vtc

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc pass {message} {
    puts "ok   $message"
}

proc kit_libs {corner} {
    global lib_dir
    set libs {}
    foreach vt {RVT LVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            lappend libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
        }
    }
    lappend libs $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib
    return $libs
}

proc read_kit {corner} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib [kit_libs $corner] {
        read_liberty $lib
    }
}

# Ports of the netlist's top module, as declared
proc netlist_ports {netlist top} {
    set file [open $netlist]
    set ports {}
    set inside 0
    while {[gets $file line] >= 0} {
        if {[regexp "^module $top\\M" $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
            lappend ports [list $direction [string trim $range] $name]
        } elseif {$inside && [regexp {^\s*(wire|[A-Za-z_]\w*\s+[\w\\])} $line]} {
            break
        }
    }
    close $file
    return $ports
}

# Bits of each port, as the abstract names its pins
proc port_bits {ports} {
    set bits {}
    foreach port $ports {
        lassign $port direction range name
        if {$range eq ""} {
            lappend bits $name
        } else {
            regexp {\[(\d+):(\d+)\]} $range -> high low
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                lappend bits "$name\[$bit\]"
            }
        }
    }
    return [lsort $bits]
}

set netlist $view_dir/nechako_vtc.v
set ports [netlist_ports $netlist $top]
if {[llength $ports] == 0} {
    fail "no ports of module $top found in $netlist"
}

if {$view eq "netlist"} {
    # Netlist against the kit
    read_kit SS
    read_verilog $netlist
    link_design $top
    set block [ord::get_db_block]
    set instances [llength [$block getInsts]]
    set macros [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] fakeregfile_*]]
    if {$macros != 18} {
        fail "$macros register files in the netlist, not 18"
    }
    if {[llength [$block getBTerms]] != [llength [port_bits $ports]]} {
        fail "[llength [$block getBTerms]] ports linked, [llength [port_bits $ports]] declared"
    }
    if {$failures == 0} {
        pass "netlist links with $instances instances, $macros of them register files, and [llength [$block getBTerms]] port bits"
    }

} elseif {$view eq "liberty"} {
    # Abstract and timing model linked under a one-instance top
    read_lef $tech_lef
    read_lef $view_dir/nechako_vtc.lef
    read_liberty $view_dir/nechako_vtc_$corner.lib
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
        fail "the abstract has no macro $top"
        exit 1
    }

    set wrapper $::env(CHECK_DIR)/one_instance_$corner.v
    set file [open $wrapper w]
    puts $file "module one_instance ([join [lmap port $ports {lindex $port 2}] {, }]);"
    foreach port $ports {
        lassign $port direction range name
        puts $file "  $direction $range $name;"
    }
    puts $file "  $top block ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design one_instance

    # Pins of the abstract, the model and the netlist
    set lef_pins {}
    set supply_pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supply_pins [$mterm getName]
        } else {
            lappend lef_pins [$mterm getName]
        }
    }
    set lef_pins [lsort $lef_pins]
    set model_pins [lsort [lmap pin [get_pins block/*] {get_property $pin lib_pin_name}]]
    set declared [port_bits $ports]
    if {$lef_pins ne $declared} {
        fail "the abstract's pins differ from the netlist's ports: [llength $lef_pins] against [llength $declared]"
    }
    if {$model_pins ne $declared} {
        fail "the model's pins differ from the netlist's ports: [llength $model_pins] against [llength $declared]"
    }
    if {[lsort $supply_pins] ne {VDD VSS}} {
        fail "supply pins of the abstract are {$supply_pins}, not VDD and VSS"
    }

    # Each signal pin on one routing layer at the outline, each supply pin on M7
    set width [$master getWidth]
    set height [$master getHeight]
    set off_edge {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                if {$name in $supply_pins} {
                    if {$layer ne "M7"} {
                        lappend off_edge "$name on $layer"
                    }
                } elseif {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
                    lappend off_edge "$name inside the outline"
                } elseif {$layer ni {M2 M3 M4 M5 M6 M7}} {
                    lappend off_edge "$name on $layer"
                }
            }
        }
    }
    if {[llength $off_edge]} {
        fail "[llength $off_edge] pin shapes misplaced, first [lrange $off_edge 0 4]"
    }

    # Obstructions on every routing layer of the block
    set covered {}
    foreach box [$master getObstructions] {
        lappend covered [[$box getTechLayer] getName]
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        if {$layer ni $covered} {
            fail "no obstruction on $layer"
        }
    }

    # Arcs in use
    create_clock -name clk -period 909 [get_ports clk]
    create_clock -name pclk -period 10000 [get_ports pclk]
    set_clock_groups -asynchronous -group clk -group pclk
    set data_inputs {}
    foreach port [get_ports -filter "direction == input"] {
        if {[get_full_name $port] ni {clk pclk}} {
            lappend data_inputs $port
        }
    }
    set_input_delay 0 -clock clk $data_inputs
    set_output_delay 0 -clock clk [get_ports -filter "direction == output"]
    foreach min_max {max min} {
        set slack [sta::worst_slack_cmd $min_max]
        if {abs($slack) > 1.0} {
            fail "no $min_max path through the model at $corner"
        } else {
            pass [format "model at %s: worst %s slack under a zero-delay top %.1f ps" $corner $min_max [expr {$slack * 1e12}]]
        }
    }
    if {$failures == 0} {
        pass "abstract ${width}x${height} dbu, [llength $lef_pins] signal pins, supply pins $supply_pins, model $corner links"
    }

} elseif {$view eq "sdc"} {
    # Standalone constraints on the netlist
    set mode $::env(VIEW_MODE)
    set sdc $view_dir/nechako_vtc_$mode.sdc
    set file [open $sdc]
    set text [read $file]
    close $file
    regsub -all {\{[^{}]*\}} $text {} bare
    foreach {pattern meaning} {{(?n)^\s*source\M} "sources a script" {\$} "uses a variable" {\[expr\M} "computes a value"} {
        if {[regexp $pattern $bare]} {
            fail "$sdc $meaning"
        }
    }
    read_kit SS
    read_verilog $netlist
    link_design $top
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    set warnings [regexp -all -inline -line {^.*(WARNING|ERROR).*$} $messages]
    if {[llength $warnings]} {
        fail "[llength $warnings] warnings reading $mode constraints, first [lindex $warnings 0]"
    }
    set_propagated_clock [all_clocks]
    with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks }

    # An input that nothing reads is an endpoint with no constraint, and is the only one allowed.
    # The spare flops' clock pins are tied low on purpose, so each one on its own island's tie
    # net is left out, and every other unclocked pin fails.
    set unread {}
    set other {}
    set spare_clocks 0
    foreach line [split [string trim $setup_report] \n] {
        set name [string trim $line]
        if {[regexp {^Warning: There are \d+ (unconstrained endpoints|unclocked register/latch pins)\.$} $name]} {
            continue
        }
        if {[regexp "^(${spare_prefix}(\[0-9\]+)_\[0-9\]+)/CLK\$" $name -> instance island]} {
            set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
            if {[llength $net] == 1 && [regexp "^${spare_prefix}${island}_low\[0-9\]+\$" [get_full_name $net]]} {
                incr spare_clocks
                continue
            }
        }
        set port [get_ports -quiet $name]
        if {[llength $port] == 1 && [get_property $port direction] eq "input"
            && [llength [get_fanout -from $port -pin_levels 1]] == 1} {
            lappend unread $name
        } else {
            lappend other $line
        }
    }
    if {[llength $other]} {
        fail "check_setup on $mode: [lrange $other 0 5]"
    } else {
        pass "$mode constraints read on the netlist, [llength [all_clocks]] clocks, check_setup clean but for unread inputs $unread and $spare_clocks spare flop clock pins tied low"
    }

} elseif {$view eq "spef"} {
    # Parasitics of one corner on the netlist
    read_kit $corner
    read_verilog $netlist
    link_design $top
    read_spef $view_dir/nechako_vtc_$corner.spef
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set counts [regexp -all -inline {Found (\d+) (unannotated|partially unannotated) drivers} $annotation]
    if {[llength $counts] != 6} {
        fail "unparsed annotation report"
    }

    # A driver whose net has no load has no wire, so no parasitics either
    set dangling 0
    set missing {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            set pin [get_ports -quiet $name]
        }
        if {[llength $pin] != 1} {
            fail "unparsed line of the annotation report: $line"
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        set loads [expr {[llength $net] && $net ne "NULL" ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] : 0}]
        if {$loads == 0} {
            incr dangling
        } else {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        fail "[llength $missing] drivers with loads have no $corner parasitics, first [lrange $missing 0 4]"
    } elseif {$failures == 0} {
        pass "$corner parasitics annotate every driver that has a load, $dangling drivers have none"
    }

} else {
    error "CHECK_VIEW is $view, not netlist, liberty, sdc or spef"
}

if {$failures} {
    puts "VIEW CHECK FAIL $view"
    exit 1
}
puts "VIEW CHECK PASS $view"
