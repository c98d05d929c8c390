// ----------------------------------------------------------------------------
// align_equivalence.sv: header lock equivalence of two copies
// ----------------------------------------------------------------------------
module align_equivalence (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] lane
);

  logic [39:0] reference_aligned;
  logic        reference_locked;
  logic        reference_header_bad;
  logic [39:0] changed_aligned;
  logic        changed_locked;
  logic        changed_header_bad;
  logic [2:0]  cycle = 3'd0;

  nr_rx_align_reference u_reference (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane       (lane),
    .aligned    (reference_aligned),
    .locked     (reference_locked),
    .header_bad (reference_header_bad)
  );

  nr_rx_align_changed u_changed (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane       (lane),
    .aligned    (changed_aligned),
    .locked     (changed_locked),
    .header_bad (changed_header_bad)
  );

  always_ff @(posedge clk) begin
    if (cycle != 3'd7) begin
      cycle <= cycle + 3'd1;
    end
  end

  // Reset for four cycles, then every output equal
  // The input, previous and aligned words have no reset, so the first
  // comparison waits until the lane has filled all three.
  always_comb begin
    if (cycle < 3'd4) begin
      assume (!rst_n);
    end else begin
      assert ({reference_aligned, reference_locked, reference_header_bad}
              == {changed_aligned, changed_locked, changed_header_bad});
    end
  end

endmodule
