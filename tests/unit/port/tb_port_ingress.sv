// ----------------------------------------------------------------------------
// tb_port_ingress.sv: ingress credit and RX_EN testbench
// ----------------------------------------------------------------------------
module tb_port_ingress;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic rx_clk   = 1'b0;
  logic core_clk = 1'b0;

  always #(640) rx_clk = ~rx_clk;

  initial begin
    #(131);
    forever #(470) core_clk = ~core_clk;
  end

  logic rst_n = 1'b1;
  logic rx_rst_n;
  logic core_rst_n;
  logic scan_en = 1'b0;

  nr_reset_sync u_rx_reset_sync (
    .clk    (rx_clk),
    .arst_n (rst_n),
    .rst_n  (rx_rst_n)
  );

  nr_reset_sync u_core_reset_sync (
    .clk    (core_clk),
    .arst_n (rst_n),
    .rst_n  (core_rst_n)
  );

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        slot_valid = 1'b0;
  logic [69:0] slot       = '0;
  logic        dropped;
  logic        fifo_pop;
  logic        fifo_empty;
  logic [69:0] fifo_entry;
  logic        rx_enable = 1'b1;
  logic        ig_valid;
  logic [63:0] ig_word;
  logic [2:0]  ig_domain;
  logic [2:0]  ig_port;
  logic        ig_credit = 1'b0;

  nr_rx_fifo u_fifo (
    .write_clk     (rx_clk),
    .write_rst_n   (rx_rst_n),
    .write_valid   (slot_valid),
    .write_data    (slot),
    .write_dropped (dropped),
    .reader_alive  (),
    .read_clk      (core_clk),
    .read_rst_n    (core_rst_n),
    .read_pop      (fifo_pop),
    .read_empty    (fifo_empty),
    .read_data     (fifo_entry),
    .writer_alive  (),
    .scan_en       (scan_en)
  );

  nr_port_ingress u_dut (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .fifo_empty (fifo_empty),
    .fifo_entry (fifo_entry),
    .fifo_pop   (fifo_pop),
    .rx_enable  (rx_enable),
    .ig_valid   (ig_valid),
    .ig_word    (ig_word),
    .ig_domain  (ig_domain),
    .ig_port    (ig_port),
    .ig_credit  (ig_credit)
  );

  // ==========================================================================
  // Link side writer
  // ==========================================================================

  logic [69:0] model_q [$];
  int unsigned sequence_number = 0;
  int          write_percent   = 0;

  always @(posedge rx_clk) begin
    if (slot_valid && !dropped) begin
      model_q.push_back(slot);
    end
    if ($urandom_range(99) < write_percent) begin
      slot_valid <= 1'b1;
      slot       <= {3'($urandom), 3'($urandom), 32'($urandom), sequence_number};
      sequence_number++;
    end else begin
      slot_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Top model
  // ==========================================================================

  // The top buffer holds IG_DEPTH words and frees one at a time, with an
  // ig_credit pulse for each.
  logic [69:0] top_q [$];
  int          free_percent  = 0;
  int unsigned words_received = 0;
  bit          discarding     = 1'b0;

  always @(posedge core_clk) begin
    logic [69:0] expected;
    bit          found;
    if (ig_valid === 1'b1) begin
      if (discarding) begin
        $error("word sent while RX_EN is 0");
      end
      found = 1'b0;
      while (model_q.size() > 0 && !found) begin
        expected = model_q.pop_front();
        found    = expected == {ig_port, ig_domain, ig_word};
      end
      if (!found) begin
        $error("word %0d out of order or unknown", ig_word[31:0]);
      end
      top_q.push_back({ig_port, ig_domain, ig_word});
      words_received++;
      if (top_q.size() > nr_pkg::IG_DEPTH) begin
        $error("top buffer overflow: %0d words", top_q.size());
      end
    end
    if (top_q.size() > 0 && $urandom_range(99) < free_percent) begin
      void'(top_q.pop_front());
      ig_credit <= 1'b1;
    end else begin
      ig_credit <= 1'b0;
    end
  end

  // ==========================================================================
  // Slot outputs hold between words
  // ==========================================================================

  logic [69:0] slot_held;
  bit          slot_sent = 1'b0;
  int unsigned held_cycles = 0;

  always @(posedge core_clk) begin
    if (ig_valid === 1'b1) begin
      slot_sent = 1'b1;
    end else if (slot_sent) begin
      held_cycles++;
      if ({ig_port, ig_domain, ig_word} !== slot_held) begin
        $error("slot outputs changed without ig_valid: %h, held %h", {ig_port, ig_domain, ig_word}, slot_held);
      end
    end
    slot_held = {ig_port, ig_domain, ig_word};
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int unsigned received_before;

    #(10);
    rst_n = 1'b0;
    #(5000);
    rst_n = 1'b1;
    repeat (5) @(posedge core_clk);

    // Exactly IG_DEPTH words go out on the credits given at reset
    write_percent = 100;
    free_percent  = 0;
    repeat (200) @(posedge core_clk);
    if (words_received != nr_pkg::IG_DEPTH) begin
      $error("%0d words sent without credit returns, expected %0d", words_received, nr_pkg::IG_DEPTH);
    end

    // Full rate and random credit returns, no loss while the FIFO has room
    write_percent = 50;
    free_percent  = 100;
    received_before = words_received;
    repeat (2000) @(posedge core_clk);
    free_percent = 40;
    repeat (2000) @(posedge core_clk);
    write_percent = 0;
    free_percent  = 100;
    repeat (100) @(posedge core_clk);
    if (words_received - received_before < 1000) begin
      $error("only %0d words received", words_received - received_before);
    end
    if (model_q.size() != 0) begin
      $error("%0d words not delivered", model_q.size());
    end

    // RX_EN = 0 discards at the FIFO read side
    write_percent = 60;
    @(posedge core_clk);
    rx_enable <= 1'b0;
    @(posedge core_clk);
    @(posedge core_clk);
    discarding = 1'b1;
    received_before = words_received;
    repeat (500) @(posedge core_clk);
    if (fifo_empty !== 1'b1 && fifo_pop !== 1'b1) begin
      $error("FIFO not drained while RX_EN is 0");
    end
    discarding = 1'b0;
    rx_enable <= 1'b1;
    repeat (500) @(posedge core_clk);
    write_percent = 0;
    repeat (100) @(posedge core_clk);
    if (words_received - received_before < 150) begin
      $error("traffic did not resume after RX_EN returned to 1");
    end

    if (held_cycles < 1000) begin
      $error("slot outputs held for only %0d cycles", held_cycles);
    end
    $display("tb_port_ingress finished: %0d words, %0d cycles held", words_received, held_cycles);
    $finish;
  end

endmodule
