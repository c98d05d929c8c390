module xsim_bad (core_clk,
    rst_n,
    ig_valid,
    reg_ack);
 input core_clk;
 input rst_n;
 output ig_valid;
 output reg_ack;

 wire toggle;
 wire reset_level;

 DFFHQNx1_ASAP7_75t_R \valid_q$_DFF_P_  (.CLK(core_clk),
    .D(ig_valid),
    .QN(ig_valid));
 INVx1_ASAP7_75t_R reset_inverter (.A(rst_n),
    .Y(reset_level));
 DFFHQNx1_ASAP7_75t_R \ack_q$_DFF_P_  (.CLK(core_clk),
    .D(reset_level),
    .QN(reg_ack));
endmodule
