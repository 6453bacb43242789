set_input_delay 100 -clock [get_clocks {clk}] [get_ports {vtx4_index[0]}]
