// ----------------------------------------------------------------------------
// nr_port_ingress.sv: rx FIFO read side to the ig_ interface
// ----------------------------------------------------------------------------
module nr_port_ingress (
  input  logic        clk,
  input  logic        rst_n,

  // rx FIFO read side
  input  logic        fifo_empty,
  input  logic [69:0] fifo_entry,
  output logic        fifo_pop,

  // Control
  input  logic        rx_enable,

  // Top
  output logic        ig_valid,
  output logic [63:0] ig_word,
  output logic [2:0]  ig_domain,
  output logic [2:0]  ig_port,
  input  logic        ig_credit
);

  localparam int CREDIT_W = $clog2(nr_pkg::IG_DEPTH + 1);

  logic                ig_credit_q;
  logic [CREDIT_W-1:0] credit_count_q;
  logic                credit_available;
  logic                send;

  // Pop with a credit, or discard while RX_EN is 0
  assign credit_available = credit_count_q != '0;
  assign send             = !fifo_empty && rx_enable && credit_available;
  assign fifo_pop         = !fifo_empty && (credit_available || !rx_enable);

  // Ingress credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ig_credit_q    <= 1'b0;
      credit_count_q <= CREDIT_W'(nr_pkg::IG_DEPTH);
      ig_valid       <= 1'b0;
    end else begin
      ig_credit_q    <= ig_credit;
      credit_count_q <= credit_count_q - CREDIT_W'(send) + CREDIT_W'(ig_credit_q);
      ig_valid       <= send;
    end
  end

  // Slot register
  always_ff @(posedge clk) begin
    if (send) begin
      ig_port   <= fifo_entry[69:67];
      ig_domain <= fifo_entry[66:64];
      ig_word   <= fifo_entry[63:0];
    end
  end

endmodule
