/* netlist written by synthesis, first run */
module stamp_netlist(clk, d, q);
  input clk;
  input d;
  output q;
  DFFHQNx1_ASAP7_75t_R q_reg (.CLK(clk), .D(d), .QN(q));
endmodule
