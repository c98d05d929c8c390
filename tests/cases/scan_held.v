// Scan outputs held low outside test by ANDs with scan_mode. Chain 0's gate
// takes scan_mode through two inverters, as repair can leave it, and passes
// the chain in shift mode. Chain 1's gate takes it through one inverter, so
// it holds the output low in shift mode and the chain must be reported broken.
module scan_held (core_clk,
    scan_mode,
    scan_en,
    data_in,
    scan_in,
    scan_out);
 input core_clk;
 input scan_mode;
 input scan_en;
 input data_in;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire mode_buffered;
 wire mode_inverted;
 wire mode_restored;
 wire a;
 wire b;
 wire c;
 wire d;
 wire a_held;
 wire c_held;

 BUFx2_ASAP7_75t_R mode_buffer (.A(scan_mode),
    .Y(mode_buffered));
 INVx1_ASAP7_75t_R mode_inverter_1 (.A(mode_buffered),
    .Y(mode_inverted));
 INVx1_ASAP7_75t_R mode_inverter_2 (.A(mode_inverted),
    .Y(mode_restored));
 SDFHx1_ASAP7_75t_R \a_q$_DFF_P_  (.CLK(core_clk),
    .D(data_in),
    .QN(a),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \b_q$_DFF_P_  (.CLK(core_clk),
    .D(data_in),
    .QN(b),
    .SE(scan_en),
    .SI(a));
 SDFHx1_ASAP7_75t_R \c_q$_DFF_P_  (.CLK(core_clk),
    .D(data_in),
    .QN(c),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \d_q$_DFF_P_  (.CLK(core_clk),
    .D(data_in),
    .QN(d),
    .SE(scan_en),
    .SI(c));
 AND2x2_ASAP7_75t_R scan_out0_hold (.A(b),
    .B(mode_restored),
    .Y(a_held));
 AND2x2_ASAP7_75t_R scan_out1_hold (.A(d),
    .B(mode_inverted),
    .Y(c_held));
 assign scan_out[0] = a_held;
 assign scan_out[1] = c_held;
endmodule
