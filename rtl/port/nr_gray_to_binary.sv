// ----------------------------------------------------------------------------
// nr_gray_to_binary.sv: reflected Gray code to binary
// ----------------------------------------------------------------------------
module nr_gray_to_binary #(
  parameter int WIDTH = 6
) (
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  // Each bit is the parity of the code bits at and above it, built as a
  // balanced XOR tree rather than a ripple chain.
  for (genvar position = 0; position < WIDTH; position++) begin : g_bit
    assign binary[position] = ^(gray >> position);
  end

endmodule
