# A constraint on a port that the design doesn't have
set_input_delay -clock clk 100 [get_ports vtx4_valid]
