# Clocks, ports and exceptions shared by both modes (times in ps, loads in fF)

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode select
# In functional mode scan_en holds the scan multiplexers and the clock gates' test enable at 0.
# In scan shift it switches between shift and capture cycles, so it is timed there as an input.
# A script that classifies hold cells sets ::scan_enable_free to time the shift paths in
# functional mode as well.
set shift_mode [expr {$scan_enable eq "switching"}]
if {!$shift_mode && !([info exists ::scan_enable_free] && $::scan_enable_free)} {
    set_case_analysis $scan_enable [get_ports scan_en]
}

# Drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have only a typical view, so they get twice the derate of the cells.
set register_files [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_delay $register_files

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Synthesis sets ::synthesis_port_lead, since its ideal clock can't show that the layout clocks the
# registers behind the vertex and slot inputs up to that far ahead of the mean arrival. The layout
# and sign-off time those inputs on the real tree, without it.
set port_lead [expr {[info exists ::synthesis_port_lead] ? $::synthesis_port_lead : 0}]
set slot_lead [expr {[info exists ::synthesis_slot_lead] ? $::synthesis_slot_lead : $port_lead}]

# Vertex streams
set vertex_inputs [get_ports -filter "direction == input" vtx*]
set vertex_outputs [get_ports -filter "direction == output" vtx*]
set_input_delay {*}$core_edge -max [expr {$budget_vertex * $core_period + $port_lead}] $vertex_inputs
set_input_delay {*}$core_edge -min 0 $vertex_inputs
set_output_delay {*}$core_edge -max [expr {$budget_vertex * $core_period}] $vertex_outputs
set_output_delay {*}$core_edge -min 0 $vertex_outputs

# Slot streams
set slot_inputs [get_ports -filter "direction == input" slot*]
set slot_outputs [get_ports -filter "direction == output" slot*]
set_input_delay {*}$core_edge -max [expr {$budget_slot * $core_period + $slot_lead}] $slot_inputs
set_input_delay {*}$core_edge -min 0 $slot_inputs
set_output_delay {*}$core_edge -max [expr {$budget_slot * $core_period}] $slot_outputs
set_output_delay {*}$core_edge -min 0 $slot_outputs

# Descriptor stream
set descriptor_inputs [get_ports -filter "direction == input" desc_*]
set descriptor_outputs [get_ports -filter "direction == output" desc_*]
set_input_delay {*}$core_edge -max [expr {$budget_descriptor * $core_period}] $descriptor_inputs
set_input_delay {*}$core_edge -min 0 $descriptor_inputs
set_output_delay {*}$core_edge -max [expr {$budget_descriptor * $core_period}] $descriptor_outputs
set_output_delay {*}$core_edge -min 0 $descriptor_outputs

# AXI4 write master
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core_edge -max [expr {$budget_axi * $core_period}] $axi_inputs
set_input_delay {*}$core_edge -min 0 $axi_inputs
set_output_delay {*}$core_edge -max [expr {$budget_axi * $core_period}] $axi_outputs
set_output_delay {*}$core_edge -min 0 $axi_outputs

# APB
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_edge -max [expr {$budget_apb * $apb_period}] $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max [expr {$budget_apb * $apb_period}] $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Scan
# Chain 15 shifts on pclk and chains 0 to 14 on clk. The enable reaches the scan flops of
# both domains.
set scan_core_inputs {}
set scan_core_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend scan_core_inputs [get_ports "scan_in\[$chain\]"]
    lappend scan_core_outputs [get_ports "scan_out\[$chain\]"]
}
set scan_apb_input [get_ports {scan_in[15]}]
set scan_apb_output [get_ports {scan_out[15]}]
# The enable reaches the scan flops of both domains. Both clocks are the tester's shift clock
# while it switches, so it is timed against clk alone.
set scan_enable_port [get_ports scan_en]
set_input_delay {*}$core_edge -max [expr {$budget_scan * $core_period}] [concat $scan_core_inputs $scan_enable_port]
set_input_delay {*}$core_edge -min 0 [concat $scan_core_inputs $scan_enable_port]
set_input_delay {*}$apb_edge -max [expr {$budget_scan * $apb_period}] $scan_apb_input
set_input_delay {*}$apb_edge -min 0 $scan_apb_input
set_output_delay {*}$core_edge -max [expr {$budget_scan * $core_period}] $scan_core_outputs
set_output_delay {*}$core_edge -min 0 $scan_core_outputs
set_output_delay {*}$apb_edge -max [expr {$budget_scan * $apb_period}] $scan_apb_output
set_output_delay {*}$apb_edge -min 0 $scan_apb_output

# Crossings between clk and pclk
# In scan shift the tester drives both clocks from its one shift clock, in phase, so the paths
# between them are timed there as synchronous ones.
if {$shift_mode} {
    # Capture pulses clk and pclk in cycles of their own, so no pclk edge launches data that a clk
    # edge takes in the same cycle. The other direction carries scan_en to the pclk flops and
    # keeps its hold check.
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
} else {
    # Core-to-APB paths end in pclk synchronisers or in status that the handshake holds still.
    set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
    # APB-to-core paths end in clk synchronisers or in the configuration bundle that the handshake holds still.
    set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
    # The clocks are asynchronous, so a hold check between them has no meaning.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
    # The clocks are asynchronous, so a hold check between them has no meaning.
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
}

# Asynchronous resets
# rst_n and presetn assert at any time and only reach their reset synchronisers.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The reset inputs have no clock, so there is no hold check to make.
set_false_path -hold -from [get_ports {rst_n presetn}]
