// ----------------------------------------------------------------------------
// tb_port_regs.sv: port register file and counter crossing testbench
// ----------------------------------------------------------------------------
module tb_port_regs;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk = 1'b0;
  logic rx_clk   = 1'b0;
  logic tx_clk   = 1'b0;
  bit   rx_clock_run = 1'b1;

  always #(470) core_clk = ~core_clk;

  initial begin
    #(211);
    forever begin
      #(640);
      if (rx_clock_run) begin
        rx_clk = ~rx_clk;
      end
    end
  end

  initial begin
    #(97);
    forever #(641) tx_clk = ~tx_clk;
  end

  logic rst_n      = 1'b1;
  logic link_rst_n = 1'b1;
  logic core_rst_n;
  logic rx_rst_n;
  logic tx_rst_n;

  nr_reset_sync u_core_reset_sync (
    .clk    (core_clk),
    .arst_n (rst_n),
    .rst_n  (core_rst_n)
  );

  nr_reset_sync u_rx_reset_sync (
    .clk    (rx_clk),
    .arst_n (rst_n & link_rst_n),
    .rst_n  (rx_rst_n)
  );

  nr_reset_sync u_tx_reset_sync (
    .clk    (tx_clk),
    .arst_n (rst_n & link_rst_n),
    .rst_n  (tx_rst_n)
  );

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [4:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        rx_enable;
  logic [2:0]  locks = '0;
  logic [2:0]  lock_sync;
  logic        rx_alive;
  logic        tx_alive;
  logic [3:0]  link_event = '0;
  logic        tx_drop    = 1'b0;
  logic        rx_word    = 1'b0;
  logic [15:0] count_gray [4];
  logic [15:0] count      [4];

  nr_sync #(
    .WIDTH  (3),
    .STAGES (2)
  ) u_lock_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (locks),
    .q     (lock_sync)
  );

  nr_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_rx_alive_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (rx_rst_n),
    .q     (rx_alive)
  );

  nr_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_tx_alive_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (tx_rst_n),
    .q     (tx_alive)
  );

  // RX_DROPS, CRC_ERRORS and HEADER_ERRORS at rx_clk, TX_UNDERRUNS at tx_clk
  for (genvar index = 0; index < 4; index++) begin : g_counter
    nr_event_counter u_counter (
      .clk         (index == 3 ? tx_clk : rx_clk),
      .rst_n       (index == 3 ? tx_rst_n : rx_rst_n),
      .event_pulse (link_event[index]),
      .count_gray  (count_gray[index])
    );

    nr_gray_crossing u_crossing (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .source_alive (index == 3 ? tx_alive : rx_alive),
      .count_gray   (count_gray[index]),
      .count        (count[index])
    );
  end

  nr_port_regs u_dut (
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
    .rx_drops      (count[0]),
    .crc_errors    (count[1]),
    .header_errors (count[2]),
    .tx_underruns  (count[3]),
    .tx_drop       (tx_drop),
    .rx_word       (rx_word)
  );

  // ==========================================================================
  // Acknowledge timing
  // ==========================================================================

  // reg_ack must be high in exactly the second cycle after each request
  logic [1:0] request_history = '0;
  int         acks = 0;
  bit         checking = 1'b0;

  always @(posedge core_clk) begin
    if (checking && reg_ack !== request_history[1]) begin
      $error("reg_ack %b, request two cycles before %b", reg_ack, request_history[1]);
    end
    if (reg_ack === 1'b1) begin
      acks++;
    end
    request_history <= {request_history[0], reg_req === 1'b1 && core_rst_n === 1'b1};
  end

  // ==========================================================================
  // Bus tasks
  // ==========================================================================

  task automatic access(input logic write, input logic [4:0] address, input logic [31:0] data, output logic [31:0] value);
    @(negedge core_clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    @(negedge core_clk);
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = 5'($urandom);
    reg_wdata = $urandom;
    @(negedge core_clk);
    if (reg_ack !== 1'b1) begin
      $error("no reg_ack for index %0d", address);
    end
    value = reg_rdata;
  endtask

  task automatic check_read(input logic [4:0] address, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    if (value !== expected) begin
      $error("index %0d reads %h, expected %h", address, value, expected);
    end
  endtask

  task automatic write(input logic [4:0] address, input logic [31:0] data);
    logic [31:0] value;
    access(1'b1, address, data, value);
  endtask

  task automatic pulse_link(input int index, input int count);
    for (int pulse = 0; pulse < count; pulse++) begin
      if (index == 3) begin
        @(posedge tx_clk);
      end else begin
        @(posedge rx_clk);
      end
      link_event[index] <= 1'b1;
      if (index == 3) begin
        @(posedge tx_clk);
      end else begin
        @(posedge rx_clk);
      end
      link_event[index] <= 1'b0;
    end
  endtask

  task automatic settle();
    repeat (12) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] value;

    // A request held through reset is not answered
    #(10);
    rst_n = 1'b0;
    reg_req = 1'b1;
    repeat (2) @(posedge core_clk);
    checking = 1'b1;
    #(5000);
    rst_n = 1'b1;
    @(posedge core_rst_n);
    reg_req = 1'b0;
    settle();
    if (acks != 0) begin
      $error("a request during reset was answered");
    end

    // An access in the first cycle after reset
    rst_n = 1'b0;
    #(3000);
    rst_n = 1'b1;
    @(posedge core_rst_n);
    @(negedge core_clk);
    reg_req  = 1'b1;
    reg_we   = 1'b0;
    reg_addr = 5'd0;
    @(negedge core_clk);
    reg_req = 1'b0;
    @(negedge core_clk);
    if (reg_ack !== 1'b1 || reg_rdata !== 32'h1) begin
      $error("access in the first cycle after reset: ack %b data %h", reg_ack, reg_rdata);
    end
    settle();

    // Reset values, unmapped indexes
    check_read(5'd0, 32'h1);
    check_read(5'd1, 32'h18);
    for (int index = 2; index < 32; index++) begin
      check_read(5'(index), 32'h0);
    end

    // PORT_CTRL, writes to read-only and unmapped indexes
    write(5'd0, 32'hFFFF_FFFE);
    check_read(5'd0, 32'h0);
    if (rx_enable !== 1'b0) begin
      $error("RX_EN not cleared");
    end
    write(5'd0, 32'h1);
    check_read(5'd0, 32'h1);
    if (rx_enable !== 1'b1) begin
      $error("RX_EN not set");
    end
    for (int index = 1; index < 32; index++) begin
      write(5'(index), 32'hFFFF_FFFF);
    end
    check_read(5'd0, 32'h1);
    check_read(5'd1, 32'h18);
    check_read(5'd6, 32'h0);
    check_read(5'd20, 32'h0);

    // Back-to-back requests
    for (int index = 0; index < 16; index++) begin
      @(negedge core_clk);
      reg_req  = 1'b1;
      reg_we   = 1'b0;
      reg_addr = 5'(index % 8);
    end
    @(negedge core_clk);
    reg_req = 1'b0;
    settle();

    // Status
    locks = 3'b101;
    settle();
    check_read(5'd1, 32'h1D);
    locks = 3'b010;
    settle();
    check_read(5'd1, 32'h1A);

    // Link side counters
    pulse_link(0, 5);
    pulse_link(1, 7);
    pulse_link(2, 9);
    pulse_link(3, 11);
    settle();
    check_read(5'd2, 32'd5);
    check_read(5'd3, 32'd7);
    check_read(5'd4, 32'd9);
    check_read(5'd5, 32'd11);

    // Core side counters
    for (int pulse = 0; pulse < 13; pulse++) begin
      @(posedge core_clk);
      tx_drop <= 1'b1;
      rx_word <= pulse[0];
      @(posedge core_clk);
      tx_drop <= 1'b0;
      rx_word <= 1'b0;
    end
    settle();
    check_read(5'd6, 32'd13);
    check_read(5'd7, 32'd6);

    // Link reset with rx_clk stopped, alive falls at once and counts hold
    rx_clock_run = 1'b0;
    #(977);
    link_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    #1;
    if (rx_alive !== 1'b0 || tx_alive !== 1'b0) begin
      $error("alive levels still high in link reset");
    end
    settle();
    check_read(5'd1, 32'h00);
    check_read(5'd2, 32'd5);
    check_read(5'd3, 32'd7);
    check_read(5'd5, 32'd11);
    link_rst_n = 1'b1;
    #(4000);
    check_read(5'd2, 32'd5);
    rx_clock_run = 1'b1;
    settle();
    check_read(5'd1, 32'h1A);
    check_read(5'd2, 32'd0);
    check_read(5'd3, 32'd0);
    check_read(5'd4, 32'd0);
    check_read(5'd5, 32'd0);
    check_read(5'd6, 32'd13);

    // A link reset in the middle of counting
    fork
      pulse_link(1, 40);
      begin
        #(20000);
        link_rst_n = 1'b0;
        #(8000);
        link_rst_n = 1'b1;
      end
    join
    settle();
    check_read(5'd1, 32'h1A);
    value = 32'(count[1]);
    if (value == 0 || value >= 40) begin
      $error("CRC_ERRORS %0d after a link reset in mid-count", value);
    end

    // Counter wrap
    pulse_link(0, 65536 + 3);
    settle();
    check_read(5'd2, 32'd3);

    if (acks < 80) begin
      $error("only %0d answers", acks);
    end
    $display("tb_port_regs finished: %0d accesses", acks);
    $finish;
  end

endmodule
