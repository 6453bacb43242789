# Clock arrival at the registers of clk after the tree stage, at both corners, register files
# aside since their branches are clocked early on purpose
# Environment: NECHAKO_BUILD (with 9_cts.odb), SDC_FUNC, THREADS.
source [file join [file dirname [info script]] .. flow corners.tcl]

load_corners $build_dir/9_cts.odb
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement
reload_constraints

dict for {corner latencies} [::clock_arrival::sinks clk] {
    set values {}
    dict for {pin latency} $latencies {
        if {![string match *.u_macro/* [get_full_name $pin]]} {
            lappend values $latency
        }
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
    puts [format "%s: %d registers, arrival %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" $corner \
        [llength $values] $low $high $mean [expr {$high - $low}]]
}
