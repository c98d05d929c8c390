// ----------------------------------------------------------------------------
// nr_rx_parser.sv: data slot extraction and header checks
// ----------------------------------------------------------------------------
module nr_rx_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_locked,
  input  logic [39:0] lane0,
  input  logic [39:0] lane1,
  input  logic        lane0_bad,
  input  logic        lane1_bad,
  output logic        slot_valid,
  output logic [69:0] slot,
  output logic        header_error
);

  localparam logic [1:0] HEADER_DATA = 2'b01;

  // Lane record: header in [39:38], payload in [37:0]
  logic        data_slot;
  logic        disagree;
  logic        slot_valid_q;
  logic [69:0] slot_q;
  logic        header_error_q;

  assign data_slot = frame_locked && (lane0[39:38] == HEADER_DATA) && (lane1[39:38] == HEADER_DATA);
  assign disagree  = frame_locked && (lane0[39:38] != lane1[39:38]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q   <= 1'b0;
      header_error_q <= 1'b0;
    end else begin
      slot_valid_q   <= data_slot;
      header_error_q <= lane0_bad || lane1_bad || disagree;
    end
  end

  // Slot {port, domain, word}
  always_ff @(posedge clk) begin
    slot_q <= {lane1[34:32], lane0[34:32], lane1[31:0], lane0[31:0]};
  end

  assign slot_valid   = slot_valid_q;
  assign slot         = slot_q;
  assign header_error = header_error_q;

endmodule
