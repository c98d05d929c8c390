// ----------------------------------------------------------------------------
// nr_reset_sync.sv: reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------------
module nr_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic [1:0] stage_q;

  // The output also serves as the domain's alive level, so it must clear
  // without a running clock.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  assign rst_n = stage_q[1];

endmodule
