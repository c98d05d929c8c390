// ----------------------------------------------------------------------------
// nr_port.sv: link port partition
// ----------------------------------------------------------------------------
module nr_port (
  input  logic        core_clk,
  input  logic        tx_clk,
  input  logic        rx_clk,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out,

  // Link lanes
  input  logic [39:0] rx_lane0,
  input  logic [39:0] rx_lane1,
  output logic [39:0] tx_lane0,
  output logic [39:0] tx_lane1,

  // Ingress to the top
  output logic        ig_valid,
  output logic [63:0] ig_word,
  output logic [2:0]  ig_domain,
  output logic [2:0]  ig_port,
  input  logic        ig_credit,

  // Egress from the top
  input  logic        eg_valid,
  input  logic        eg_data,
  input  logic [2:0]  eg_domain,
  input  logic [63:0] eg_word,
  output logic        eg_credit,
  output logic        eg_alive,

  // Port registers
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [4:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic rx_root_clk;
  logic link_arst_n;
  logic core_rst_n;
  logic rx_rst_n;
  logic tx_rst_n;

  nr_clock_mux u_rx_clock_mux (
    .clk0    (rx_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (rx_root_clk)
  );

  assign link_arst_n = rst_n & link_rst_n;

  nr_reset_sync u_core_reset_sync (
    .clk    (core_clk),
    .arst_n (rst_n),
    .rst_n  (core_rst_n)
  );

  nr_reset_sync u_rx_reset_sync (
    .clk    (rx_root_clk),
    .arst_n (link_arst_n),
    .rst_n  (rx_rst_n)
  );

  nr_reset_sync u_tx_reset_sync (
    .clk    (tx_clk),
    .arst_n (link_arst_n),
    .rst_n  (tx_rst_n)
  );

  // Chains are inserted after synthesis
  assign scan_out = 3'b000;

  // ==========================================================================
  // Receive
  // ==========================================================================

  logic        slot_valid;
  logic [69:0] slot;
  logic        lane0_locked;
  logic        lane1_locked;
  logic        frame_locked;
  logic        crc_error;
  logic        header_error;
  logic        rx_dropped;
  logic        rx_fifo_empty;
  logic [69:0] rx_fifo_entry;
  logic        rx_fifo_pop;
  logic        rx_alive;

  nr_rx_path u_rx_path (
    .clk          (rx_root_clk),
    .rst_n        (rx_rst_n),
    .rx_lane0     (rx_lane0),
    .rx_lane1     (rx_lane1),
    .slot_valid   (slot_valid),
    .slot         (slot),
    .lane0_locked (lane0_locked),
    .lane1_locked (lane1_locked),
    .frame_locked (frame_locked),
    .crc_error    (crc_error),
    .header_error (header_error)
  );

  nr_rx_fifo u_rx_fifo (
    .write_clk     (rx_root_clk),
    .write_rst_n   (rx_rst_n),
    .write_valid   (slot_valid),
    .write_data    (slot),
    .write_dropped (rx_dropped),
    .reader_alive  (),
    .read_clk      (core_clk),
    .read_rst_n    (core_rst_n),
    .read_pop      (rx_fifo_pop),
    .read_empty    (rx_fifo_empty),
    .read_data     (rx_fifo_entry),
    .writer_alive  (rx_alive),
    .scan_en       (scan_en)
  );

  // ==========================================================================
  // Transmit
  // ==========================================================================

  logic        eg_valid_q;
  logic        eg_data_q;
  logic [2:0]  eg_domain_q;
  logic [63:0] eg_word_q;
  logic        tx_dropped;
  logic        tx_alive;
  logic        tx_fifo_empty;
  logic [67:0] tx_fifo_entry;
  logic        tx_fifo_pop;
  logic        underrun;

  // Egress capture
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      eg_valid_q <= 1'b0;
    end else begin
      eg_valid_q <= eg_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    eg_data_q   <= eg_data;
    eg_domain_q <= eg_domain;
    eg_word_q   <= eg_word;
  end

  nr_tx_fifo u_tx_fifo (
    .write_clk     (core_clk),
    .write_rst_n   (core_rst_n),
    .write_valid   (eg_valid_q),
    .write_data    ({eg_data_q, eg_domain_q, eg_word_q}),
    .write_dropped (tx_dropped),
    .credit        (eg_credit),
    .reader_alive  (tx_alive),
    .read_clk      (tx_clk),
    .read_rst_n    (tx_rst_n),
    .read_pop      (tx_fifo_pop),
    .read_empty    (tx_fifo_empty),
    .read_data     (tx_fifo_entry),
    .writer_alive  (),
    .scan_en       (scan_en)
  );

  // The top ranks this port last for reads while its transmit side is in
  // reset, since its words are dropped there with credit
  assign eg_alive = tx_alive;

  nr_tx_path u_tx_path (
    .clk        (tx_clk),
    .rst_n      (tx_rst_n),
    .fifo_empty (tx_fifo_empty),
    .fifo_entry (tx_fifo_entry),
    .fifo_pop   (tx_fifo_pop),
    .tx_lane0   (tx_lane0),
    .tx_lane1   (tx_lane1),
    .underrun   (underrun)
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic [2:0]  lock_sync;
  logic        rx_enable;
  logic [15:0] rx_drops_gray;
  logic [15:0] crc_errors_gray;
  logic [15:0] header_errors_gray;
  logic [15:0] tx_underruns_gray;
  logic [15:0] rx_drops;
  logic [15:0] crc_errors;
  logic [15:0] header_errors;
  logic [15:0] tx_underruns;

  nr_port_ingress u_ingress (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .fifo_empty (rx_fifo_empty),
    .fifo_entry (rx_fifo_entry),
    .fifo_pop   (rx_fifo_pop),
    .rx_enable  (rx_enable),
    .ig_valid   (ig_valid),
    .ig_word    (ig_word),
    .ig_domain  (ig_domain),
    .ig_port    (ig_port),
    .ig_credit  (ig_credit)
  );

  // Lock status
  nr_sync #(
    .WIDTH  (3),
    .STAGES (2)
  ) u_lock_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({frame_locked, lane1_locked, lane0_locked}),
    .q     (lock_sync)
  );

  // Link side counters
  nr_event_counter u_rx_drops_counter (
    .clk         (rx_root_clk),
    .rst_n       (rx_rst_n),
    .event_pulse (rx_dropped),
    .count_gray  (rx_drops_gray)
  );

  nr_event_counter u_crc_errors_counter (
    .clk         (rx_root_clk),
    .rst_n       (rx_rst_n),
    .event_pulse (crc_error),
    .count_gray  (crc_errors_gray)
  );

  nr_event_counter u_header_errors_counter (
    .clk         (rx_root_clk),
    .rst_n       (rx_rst_n),
    .event_pulse (header_error),
    .count_gray  (header_errors_gray)
  );

  nr_event_counter u_tx_underruns_counter (
    .clk         (tx_clk),
    .rst_n       (tx_rst_n),
    .event_pulse (underrun),
    .count_gray  (tx_underruns_gray)
  );

  nr_gray_crossing u_rx_drops_crossing (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .source_alive (rx_alive),
    .count_gray   (rx_drops_gray),
    .count        (rx_drops)
  );

  nr_gray_crossing u_crc_errors_crossing (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .source_alive (rx_alive),
    .count_gray   (crc_errors_gray),
    .count        (crc_errors)
  );

  nr_gray_crossing u_header_errors_crossing (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .source_alive (rx_alive),
    .count_gray   (header_errors_gray),
    .count        (header_errors)
  );

  nr_gray_crossing u_tx_underruns_crossing (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .source_alive (tx_alive),
    .count_gray   (tx_underruns_gray),
    .count        (tx_underruns)
  );

  // Registers
  nr_port_regs u_regs (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .rx_enable     (rx_enable),
    .lane0_locked  (lock_sync[0]),
    .lane1_locked  (lock_sync[1]),
    .frame_locked  (lock_sync[2]),
    .rx_alive      (rx_alive),
    .tx_alive      (tx_alive),
    .rx_drops      (rx_drops),
    .crc_errors    (crc_errors),
    .header_errors (header_errors),
    .tx_underruns  (tx_underruns),
    .tx_drop       (tx_dropped),
    .rx_word       (ig_valid)
  );

endmodule
