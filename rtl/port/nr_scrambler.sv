// ----------------------------------------------------------------------------
// nr_scrambler.sv: lane payload scrambler, x^58 + x^39 + 1
// ----------------------------------------------------------------------------
module nr_scrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [37:0] plain,
  output logic [37:0] scrambled
);

  // history[i] is the scrambled bit sent 58 - i bits before this word
  logic [57:0] history_q;

  assign scrambled = plain ^ history_q[56:19] ^ history_q[37:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_q <= '1;
    end else if (enable) begin
      history_q <= {scrambled, history_q[57:38]};
    end
  end

endmodule
