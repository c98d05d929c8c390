module hold_bad (core_clk,
    data_in,
    scan_en,
    data_out);
 input core_clk;
 input data_in;
 input scan_en;
 output data_out;

 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire captured;

 BUFx2_ASAP7_75t_R hold1 (.A(data_in),
    .Y(net1));
 BUFx2_ASAP7_75t_R hold2 (.A(net1),
    .Y(net2));
 BUFx2_ASAP7_75t_R hold3 (.A(net2),
    .Y(net3));
 BUFx2_ASAP7_75t_R hold4 (.A(net3),
    .Y(net4));
 SDFHx1_ASAP7_75t_R \capture_q$_DFF_P_  (.CLK(core_clk),
    .D(net4),
    .QN(captured),
    .SE(scan_en),
    .SI(net4));
 INVx2_ASAP7_75t_R output_inverter (.A(captured),
    .Y(data_out));
endmodule
