# Electrical and setup repair with detailed placement: the placed database
source [file join [file dirname [info script]] load.tcl]

load_stage $build_dir/7_stitch.odb
load_constraints
set_dont_use $repair_dont_use

set block [ord::get_db_block]
proc fanout {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    return [llength [$net getITerms]]
}

# Slew, capacitance and fanout, the scan enable's tree included
estimate_parasitics -placement
puts "scan_en fanout before repair: [fanout scan_en]"
repair_design
puts "scan_en fanout after repair: [fanout scan_en]"
detailed_placement

# Setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose

# Results
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -path_group clk -group_path_count 3 -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]] && ![string match FILL* [$master getName]]} {
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt_cells
        }
    }
}
puts [format "placed cells without taps and fill: %d, SLVT %.1f%%" $cells [expr {100.0 * $slvt_cells / $cells}]]
set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
puts [format "setup WNS %.1f ps, TNS %.1f ps, goal WNS %.1f ps: %s" $wns $tns $wns_goal \
    [expr {$wns >= $wns_goal ? "met" : "missed"}]]

write_stage 8_repair
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v
