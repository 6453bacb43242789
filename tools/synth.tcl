# Synthesis of nechako_vtc at the slow corner
# Words: the result folder, then the RTL files.

set result_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

# Slow-corner Liberty, register files last since the first file sets the units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# Cells kept out of the netlist
# Every flop must have a scan twin for the layout's scan swap (DFFHQNx1 to SDFHx1 and so on),
# and the reset synchronisers need the one flop with asynchronous set and reset.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDF* DHL* DLL*}

# Registers keep their names, polarity and macros
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros -no_loops
set_reset_inputs {rst_n presetn}

read_rtl -top nechako_vtc -language 1364-2005 $sources
link_design nechako_vtc

# Instantiated clock gates stay, even one whose enable turns out constant.
set clock_gates [get_cells -hierarchical *.u_icg]
puts "clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates

# The layout clocks the registers behind the vertex and slot inputs up to the port window (5% of
# the period) ahead of the mean arrival, to keep their hold from the ports, and an ideal clock
# can't show that. The constraints add this lead to those inputs' delays.
set ::synthesis_port_lead 45
# The ready inputs of the slot streams steer the skid registers through their enable logic. Besides
# that lead, the layout puts a buffer of some 45 ps at each input port, clocks the skid registers
# up to 55 ps ahead of the mean arrival, and rev B's pins on the north edge add wire, so synthesis
# builds that logic for 110 ps in all.
set ::synthesis_slot_lead 110
read_sdc -read_dir /opt/signoff constraints/nechako_g12_func.sdc

# Sign-off counts port budgets from the mean clock arrival at the registers. A token latency
# on both clocks makes synthesis count them the same way, rather than handing inputs the
# depth of the tree and charging it to outputs. Only gated branches then lag.
set_clock_latency 1 [all_clocks]

# Aim 5% later than the sign-off derate, to leave room for the scan multiplexers and for
# what placement loses.
set_timing_derate -late 1.10 -cell_delay

# Clock gates for register banks that share an enable
# Banks from 32 bits up get the kit's integrated gate in place of the feedback multiplexer. Each
# gate brings a leaf buffer and a branch of the tree, about 2 uW of clock power on the workload,
# and below 32 bits synthesis splits banks into gates of two bits on average, which cost more
# than they save. The synchronisers and the port registers behind the vertex and slot inputs keep
# a free clock: the first must see every edge, and the second are clocked ahead of the tree for
# their hold. So do the packers' output registers, which feed the lanes' chain registers directly:
# behind a gate they sat on other leaves of the tree, and hold repair buffered 156 of those links.
# The gates' test enable is tied low here and joined to scan_en by the layout's scan stage.
set clock_gate_min_bits 32
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $clock_gate_min_bits \
    -except {*.u_input.in_* *.u_slot_out.* *_reset_sync.* *.u_sync_* *.u_packer.out_*}

synthesize -effort high -stages $result_dir/1_synth_stages
write_hints $result_dir/1_synth_hints

report_results > $result_dir/1_synth_results.txt
report_cell_usage > $result_dir/1_synth_cells.txt
report_estimate > $result_dir/1_synth_estimate.txt
report_checks -path_count 4 > $result_dir/1_synth_paths.txt
write_register_record $result_dir/1_synth_registers.tsv
write_netlist $result_dir/1_synth.v

# Cell counts for the size limit and the SLVT share
set cells [llength [get_cells *]]
set buffers [llength [get_cells -filter "is_buffer == 1" *]]
set ties [llength [get_cells -filter "ref_name =~ TIE*" *]]
set slvt [llength [get_cells -filter "ref_name =~ *_SL" *]]
set summary [open $result_dir/1_synth_summary.txt w]
puts $summary "cells $cells"
puts $summary "cells_without_buffers_and_ties [expr {$cells - $buffers - $ties}]"
puts $summary "slvt_cells $slvt"
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $summary
report_design_area >> $result_dir/1_synth_summary.txt
