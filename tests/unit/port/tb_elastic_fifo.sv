// ----------------------------------------------------------------------------
// tb_elastic_fifo.sv: rx and tx elastic FIFO testbench
// ----------------------------------------------------------------------------
module tb_elastic_fifo #(
  parameter int DEPTH    = 16,
  parameter bit TRANSMIT = 1'b0
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic write_clk = 1'b0;
  logic read_clk  = 1'b0;
  int   write_half = 470;
  int   read_half  = 640;
  bit   write_clock_run = 1'b1;
  bit   read_clock_run  = 1'b1;

  initial begin
    forever begin
      #(write_half);
      if (write_clock_run) begin
        write_clk = ~write_clk;
      end
    end
  end

  initial begin
    #(173);
    forever begin
      #(read_half);
      if (read_clock_run) begin
        read_clk = ~read_clk;
      end
    end
  end

  logic write_arst_n = 1'b1;
  logic read_arst_n  = 1'b1;
  logic write_rst_n;
  logic read_rst_n;
  logic scan_en = 1'b0;

  nr_reset_sync u_write_reset_sync (
    .clk    (write_clk),
    .arst_n (write_arst_n),
    .rst_n  (write_rst_n)
  );

  nr_reset_sync u_read_reset_sync (
    .clk    (read_clk),
    .arst_n (read_arst_n),
    .rst_n  (read_rst_n)
  );

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        write_valid = 1'b0;
  logic [67:0] write_data  = '0;
  logic        write_dropped;
  logic        credit;
  logic        reader_alive;
  logic        read_pop = 1'b0;
  logic        read_empty;
  logic [67:0] read_data;
  logic        writer_alive;

  if (TRANSMIT) begin : g_tx
    nr_tx_fifo #(
      .DEPTH (DEPTH)
    ) u_dut (
      .write_clk     (write_clk),
      .write_rst_n   (write_rst_n),
      .write_valid   (write_valid),
      .write_data    (write_data),
      .write_dropped (write_dropped),
      .credit        (credit),
      .reader_alive  (reader_alive),
      .read_clk      (read_clk),
      .read_rst_n    (read_rst_n),
      .read_pop      (read_pop),
      .read_empty    (read_empty),
      .read_data     (read_data),
      .writer_alive  (writer_alive),
      .scan_en       (scan_en)
    );
  end else begin : g_rx
    logic [69:0] read_slot;

    nr_rx_fifo #(
      .DEPTH (DEPTH)
    ) u_dut (
      .write_clk     (write_clk),
      .write_rst_n   (write_rst_n),
      .write_valid   (write_valid),
      .write_data    ({2'b10, write_data}),
      .write_dropped (write_dropped),
      .reader_alive  (reader_alive),
      .read_clk      (read_clk),
      .read_rst_n    (read_rst_n),
      .read_pop      (read_pop),
      .read_empty    (read_empty),
      .read_data     (read_slot),
      .writer_alive  (writer_alive),
      .scan_en       (scan_en)
    );

    assign credit    = 1'b0;
    assign read_data = read_slot[67:0];
  end

  // ==========================================================================
  // Pointer code checks
  // ==========================================================================

  // Away from a rewind, each pointer step must change exactly one code bit,
  // the wrap included, and the codes must stay in the 2*DEPTH slice.
  localparam logic [5:0] FIRST = 6'(32 - DEPTH);

  logic [5:0] write_code;
  logic [5:0] read_code;
  logic [5:0] read_code_seen;
  logic       write_rewind;
  logic       read_rewind;
  logic [5:0] write_code_before;
  logic [5:0] read_code_before;
  logic       write_rewind_before = 1'b1;
  logic       read_rewind_before  = 1'b1;
  int         write_wraps = 0;

  if (TRANSMIT) begin : g_tx_probe
    assign write_code     = g_tx.u_dut.u_fifo.write_code;
    assign read_code_seen = g_tx.u_dut.u_fifo.read_code_sync;
    assign read_code    = g_tx.u_dut.u_fifo.read_code;
    assign write_rewind = g_tx.u_dut.u_fifo.u_write_pointer.rewind;
    assign read_rewind  = g_tx.u_dut.u_fifo.u_read_pointer.rewind;
  end else begin : g_rx_probe
    assign write_code     = g_rx.u_dut.u_fifo.write_code;
    assign read_code_seen = g_rx.u_dut.u_fifo.read_code_sync;
    assign read_code    = g_rx.u_dut.u_fifo.read_code;
    assign write_rewind = g_rx.u_dut.u_fifo.u_write_pointer.rewind;
    assign read_rewind  = g_rx.u_dut.u_fifo.u_read_pointer.rewind;
  end

  function automatic bit code_in_slice(input logic [5:0] code);
    logic [5:0] position;
    position = code;
    for (int shift = 1; shift < 6; shift++) begin
      position = position ^ (code >> shift);
    end
    return position >= FIRST && position < FIRST + 6'(2 * DEPTH);
  endfunction

  always @(posedge write_clk) begin
    if (write_rst_n && !write_rewind_before && write_code != write_code_before) begin
      if ($countones(write_code ^ write_code_before) != 1) begin
        $error("write code %b -> %b changes more than one bit", write_code_before, write_code);
      end
      if (write_code == (FIRST ^ (FIRST >> 1))) begin
        write_wraps++;
      end
    end
    if (write_rst_n && !code_in_slice(write_code)) begin
      $error("write code %b outside the pointer range", write_code);
    end
    write_code_before   <= write_code;
    write_rewind_before <= write_rewind || !write_rst_n;
  end

  always @(posedge read_clk) begin
    if (read_rst_n && !read_rewind_before && read_code != read_code_before) begin
      if ($countones(read_code ^ read_code_before) != 1) begin
        $error("read code %b -> %b changes more than one bit", read_code_before, read_code);
      end
    end
    if (read_rst_n && !code_in_slice(read_code)) begin
      $error("read code %b outside the pointer range", read_code);
    end
    read_code_before   <= read_code;
    read_rewind_before <= read_rewind || !read_rst_n;
  end

  // A restarted reader's old pointer must not let a write in before the
  // writer has seen the rewound pointer.
  logic rewound_seen = 1'b0;

  always @(posedge write_clk) begin
    if (write_valid && !write_dropped && !rewound_seen) begin
      $error("write %0d taken before the rewound read pointer was seen", write_data[31:0]);
    end
    if (!write_rst_n || !reader_alive) begin
      rewound_seen <= 1'b0;
    end else if (read_code_seen == (FIRST ^ (FIRST >> 1))) begin
      rewound_seen <= 1'b1;
    end
  end

  // Each side sees the other as not alive from the first edge of its own reset
  logic write_reset_seen = 1'b0;
  logic read_reset_seen  = 1'b0;

  always @(posedge write_clk) begin
    if (write_reset_seen && reader_alive !== 1'b0) begin
      $error("reader_alive %b in a write side reset", reader_alive);
    end
    write_reset_seen <= !write_rst_n;
  end

  always @(posedge read_clk) begin
    if (read_reset_seen && writer_alive !== 1'b0) begin
      $error("writer_alive %b in a read side reset", writer_alive);
    end
    read_reset_seen <= !read_rst_n;
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // Each entry carries a sequence number in [31:0] and, in [47:32], the
  // number of resets released when it was written.
  logic [67:0] model_q [$];
  int unsigned resets_asserted = 0;
  int unsigned resets_released = 0;
  int unsigned sequence_number = 0;
  int unsigned writes_accepted = 0;
  int unsigned writes_dropped  = 0;
  int unsigned reads_done      = 0;
  int unsigned credits_free    = DEPTH;
  int unsigned slots_sent      = 0;
  int unsigned credits_back    = 0;
  int          write_percent   = 100;
  int          read_percent    = 100;
  int          write_budget    = -1;
  bit          order_check     = 1'b0;
  bit          order_dropped   = 1'b0;
  bit          order_taken     = 1'b0;

  function automatic logic [67:0] next_entry();
    logic [67:0] entry;
    entry[31:0]  = sequence_number;
    entry[47:32] = 16'(resets_released);
    entry[67:48] = 20'($urandom);
    sequence_number++;
    return entry;
  endfunction

  // Writer, and the top's credit counter for the tx FIFO
  always @(posedge write_clk) begin
    if (write_valid) begin
      if (write_dropped) begin
        writes_dropped++;
        order_dropped = order_taken;
      end else begin
        model_q.push_back(write_data);
        writes_accepted++;
        order_taken = 1'b1;
        if (order_check && order_dropped) begin
          $error("write %0d taken after a drop in one fill", write_data[31:0]);
        end
      end
    end
    if (TRANSMIT && credit) begin
      credits_free++;
      credits_back++;
      if (credits_free > DEPTH) begin
        $error("credit count above %0d", DEPTH);
      end
    end
    if (TRANSMIT && !write_rst_n) begin
      credits_free = DEPTH;
    end
    if ((!TRANSMIT || (credits_free > 0 && write_rst_n)) && write_budget != 0 && $urandom_range(99) < write_percent) begin
      write_valid <= 1'b1;
      write_data  <= next_entry();
      if (write_budget > 0) begin
        write_budget--;
      end
      if (TRANSMIT) begin
        credits_free--;
        slots_sent++;
      end
    end else begin
      write_valid <= 1'b0;
    end
  end

  // Reader
  always @(posedge read_clk) begin
    logic [67:0] front;
    bit          found;
    if (read_pop && !read_empty) begin
      found = 1'b0;
      while (model_q.size() > 0 && !found) begin
        front = model_q.pop_front();
        if (front == read_data) begin
          found = 1'b1;
        end else if (front[47:32] >= resets_asserted) begin
          $error("entry %0d lost without a reset", front[31:0]);
        end
      end
      if (!found) begin
        $error("read %0d is a duplicate, out of order or stale", read_data[31:0]);
      end
      if (read_data[47:32] < resets_released) begin
        $error("read %0d was written before a reset that has ended", read_data[31:0]);
      end
      reads_done++;
    end
    read_pop <= $urandom_range(99) < read_percent;
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  function automatic int slow_period();
    return 2 * ((write_half > read_half) ? write_half : read_half);
  endfunction

  task automatic run_cycles(input int cycles);
    #(cycles * slow_period());
  endtask

  // Reset the writer alone, optionally with its clock stopped
  task automatic reset_writer(input bit stop_clock, input bit release_while_stopped);
    #($urandom_range(1, 40 * slow_period()));
    if (stop_clock) begin
      write_clock_run = 1'b0;
    end
    resets_asserted++;
    write_arst_n = 1'b0;
    if (stop_clock) begin
      repeat (3) @(posedge read_clk);
      #1;
      if (writer_alive || !read_empty) begin
        $error("reader still sees a stopped writer in reset");
      end
    end
    #($urandom_range(8, 30) * slow_period());
    if (stop_clock && !release_while_stopped) begin
      write_clock_run = 1'b1;
      #($urandom_range(2, 10) * slow_period());
    end
    write_arst_n = 1'b1;
    resets_released++;
    if (stop_clock && release_while_stopped) begin
      #($urandom_range(1, 10) * slow_period());
      write_clock_run = 1'b1;
    end
  endtask

  // Reset the reader alone, optionally with its clock stopped
  task automatic reset_reader(input bit stop_clock, input bit release_while_stopped);
    int unsigned sent_before;
    #($urandom_range(1, 40 * slow_period()));
    if (stop_clock) begin
      read_clock_run = 1'b0;
    end
    resets_asserted++;
    read_arst_n = 1'b0;
    if (stop_clock) begin
      repeat (3) @(posedge write_clk);
      #1;
      if (reader_alive) begin
        $error("writer still sees a stopped reader in reset");
      end
      sent_before = slots_sent;
      repeat (8 * DEPTH) @(posedge write_clk);
      if (TRANSMIT && slots_sent < sent_before + 2 * DEPTH) begin
        $error("credits stopped while the reader was in reset: %0d slots", slots_sent - sent_before);
      end
    end
    #($urandom_range(8, 30) * slow_period());
    if (stop_clock && !release_while_stopped) begin
      read_clock_run = 1'b1;
      #($urandom_range(2, 10) * slow_period());
    end
    read_arst_n = 1'b1;
    resets_released++;
    if (stop_clock && release_while_stopped) begin
      #($urandom_range(1, 10) * slow_period());
      read_clock_run = 1'b1;
    end
  endtask

  // Stop writing and read everything out
  task automatic drain();
    write_percent = 0;
    read_percent  = 100;
    run_cycles(8 * DEPTH);
    foreach (model_q[index]) begin
      if (model_q[index][47:32] >= resets_asserted) begin
        $error("entry %0d never read", model_q[index][31:0]);
      end
    end
    model_q.delete();
    if (TRANSMIT && credits_free != DEPTH) begin
      $error("credits free %0d after draining, expected %0d (sent %0d, returned %0d)", credits_free, DEPTH, slots_sent, credits_back);
    end
  endtask

  // From empty, with the reader stopped, exactly DEPTH writes are taken
  task automatic fill();
    int unsigned accepted_before;
    int unsigned dropped_before;
    read_percent = 0;
    run_cycles(4);
    accepted_before = writes_accepted;
    dropped_before  = writes_dropped;
    write_percent   = 100;
    run_cycles(4 * DEPTH);
    write_percent   = 0;
    run_cycles(4);
    if (writes_accepted - accepted_before != DEPTH) begin
      $error("%0d writes taken into a full FIFO of %0d", writes_accepted - accepted_before, DEPTH);
    end
    if (!TRANSMIT && writes_dropped - dropped_before < DEPTH) begin
      $error("only %0d writes dropped at a full FIFO", writes_dropped - dropped_before);
    end
    drain();
  endtask

  // Writer reset with both pointers half way round the range
  // The read pointer from before the reset must not shorten the next fill.
  task automatic half_way_reset(input int extra);
    int unsigned accepted_before;
    write_percent = 0;
    read_percent  = 100;
    resets_asserted++;
    write_arst_n = 1'b0;
    run_cycles(12);
    write_arst_n = 1'b1;
    resets_released++;
    run_cycles(12);

    write_budget  = DEPTH + extra;
    write_percent = 100;
    run_cycles(4 * DEPTH);
    write_budget  = -1;
    drain();

    read_percent = 0;
    run_cycles(2);
    resets_asserted++;
    write_arst_n = 1'b0;
    run_cycles(12);
    accepted_before = writes_accepted;
    order_check     = 1'b1;
    order_dropped   = 1'b0;
    order_taken     = 1'b0;
    write_percent   = 100;
    write_arst_n    = 1'b1;
    resets_released++;
    run_cycles(4 * DEPTH);
    write_percent = 0;
    run_cycles(4);
    order_check = 1'b0;
    if (writes_accepted - accepted_before != DEPTH) begin
      $error("%0d writes taken after a writer reset half way round, expected %0d", writes_accepted - accepted_before, DEPTH);
    end
    drain();
  endtask

  // Clock pairs: writer faster, reader faster, nearly equal, far apart
  int write_halves [5] = '{470, 640, 640, 300, 900};
  int read_halves  [5] = '{640, 470, 643, 900, 300};

  initial begin
    int unsigned reads_before;

    #(10);
    write_arst_n = 1'b0;
    read_arst_n  = 1'b0;
    #(3000);
    write_arst_n = 1'b1;
    read_arst_n  = 1'b1;

    for (int pair = 0; pair < 5; pair++) begin
      write_half = write_halves[pair] + $urandom_range(7);
      read_half  = read_halves[pair] + $urandom_range(7);

      // Steady traffic through many wraps
      reads_before  = reads_done;
      write_percent = 100;
      read_percent  = 100;
      run_cycles(20 * DEPTH);
      write_percent = 70;
      read_percent  = 60;
      run_cycles(20 * DEPTH);
      drain();
      if (reads_done - reads_before < 8 * DEPTH) begin
        $error("only %0d reads in steady traffic", reads_done - reads_before);
      end
      fill();
      if (!TRANSMIT) begin
        for (int extra = 0; extra < 4; extra++) begin
          half_way_reset(extra);
        end
      end

      // Resets of one side alone, nearly full
      write_percent = 100;
      read_percent  = 30;
      for (int round = 0; round < 4; round++) begin
        reset_writer(1'b0, 1'b0);
        run_cycles(4 * DEPTH);
        reset_reader(1'b0, 1'b0);
        run_cycles(4 * DEPTH);
      end
      drain();

      // Resets of one side alone, nearly empty
      write_percent = 40;
      read_percent  = 100;
      for (int round = 0; round < 48; round++) begin
        reset_writer(1'b0, 1'b0);
        run_cycles(4 * DEPTH);
        reset_reader(1'b0, 1'b0);
        run_cycles(4 * DEPTH);
      end
      drain();

      // Clocks stopped during reset, released before and after the restart
      write_percent = 40;
      read_percent  = 80;
      for (int round = 0; round < 8; round++) begin
        reset_writer(1'b1, round[0]);
        run_cycles(4 * DEPTH);
        reset_reader(1'b1, round[1]);
        run_cycles(4 * DEPTH);
      end
      drain();

      // Traffic must flow again after the resets
      reads_before  = reads_done;
      write_percent = 100;
      read_percent  = 100;
      run_cycles(8 * DEPTH);
      drain();
      if (reads_done - reads_before < 4 * DEPTH) begin
        $error("only %0d reads after the resets", reads_done - reads_before);
      end
    end

    if (write_wraps < 40) begin
      $error("only %0d pointer wraps", write_wraps);
    end
    $display("tb_elastic_fifo finished, depth %0d %s: %0d reads, %0d accepted, %0d dropped, %0d wraps, %0d resets, %0d credits",
             DEPTH, TRANSMIT ? "tx" : "rx", reads_done, writes_accepted, writes_dropped, write_wraps, resets_released, credits_back);
    $finish;
  end

endmodule
