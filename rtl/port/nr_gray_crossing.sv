// ----------------------------------------------------------------------------
// nr_gray_crossing.sv: Gray counter capture in the core_clk domain
// ----------------------------------------------------------------------------
module nr_gray_crossing #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             source_alive,
  input  logic [WIDTH-1:0] count_gray,
  output logic [WIDTH-1:0] count
);

  logic [WIDTH-1:0] count_gray_sync;
  logic [WIDTH-1:0] count_decoded;

  // Three stages beside the two-stage alive level of the source side
  nr_sync #(
    .WIDTH  (WIDTH),
    .STAGES (3)
  ) u_count_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (count_gray),
    .q     (count_gray_sync)
  );

  nr_gray_to_binary #(
    .WIDTH (WIDTH)
  ) u_decode (
    .gray   (count_gray_sync),
    .binary (count_decoded)
  );

  // Hold the last value while the source side is in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (source_alive) begin
      count <= count_decoded;
    end
  end

endmodule
