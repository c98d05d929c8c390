// ----------------------------------------------------------------------------
// tb_tx_fifo_restart.sv: tx FIFO writer restart from a stopped core_clk
// ----------------------------------------------------------------------------
module tb_tx_fifo_restart;

  localparam int DEPTH  = nr_pkg::FIFO_DEPTH;
  localparam int ROUNDS = 40;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic write_clk = 1'b0;
  logic read_clk  = 1'b0;
  int   write_half = 470;
  int   read_half  = 640;
  bit   write_clock_run = 1'b1;

  // core_clk stops low after a whole period and restarts with a rising edge
  // one half period after write_clock_run is set.
  initial begin
    forever begin
      wait (write_clock_run);
      #(write_half);
      write_clk = 1'b1;
      #(write_half);
      write_clk = 1'b0;
    end
  end

  initial begin
    #(173);
    forever begin
      #(read_half);
      read_clk = ~read_clk;
    end
  end

  logic write_arst_n = 1'b0;
  logic read_arst_n  = 1'b0;
  logic write_rst_n;
  logic read_rst_n;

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
  logic        read_pop = 1'b1;
  logic        read_empty;
  logic [67:0] read_data;
  logic        writer_alive;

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
    .scan_en       (1'b0)
  );

  // ==========================================================================
  // Stale pointer position
  // ==========================================================================

  // The old write pointer that matters differs from the rewound one in bit 4
  // of its code alone, so a reader that sees it beside the alive level can
  // only tell the two apart by that bit. At depth 24 it is position 23, 15
  // slots past the first.
  localparam logic [5:0] FIRST      = 6'(32 - DEPTH);
  localparam logic [5:0] FIRST_CODE = FIRST ^ (FIRST >> 1);
  localparam logic [5:0] STALE_CODE = FIRST_CODE ^ 6'b010000;

  function automatic logic [5:0] gray_decode(input logic [5:0] code);
    logic [5:0] position;
    position = code;
    for (int shift = 1; shift < 6; shift++) begin
      position = position ^ (code >> shift);
    end
    return position;
  endfunction

  localparam logic [5:0] STALE_POSITION = gray_decode(STALE_CODE);
  localparam int         STALE_SLOTS    = int'(STALE_POSITION) - int'(FIRST);

  // ==========================================================================
  // Stale pointer beside the alive level
  // ==========================================================================

  // After the writer has been seen in reset, the reader is exposed when, at
  // two read edges in a row, it sees the writer alive again and the write
  // pointer still at the stale code. The guard on the ready register must
  // then keep the FIFO empty until the rewound pointer arrives.
  logic [5:0] write_code_seen;
  bit         writer_returning = 1'b0;
  int         stale_edges      = 0;
  int         exposures        = 0;

  assign write_code_seen = u_dut.u_fifo.write_code_sync;

  always @(posedge read_clk) begin
    if (!writer_alive) begin
      writer_returning = 1'b1;
    end else if (write_code_seen == FIRST_CODE) begin
      writer_returning = 1'b0;
    end
    if (writer_returning && writer_alive && write_code_seen == STALE_CODE) begin
      stale_edges++;
      if (stale_edges == 2) begin
        exposures++;
      end
    end else begin
      stale_edges = 0;
    end
  end

  // ==========================================================================
  // Writer and the top's credit counter
  // ==========================================================================

  logic [67:0] model_q [$];
  int unsigned sequence_number = 0;
  int unsigned write_budget    = 0;
  int unsigned credits_free    = DEPTH;
  int unsigned reads_done      = 0;
  int unsigned stale_reads     = 0;

  always @(posedge write_clk) begin
    if (write_valid) begin
      if (write_dropped) begin
        $error("slot %0d dropped while the reader is alive", write_data[31:0]);
      end else begin
        model_q.push_back(write_data);
      end
    end
    if (credit) begin
      credits_free++;
      if (credits_free > DEPTH) begin
        $error("credit count above %0d", DEPTH);
      end
    end
    if (!write_rst_n) begin
      credits_free = DEPTH;
    end
    if (write_rst_n && reader_alive && credits_free > 0 && write_budget > 0) begin
      write_valid       <= 1'b1;
      write_data[31:0]  <= sequence_number;
      write_data[67:32] <= {1'b1, 35'($urandom)};
      sequence_number++;
      write_budget--;
      credits_free--;
    end else begin
      write_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Reader
  // ==========================================================================

  // Every slot popped must be the oldest one written since the last reset.
  always @(posedge read_clk) begin
    if (read_pop && !read_empty) begin
      reads_done++;
      if (model_q.size() == 0) begin
        stale_reads++;
        $error("read %0d with no slot outstanding, a stale entry", read_data[31:0]);
      end else if (read_data != model_q[0]) begin
        $error("read %0d, expected %0d", read_data[31:0], model_q[0][31:0]);
        void'(model_q.pop_front());
      end else begin
        void'(model_q.pop_front());
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic read_cycles(input int cycles);
    repeat (cycles) @(posedge read_clk);
  endtask

  // Send a number of slots and wait until all are read and credited
  task automatic send(input int unsigned slots);
    write_budget = slots;
    read_cycles(slots + 32);
    if (write_budget != 0 || model_q.size() != 0) begin
      $error("%0d slots not sent and %0d not read", write_budget, model_q.size());
    end
    if (credits_free != DEPTH) begin
      $error("credits free %0d after draining, expected %0d", credits_free, DEPTH);
    end
  endtask

  // Writer reset with core_clk stopped, released while stopped. The clock
  // restarts with a short period so that the pointer change (first edge)
  // and the alive level (second edge) both fall inside the synchronizer
  // model's window before one read edge, as a pointer path close to the
  // crossing bound and a short alive path give.
  task automatic restart_writer();
    int lead;

    write_clock_run = 1'b0;
    read_cycles(2);
    write_arst_n = 1'b0;
    read_cycles(6);
    if (writer_alive || !read_empty) begin
      $error("reader still sees a stopped writer in reset");
    end
    write_arst_n = 1'b1;
    read_cycles(2);

    write_half = 100;
    lead = $urandom_range(2 * write_half + 10, 290);
    @(posedge read_clk);
    #(2 * read_half - lead - write_half);
    write_clock_run = 1'b1;
    #(3 * write_half + write_half / 2);
    write_half = 470;

    read_cycles(12);
    if (!writer_alive || !read_empty || model_q.size() != 0) begin
      $error("after the restart: writer alive %b, empty %b, %0d slots outstanding", writer_alive, read_empty, model_q.size());
    end
  endtask

  initial begin
    if (STALE_POSITION < FIRST || STALE_SLOTS >= DEPTH) begin
      $error("no write position has the stale code %b at depth %0d", STALE_CODE, DEPTH);
    end

    #(3000);
    write_arst_n = 1'b1;
    read_arst_n  = 1'b1;
    read_cycles(16);

    // Each round leaves the write pointer at the stale position, empty
    for (int round = 0; round < ROUNDS; round++) begin
      send(STALE_SLOTS);
      if (u_dut.u_fifo.write_position != STALE_POSITION) begin
        $error("write pointer at %0d before the restart, expected %0d", u_dut.u_fifo.write_position, STALE_POSITION);
      end
      restart_writer();
    end

    // Traffic through several wraps after the restarts
    send(4 * DEPTH);

    if (exposures == 0) begin
      $error("the stale write pointer was never seen beside the alive level");
    end
    $display("tb_tx_fifo_restart finished, depth %0d: %0d rounds, %0d exposed, %0d reads, %0d stale",
             DEPTH, ROUNDS, exposures, reads_done, stale_reads);
    $finish;
  end

endmodule
