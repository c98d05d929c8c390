/* netlist written by synthesis, second run */
module stamp_netlist(clk, d, q);
  input clk;
  input d;
  output q;
  wire d_buffered;
  BUFx2_ASAP7_75t_R d_buffer (.A(d), .Y(d_buffered));
  DFFHQNx1_ASAP7_75t_R q_reg (.CLK(clk), .D(d_buffered), .QN(q));
endmodule
