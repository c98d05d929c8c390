module scan_broken (core_clk,
    tx_clk,
    scan_clk,
    rst_n,
    scan_mode,
    scan_en,
    data_in,
    scan_in,
    scan_out);
 input core_clk;
 input tx_clk;
 input scan_clk;
 input rst_n;
 input scan_mode;
 input scan_en;
 input data_in;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire core_a;
 wire core_b;
 wire core_c;
 wire tx_a;
 wire tx_b;
 wire tx_c;
 wire rx_a;
 wire rx_a_buffered;
 wire rx_b;
 wire rx_b_inverted;

 SDFHx1_ASAP7_75t_R \core_a_q$_DFF_P_  (.CLK(core_clk),
    .D(data_in),
    .QN(core_a),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \core_b_q$_DFF_P_  (.CLK(core_clk),
    .D(data_in),
    .QN(core_b),
    .SE(scan_en),
    .SI(core_a));
 SDFHx1_ASAP7_75t_R \core_c_q$_DFF_P_  (.CLK(core_clk),
    .D(data_in),
    .QN(core_c),
    .SE(scan_en),
    .SI(core_b));
 SDFHx1_ASAP7_75t_R \tx_a_q$_DFF_P_  (.CLK(tx_clk),
    .D(data_in),
    .QN(tx_a),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \tx_b_q$_DFF_P_  (.CLK(tx_clk),
    .D(data_in),
    .QN(tx_b),
    .SE(scan_en),
    .SI(data_in));
 SDFHx1_ASAP7_75t_R \tx_c_q$_DFF_P_  (.CLK(tx_clk),
    .D(data_in),
    .QN(tx_c),
    .SE(scan_en),
    .SI(tx_b));
 SDFHx1_ASAP7_75t_R \rx_a_q$_DFF_P_  (.CLK(scan_clk),
    .D(data_in),
    .QN(rx_a),
    .SE(scan_en),
    .SI(scan_in[2]));
 BUFx2_ASAP7_75t_R chain_buffer (.A(rx_a),
    .Y(rx_a_buffered));
 SDFHx1_ASAP7_75t_R \rx_b_q$_DFF_P_  (.CLK(scan_clk),
    .D(data_in),
    .QN(rx_b),
    .SE(scan_en),
    .SI(rx_a_buffered));
 INVx1_ASAP7_75t_R chain_inverter (.A(rx_b),
    .Y(rx_b_inverted));
 assign scan_out[0] = core_c;
 assign scan_out[1] = tx_c;
 assign scan_out[2] = rx_b_inverted;
endmodule
