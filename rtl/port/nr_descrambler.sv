// ----------------------------------------------------------------------------
// nr_descrambler.sv: lane payload descrambler, x^58 + x^39 + 1
// ----------------------------------------------------------------------------
module nr_descrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [37:0] scrambled,
  output logic [37:0] plain
);

  // history[i] is the scrambled bit received 58 - i bits before this word
  logic [57:0] history_q;
  logic [37:0] plain_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_q <= '1;
    end else begin
      history_q <= {scrambled, history_q[57:38]};
    end
  end

  always_ff @(posedge clk) begin
    plain_q <= scrambled ^ history_q[56:19] ^ history_q[37:0];
  end

  assign plain = plain_q;

endmodule
