# laypnr's own options and checks for the layout stages from the clock tree on

# Without a bound the tree builder spends skew on timing, and sign-off holds the port
# registers to a narrow window around the mean arrival.
# The tree is also built to the clock pin latencies set ahead of it (the early port registers).
set cts_args [list -max_skew $clock_max_skew -latency_as_skew]

# On global routes, setup repair otherwise resizes cells on paths that already meet, and the
# faster flops then cost hold buffers on the scan paths.
set route_setup_args {-few_cells}

# By default hold repair also pads ends that already meet the margin, which took 1,119 cells at
# global route where 244 ends missed it. Ends that meet the margin are left as they are.
set hold_args {-hold_missed_only}

# Markers of a fresh run of the router's checker, and wiring faults (opens, dead ends, loops)
proc route_check {report} {
    file delete -force $report
    detailed_route -check_only -output_drc $report
    if {![file exists $report]} {
        error "the router's checker wrote no report"
    }
    set file [open $report]
    set markers [regexp -all -line {^violation type:} [read $file]]
    close $file
    set faults [check_wiring]
    puts "router check: $markers markers, $faults wiring faults"
    return [expr {$markers + $faults}]
}

# Repair of a routed layout in an ECO: failing paths only, on extracted wires, with each round
# routed and extracted again. Cells stay where they are, registers are not copied, and the
# finishing steps that may change the clock tree are left out.
proc repair_routed {setup_margin hold_margin} {
    repair_routed_timing -rounds 4 -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
        -repair_args {-skip_cell_moves -skip_last_gasp -copy_registers off} \
        -hold_args {-skip_cell_moves -hold_missed_only}
}
