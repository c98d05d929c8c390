// ----------------------------------------------------------------------------
// nr_event_counter.sv: event counter with Gray-coded output
// ----------------------------------------------------------------------------
module nr_event_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             event_pulse,
  output logic [WIDTH-1:0] count_gray
);

  logic             event_q;
  logic [WIDTH-1:0] count_q;
  logic [WIDTH-1:0] count_next;

  assign count_next = count_q + WIDTH'(event_q);

  // Event register, binary count and its Gray copy. Only the Gray copy
  // crosses to core_clk.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q    <= 1'b0;
      count_q    <= '0;
      count_gray <= '0;
    end else begin
      event_q    <= event_pulse;
      count_q    <= count_next;
      count_gray <= count_next ^ (count_next >> 1);
    end
  end

endmodule
