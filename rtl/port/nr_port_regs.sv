// ----------------------------------------------------------------------------
// nr_port_regs.sv: port register file on the reg_ bus
// ----------------------------------------------------------------------------
module nr_port_regs (
  input  logic        clk,
  input  logic        rst_n,

  // Register bus
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [4:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Control
  output logic        rx_enable,

  // Status, already in the core_clk domain
  input  logic        lane0_locked,
  input  logic        lane1_locked,
  input  logic        frame_locked,
  input  logic        rx_alive,
  input  logic        tx_alive,

  // Link side counters, already in the core_clk domain
  input  logic [15:0] rx_drops,
  input  logic [15:0] crc_errors,
  input  logic [15:0] header_errors,
  input  logic [15:0] tx_underruns,

  // Core side events
  input  logic        tx_drop,
  input  logic        rx_word
);

  localparam logic [4:0] PORT_CTRL     = 5'd0;
  localparam logic [4:0] PORT_STATUS   = 5'd1;
  localparam logic [4:0] RX_DROPS      = 5'd2;
  localparam logic [4:0] CRC_ERRORS    = 5'd3;
  localparam logic [4:0] HEADER_ERRORS = 5'd4;
  localparam logic [4:0] TX_UNDERRUNS  = 5'd5;
  localparam logic [4:0] TX_DROPS      = 5'd6;
  localparam logic [4:0] RX_WORDS      = 5'd7;

  logic        request_q;
  logic        write_q;
  logic [4:0]  address_q;
  logic        write_bit_q;
  logic        tx_drop_q;
  logic        rx_word_q;
  logic [15:0] tx_drops_q;
  logic [15:0] rx_words_q;
  logic [31:0] read_value;
  logic [2:0]  locks;

  // Bus capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_q      <= reg_we;
    address_q    <= reg_addr;
    write_bit_q  <= reg_wdata[0];
  end

  // Core side counters, events registered first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_drop_q  <= 1'b0;
      rx_word_q  <= 1'b0;
      tx_drops_q <= '0;
      rx_words_q <= '0;
    end else begin
      tx_drop_q  <= tx_drop;
      rx_word_q  <= rx_word;
      tx_drops_q <= tx_drops_q + 16'(tx_drop_q);
      rx_words_q <= rx_words_q + 16'(rx_word_q);
    end
  end

  // PORT_CTRL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_enable <= 1'b1;
    end else if (request_q && write_q && address_q == PORT_CTRL) begin
      rx_enable <= write_bit_q;
    end
  end

  // Lock bits read 0 while the rx side is in reset, because its clock may be
  // stopped and its lock flops then hold no defined value.
  assign locks = {frame_locked, lane1_locked, lane0_locked} & {3{rx_alive}};

  // Read multiplexer
  always_comb begin
    read_value = '0;
    case (address_q)
      PORT_CTRL     : read_value = {31'd0, rx_enable};
      PORT_STATUS   : read_value = {27'd0, tx_alive, rx_alive, locks};
      RX_DROPS      : read_value = {16'd0, rx_drops};
      CRC_ERRORS    : read_value = {16'd0, crc_errors};
      HEADER_ERRORS : read_value = {16'd0, header_errors};
      TX_UNDERRUNS  : read_value = {16'd0, tx_underruns};
      TX_DROPS      : read_value = {16'd0, tx_drops_q};
      RX_WORDS      : read_value = {16'd0, rx_words_q};
      default       : read_value = '0;
    endcase
  end

  // Answer two cycles after the request at the pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= request_q;
    end
  end

  always_ff @(posedge clk) begin
    if (request_q) begin
      reg_rdata <= read_value;
    end
  end

endmodule
