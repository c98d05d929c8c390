// ----------------------------------------------------------------------------
// tb_port.sv: port partition loopback testbench
// ----------------------------------------------------------------------------
module tb_port;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk = 1'b0;
  logic tx_clk   = 1'b0;
  logic rx_clk   = 1'b0;
  logic scan_clk = 1'b0;
  bit   rx_clock_run = 1'b0;

  always #(470) core_clk = ~core_clk;

  initial begin
    #(100);
    forever #(640) tx_clk = ~tx_clk;
  end

  // The receive clock follows the transmit clock with a fixed phase, as a
  // looped-back link would.
  always @(tx_clk) begin
    if (rx_clock_run) begin
      rx_clk <= #(333) tx_clk;
    end
  end

  logic rst_n      = 1'b1;
  logic link_rst_n = 1'b1;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        loop_on = 1'b0;
  logic [39:0] tx_lane0;
  logic [39:0] tx_lane1;
  logic [39:0] rx_lane0;
  logic [39:0] rx_lane1;
  logic        ig_valid;
  logic [63:0] ig_word;
  logic [2:0]  ig_domain;
  logic [2:0]  ig_port;
  logic        ig_credit = 1'b0;
  logic        eg_valid  = 1'b0;
  logic        eg_data   = 1'b0;
  logic [2:0]  eg_domain = '0;
  logic [63:0] eg_word   = '0;
  logic        eg_credit;
  logic        eg_alive;
  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [4:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [2:0]  scan_out;

  // Lanes are unknown until the loop is closed
  assign rx_lane0 = loop_on ? tx_lane0 : 'x;
  assign rx_lane1 = loop_on ? tx_lane1 : 'x;

  nr_port u_dut (
    .core_clk   (core_clk),
    .tx_clk     (tx_clk),
    .rx_clk     (rx_clk),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n),
    .link_rst_n (link_rst_n),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (3'b000),
    .scan_out   (scan_out),
    .rx_lane0   (rx_lane0),
    .rx_lane1   (rx_lane1),
    .tx_lane0   (tx_lane0),
    .tx_lane1   (tx_lane1),
    .ig_valid   (ig_valid),
    .ig_word    (ig_word),
    .ig_domain  (ig_domain),
    .ig_port    (ig_port),
    .ig_credit  (ig_credit),
    .eg_valid   (eg_valid),
    .eg_data    (eg_data),
    .eg_domain  (eg_domain),
    .eg_word    (eg_word),
    .eg_credit  (eg_credit),
    .eg_alive   (eg_alive),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  bit checking = 1'b0;

  always @(posedge core_clk) begin
    if (checking && $isunknown({ig_valid, eg_credit, eg_alive, reg_ack, scan_out})) begin
      $error("unknown control output after reset");
    end
  end

  always @(posedge tx_clk) begin
    if (checking && $isunknown({tx_lane0, tx_lane1})) begin
      $error("unknown transmit lane after reset");
    end
  end

  // ==========================================================================
  // Egress source
  // ==========================================================================

  // Data words carry a sequence number in [31:0] and, in [47:32], the number
  // of link resets released when they were sent.
  logic [66:0] sent_q [$];
  int unsigned credits_free    = nr_pkg::FIFO_DEPTH;
  int unsigned sequence_number = 0;
  int unsigned resets_asserted = 0;
  int unsigned resets_released = 0;
  int          send_percent    = 0;

  always @(posedge core_clk) begin
    if (eg_valid && eg_data) begin
      sent_q.push_back({eg_domain, eg_word});
    end
    if (eg_credit) begin
      credits_free++;
      if (credits_free > nr_pkg::FIFO_DEPTH) begin
        $error("egress credit above %0d", nr_pkg::FIFO_DEPTH);
      end
    end
    if (credits_free > 0 && $urandom_range(99) < send_percent) begin
      credits_free--;
      eg_valid  <= 1'b1;
      eg_data   <= $urandom_range(3) != 0;
      eg_domain <= 3'($urandom);
      eg_word   <= {16'($urandom), 16'(resets_released), sequence_number};
      sequence_number++;
    end else begin
      eg_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Ingress sink
  // ==========================================================================

  int unsigned words_received = 0;
  int          held           = 0;
  bit          sink_stalled   = 1'b0;
  bit          drops_expected = 1'b0;
  int unsigned words_dropped  = 0;

  always @(posedge core_clk) begin
    logic [66:0] expected;
    bit          found;
    if (ig_valid === 1'b1) begin
      if (!loop_on) begin
        $error("word sent to the top with the loop open");
      end
      if (ig_port !== 3'd0) begin
        $error("port field %0d, expected 0", ig_port);
      end
      found = 1'b0;
      while (sent_q.size() > 0 && !found) begin
        expected = sent_q.pop_front();
        if (expected == {ig_domain, ig_word}) begin
          found = 1'b1;
        end else if (drops_expected) begin
          words_dropped++;
        end else if (expected[47:32] >= resets_asserted) begin
          $error("word %0d lost without a link reset", expected[31:0]);
        end
      end
      if (!found) begin
        $error("word %0d duplicated, out of order or unknown", ig_word[31:0]);
      end
      if (ig_word[47:32] < resets_released) begin
        $error("word %0d sent before a link reset that has ended", ig_word[31:0]);
      end
      words_received++;
      held++;
      if (held > nr_pkg::IG_DEPTH) begin
        $error("top buffer overflow");
      end
    end
    if (held > 0 && !sink_stalled && $urandom_range(9) != 0) begin
      held--;
      ig_credit <= 1'b1;
    end else begin
      ig_credit <= 1'b0;
    end
  end

  // ==========================================================================
  // Register reads
  // ==========================================================================

  task automatic read_register(input logic [4:0] address, output logic [31:0] value);
    @(negedge core_clk);
    reg_req  = 1'b1;
    reg_we   = 1'b0;
    reg_addr = address;
    @(negedge core_clk);
    reg_req = 1'b0;
    @(negedge core_clk);
    if (reg_ack !== 1'b1) begin
      $error("no answer from register %0d", address);
    end
    value = reg_rdata;
  endtask

  task automatic check_register(input logic [4:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      $error("register %0d reads %h, expected %h", address, value, expected);
    end
  endtask

  // Words sent before the receiver regains frame lock are lost on the line
  task automatic wait_for_lock();
    logic [31:0] status;
    status = '0;
    for (int poll = 0; poll < 100 && status !== 32'h1F; poll++) begin
      #(100 * 1280);
      read_register(5'd1, status);
    end
    if (status !== 32'h1F) begin
      $error("no lock, PORT_STATUS %h", status);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    // Reset with rx_clk stopped and the lanes unknown
    #(10);
    rst_n = 1'b0;
    #(10000);
    rst_n = 1'b1;
    #(5000);
    checking = 1'b1;
    #(300 * 1280);
    check_register(5'd1, 32'h10);
    check_register(5'd2, 32'h0);

    // Close the loop and start rx_clk
    loop_on      = 1'b1;
    rx_clock_run = 1'b1;
    wait_for_lock();

    // Traffic, a link reset in mid-traffic, traffic again
    send_percent = 90;
    #(3000 * 1280);
    resets_asserted++;
    link_rst_n = 1'b0;
    #(200 * 1280);
    send_percent = 0;
    link_rst_n = 1'b1;
    wait_for_lock();
    resets_released++;
    send_percent = 90;
    #(3000 * 1280);
    send_percent = 0;
    #(200 * 1280);

    if (sent_q.size() != 0) begin
      $error("%0d words not delivered", sent_q.size());
    end
    if (credits_free != nr_pkg::FIFO_DEPTH) begin
      $error("egress credits %0d after draining, expected %0d", credits_free, nr_pkg::FIFO_DEPTH);
    end
    if (words_received < 3000) begin
      $error("only %0d words received", words_received);
    end
    check_register(5'd1, 32'h1F);
    check_register(5'd2, 32'h0);
    check_register(5'd3, 32'h0);
    check_register(5'd4, 32'h0);
    check_register(5'd7, 32'(16'(words_received)));

    // Top stalled, the receive FIFO fills and drops
    sink_stalled   = 1'b1;
    drops_expected = 1'b1;
    send_percent   = 90;
    #(2000 * 1280);
    send_percent   = 0;
    #(200 * 1280);
    sink_stalled   = 1'b0;
    #(200 * 1280);
    words_dropped += sent_q.size();
    sent_q.delete();
    drops_expected = 1'b0;
    if (words_dropped < 100) begin
      $error("only %0d words dropped with the top stalled", words_dropped);
    end
    if (credits_free != nr_pkg::FIFO_DEPTH) begin
      $error("egress credits %0d after the stall, expected %0d", credits_free, nr_pkg::FIFO_DEPTH);
    end
    check_register(5'd1, 32'h1F);
    check_register(5'd2, 32'(16'(words_dropped)));
    check_register(5'd7, 32'(16'(words_received)));

    $display("tb_port finished: %0d words, %0d dropped", words_received, words_dropped);
    $finish;
  end

endmodule
