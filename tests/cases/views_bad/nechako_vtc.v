module nechako_vtc (clk, vtx0_valid, vtx0_ready);
  input clk;
  input vtx0_valid;
  output vtx0_ready;
  wire valid_q;
  DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clk), .D(vtx0_valid), .QN(valid_q));
  INVx1_ASAP7_75t_R ready_inv (.A(valid_q), .Y(vtx0_ready));
endmodule
