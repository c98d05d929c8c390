// ----------------------------------------------------------------------------
// tb_nr_ingress.sv: ingress testbench against a cycle queue model
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_nr_ingress;
  import nr_pkg::*;

  localparam int MAX_WORDS = 256;
  localparam int MAX_LOG   = 2048;

  // ---------------------------------------------------------------------------
  // Clock, reset and device under test
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n;

  always #0.5 clk = ~clk;

  logic [7:0]           ig_valid;
  logic [7:0][69:0]     ig_slot;
  logic [7:0]           ig_credit;
  logic [7:0][7:0]      admit;
  logic [7:0][6:0]      next_free;
  logic [7:0][7:0][6:0] queue_tail;
  logic [7:0]           write_request;
  logic [7:0][7:0]      write_queue;
  logic [7:0][6:0]      write_tail;
  logic [7:0]           buffer_write;
  logic [7:0][6:0]      buffer_address;
  logic [7:0][63:0]     buffer_data;
  logic [7:0][15:0]     drop_count;

  nr_ingress u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ig_valid       (ig_valid),
    .ig_slot        (ig_slot),
    .ig_credit      (ig_credit),
    .admit          (admit),
    .next_free      (next_free),
    .queue_tail     (queue_tail),
    .write_request  (write_request),
    .write_queue    (write_queue),
    .write_tail     (write_tail),
    .buffer_write   (buffer_write),
    .buffer_address (buffer_address),
    .buffer_data    (buffer_data),
    .drop_count     (drop_count)
  );

  int cycle;
  int errors;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Word format used by the tests
  // ---------------------------------------------------------------------------

  // Net bits carry the input port and a sequence number for the scoreboard.
  function automatic logic [69:0] make_slot(int out_port, int domain, int stamp, int in_port, int serial);
    logic [63:0] word;
    word = '0;
    word[63:48] = 16'(stamp);
    word[47:40] = 8'(in_port);
    word[39:24] = 16'(serial);
    word[23:0]  = 24'($urandom);
    return {3'(out_port), 3'(domain), word};
  endfunction

  function automatic int word_port(logic [63:0] word);
    return int'(word[47:40]);
  endfunction

  function automatic int word_sequence(logic [63:0] word);
    return int'(word[39:24]);
  endfunction

  function automatic int word_stamp(logic [63:0] word);
    return int'(word[63:48]);
  endfunction

  // ---------------------------------------------------------------------------
  // Sources with the partition credit rule
  // ---------------------------------------------------------------------------

  logic [69:0] source_slot [PORTS][MAX_WORDS];
  int          source_launch [PORTS][MAX_WORDS];
  int          source_count [PORTS];
  int          source_index [PORTS];
  int          source_credit [PORTS];
  logic [7:0]  credit_seen;
  bit          source_enable [PORTS];
  int          send_percent;

  always @(posedge clk) begin
    if (!rst_n) begin
      ig_valid    <= '0;
      credit_seen <= '0;
      for (int p = 0; p < PORTS; p++) begin
        source_index[p]  = 0;
        source_credit[p] = IG_DEPTH;
      end
    end else begin
      credit_seen <= ig_credit;
      for (int p = 0; p < PORTS; p++) begin
        source_credit[p] = source_credit[p] + int'(credit_seen[p]);
        if (source_enable[p] && source_credit[p] > 0 && source_index[p] < source_count[p] && ($urandom_range(99) < send_percent)) begin
          ig_valid[p]      <= 1'b1;
          ig_slot[p]       <= source_slot[p][source_index[p]];
          source_launch[p][source_index[p]] = cycle;
          source_index[p]  = source_index[p] + 1;
          source_credit[p] = source_credit[p] - 1;
        end else begin
          ig_valid[p] <= 1'b0;
          ig_slot[p]  <= {70{1'bx}};
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Queue side: lengths, admit flags, next free entries and tails
  // ---------------------------------------------------------------------------

  // The testbench stands in for the domain queues with a limit of its own.
  // Admit flags follow the start-of-cycle lengths with one entry of slack.
  localparam int QUEUE_LIMIT = 16;

  bit hold_queue [DOMAINS][PORTS];
  // A refused queue is never admitted, whatever its length.
  bit refuse_queue [DOMAINS][PORTS];
  int drain_percent;
  int queue_length [DOMAINS][PORTS];
  int queue_taken [DOMAINS][PORTS];

  always @(posedge clk) begin
    if (!rst_n) begin
      admit <= '0;
      for (int d = 0; d < DOMAINS; d++) begin
        for (int o = 0; o < PORTS; o++) begin
          queue_length[d][o] = 0;
          queue_taken[d][o]  = 0;
        end
      end
    end else begin
      for (int d = 0; d < DOMAINS; d++) begin
        for (int o = 0; o < PORTS; o++) begin
          admit[d][o] <= (queue_length[d][o] <= QUEUE_LIMIT - 2) && !refuse_queue[d][o];
          if (!hold_queue[d][o] && queue_length[d][o] > 0 && $urandom_range(99) < drain_percent) begin
            queue_length[d][o] = queue_length[d][o] - 1;
          end
          if (write_queue[d][o] === 1'b1) begin
            queue_length[d][o] = queue_length[d][o] + 1;
            queue_taken[d][o]  = queue_taken[d][o] + 1;
          end
        end
      end
    end
    for (int d = 0; d < DOMAINS; d++) begin
      next_free[d] <= 7'($urandom);
      for (int o = 0; o < PORTS; o++) begin
        queue_tail[d][o] <= 7'($urandom);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Queue model
  // ---------------------------------------------------------------------------

  // Words in each port buffer, oldest first, and the input register in front.
  // Places 0 and 1 are the window (head and next word). Each word in the
  // window carries the place in which it was compared in the cycle before
  // (the specification, section 6.3), its role: 0 not compared (it came up from behind the
  // window, or from the input register while both places were taken), 1 the
  // head row, 2 the next row. The input register stands in for an empty head
  // or next place and its word is compared there. A word offers only with a
  // role (the specification, section 6.2).
  localparam int ROLE_NONE = 0;
  localparam int ROLE_HEAD = 1;
  localparam int ROLE_NEXT = 2;

  logic [IG_SLOT_W-1:0] model_buffer [PORTS][IG_DEPTH];
  int          model_role [PORTS][IG_DEPTH];
  int          model_count [PORTS];
  bit          model_input_valid [PORTS];
  logic [IG_SLOT_W-1:0] model_input_slot [PORTS];
  int          model_owed [PORTS];
  logic [15:0] model_reference [DOMAINS];
  // The rows behind a grant were made a cycle ahead, with the reference of
  // that cycle.
  logic [15:0] model_reference_used [DOMAINS];
  int          model_pointer [DOMAINS];
  // Arrival counter, and its value in the cycle that made the rows
  logic [ARRIVAL_W-1:0] model_arrival;
  logic [ARRIVAL_W-1:0] model_arrival_used;
  logic [15:0] model_drops [PORTS];

  // Outputs expected after the edge
  logic [7:0]       expect_write;
  logic [7:0][6:0]  expect_address;
  logic [7:0][63:0] expect_data;
  logic [7:0]       expect_credit;
  bit               model_valid;

  // Events seen by the model, over the whole run, and the cycle of the last
  // one of each kind per port (model cycle, that is the cycle before the edge)
  int cover_both_pops;       // head and next left in one cycle
  int cover_next_only;       // next word written while the head stayed
  int cover_next_waits;      // next word offered to a queue not admitted
  int cover_drop_and_next;   // head dropped and next written in one cycle
  int cover_head_from_next;  // head written with the comparison of the next row
  int cover_not_ready;       // a window word that could not offer yet
  int cover_owed;            // a credit carried into a later cycle
  int last_both_pops [PORTS];

  always @(posedge clk) begin
    int          winner [DOMAINS];
    int          winner_place [DOMAINS];
    logic [15:0] winner_distance [DOMAINS];
    logic [ARRIVAL_W-1:0] winner_wait [DOMAINS];
    int          winner_rank [DOMAINS];
    bit          popped [PORTS][2];
    bit          dropped [PORTS];
    int          offer_place [2];
    logic [IG_SLOT_W-1:0] slot;
    logic [IG_SLOT_W-1:0] kept [IG_DEPTH + 1];
    int          kept_role [IG_DEPTH + 1];
    int          kept_count;
    int          pops;
    int          total;
    int          d;
    int          o;
    int          place;
    int          rank;
    logic [15:0] distance;
    logic [ARRIVAL_W-1:0] wait_cycles;

    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        model_count[p]       = 0;
        model_input_valid[p] = 0;
        model_owed[p]        = 0;
        model_drops[p]       = '0;
      end
      for (int i = 0; i < DOMAINS; i++) begin
        model_reference[i]      = 16'h8000;
        model_reference_used[i] = 16'h8000;
        model_pointer[i]        = 0;
      end
      model_arrival      = '0;
      model_arrival_used = '0;
      expect_write  = '0;
      expect_credit = '0;
      model_valid   = 1'b1;
    end else begin
      // Offers, drops and requests of the ending cycle
      for (int i = 0; i < DOMAINS; i++) begin
        winner[i] = -1;
      end
      for (int p = 0; p < PORTS; p++) begin
        popped[p][0] = 0;
        popped[p][1] = 0;
        dropped[p]   = 0;
        // The head offers its domain. The next word offers its own when the
        // head is of another domain, so a domain takes a port's words in order.
        offer_place[0] = -1;
        offer_place[1] = -1;
        if (model_count[p] > 0 && model_role[p][0] != ROLE_NONE) begin
          offer_place[0] = 0;
        end
        if (model_count[p] > 1 && model_role[p][1] != ROLE_NONE && model_buffer[p][1][66:64] != model_buffer[p][0][66:64]) begin
          offer_place[1] = 1;
        end
        for (int w = 0; w < 2 && w < model_count[p]; w++) begin
          if (model_role[p][w] == ROLE_NONE) begin
            cover_not_ready = cover_not_ready + 1;
          end
        end
        if (model_count[p] > 1 && model_role[p][1] == ROLE_HEAD) begin
          fail($sformatf("model: next word of port %0d compared in the head row", p));
        end
        for (int w = 0; w < 2; w++) begin
          if (offer_place[w] >= 0) begin
            place = offer_place[w];
            slot  = model_buffer[p][place];
            d     = int'(slot[66:64]);
            o     = int'(slot[69:67]);
            if (!admit[d][o]) begin
              // Heads of queues not admitted drop, next words wait.
              if (place == 0) begin
                dropped[p]   = 1;
                popped[p][0] = 1;
              end else begin
                cover_next_waits = cover_next_waits + 1;
              end
            end else begin
              // Oldest stamp, then the longest wait, then round robin
              distance    = slot[63:48] - model_reference_used[d];
              wait_cycles = model_arrival_used - slot[IG_SLOT_W-1:70];
              rank        = (p - model_pointer[d]) & 7;
              if (winner[d] < 0 || distance < winner_distance[d]
                  || (distance == winner_distance[d] && wait_cycles > winner_wait[d])
                  || (distance == winner_distance[d] && wait_cycles == winner_wait[d] && rank < winner_rank[d])) begin
                winner[d]          = p;
                winner_place[d]    = place;
                winner_distance[d] = distance;
                winner_wait[d]     = wait_cycles;
                winner_rank[d]     = rank;
              end
            end
          end
        end
      end

      // Writes and queue updates, the latter checked before the edge
      for (int i = 0; i < DOMAINS; i++) begin
        model_reference_used[i] = model_reference[i];
        expect_write[i]         = (winner[i] >= 0);
        if (write_request[i] !== expect_write[i]) begin
          fail($sformatf("domain %0d write request %b, model %b", i, write_request[i], expect_write[i]));
        end
        if (winner[i] < 0 && write_queue[i] !== '0) begin
          fail($sformatf("domain %0d updates queues %b with no grant", i, write_queue[i]));
        end
        if (winner[i] >= 0) begin
          slot              = model_buffer[winner[i]][winner_place[i]];
          o                 = int'(slot[69:67]);
          expect_address[i] = next_free[i];
          expect_data[i]    = slot[63:0];
          if (write_queue[i] !== 8'(1 << o) || write_tail[i] !== queue_tail[i][o]) begin
            fail($sformatf("domain %0d updates queues %b with tail %h, model queue %0d with tail %h",
                           i, write_queue[i], write_tail[i], o, queue_tail[i][o]));
          end
          if (winner_place[i] == 0 && model_role[winner[i]][0] == ROLE_NEXT) begin
            cover_head_from_next = cover_head_from_next + 1;
          end
          model_reference[i]               = slot[63:48] ^ 16'h8000;
          model_pointer[i]                 = (winner[i] + 1) & 7;
          popped[winner[i]][winner_place[i]] = 1;
        end
      end

      // Port buffers, credits and input registers
      for (int p = 0; p < PORTS; p++) begin
        if (u_dut.pop_head[p] !== popped[p][0] || u_dut.pop_next[p] !== popped[p][1]) begin
          fail($sformatf("port %0d pops head %b next %b, model %b %b", p, u_dut.pop_head[p], u_dut.pop_next[p],
                         popped[p][0], popped[p][1]));
        end
        if (dropped[p]) begin
          model_drops[p] = model_drops[p] + 1'b1;
        end
        pops = int'(popped[p][0]) + int'(popped[p][1]);
        if (pops == 2) begin
          cover_both_pops   = cover_both_pops + 1;
          last_both_pops[p] = cycle;
        end
        if (popped[p][1] && !popped[p][0]) begin
          cover_next_only = cover_next_only + 1;
        end
        if (popped[p][1] && dropped[p]) begin
          cover_drop_and_next = cover_drop_and_next + 1;
        end
        // One credit per cycle, the others owed
        total            = model_owed[p] + pops;
        expect_credit[p] = (total != 0);
        model_owed[p]    = (total != 0) ? total - 1 : 0;
        if (model_owed[p] != 0) begin
          cover_owed = cover_owed + 1;
        end
        // The words that stay keep their order, the input register's word
        // joins behind them. Each takes as its role the place in which it was
        // compared in this cycle.
        kept_count = 0;
        for (int i = 0; i < model_count[p]; i++) begin
          if (!(i < 2 && popped[p][i])) begin
            kept[kept_count]      = model_buffer[p][i];
            kept_role[kept_count] = (i == 0) ? ROLE_HEAD : (i == 1) ? ROLE_NEXT : ROLE_NONE;
            kept_count            = kept_count + 1;
          end
        end
        if (model_input_valid[p]) begin
          kept[kept_count]      = model_input_slot[p];
          kept_role[kept_count] = (model_count[p] == 0) ? ROLE_HEAD : (model_count[p] == 1) ? ROLE_NEXT : ROLE_NONE;
          kept_count            = kept_count + 1;
        end
        if (kept_count > IG_DEPTH) begin
          fail($sformatf("port %0d buffer overflow in the model", p));
          kept_count = IG_DEPTH;
        end
        for (int i = 0; i < kept_count; i++) begin
          model_buffer[p][i] = kept[i];
          model_role[p][i]   = (i < 2) ? kept_role[i] : ROLE_NONE;
        end
        model_count[p]       = kept_count;
        model_input_valid[p] = ig_valid[p];
        model_input_slot[p]  = {model_arrival, ig_slot[p]};
      end
      model_arrival_used = model_arrival;
      model_arrival      = model_arrival + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Comparison with the model and write log
  // ---------------------------------------------------------------------------

  logic [63:0] log_word [DOMAINS][MAX_LOG];
  int          log_cycle [DOMAINS][MAX_LOG];
  int          log_count [DOMAINS];
  int          write_gaps [DOMAINS];
  int          credit_pairs [PORTS];
  logic [7:0]  credit_before;
  int          credit_cycle [PORTS][MAX_LOG];
  int          credit_count [PORTS];
  int          first_drop_cycle [PORTS];

  // Only the first mismatches are printed, the final line gives the count.
  task automatic fail(string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  int model_checks;

  always @(negedge clk) begin
    if (rst_n && model_valid) begin
      model_checks = model_checks + 1;
      if (buffer_write !== expect_write) begin
        fail($sformatf("buffer_write %b, model %b", buffer_write, expect_write));
      end
      for (int d = 0; d < DOMAINS; d++) begin
        if (expect_write[d] && buffer_write[d]) begin
          if (buffer_address[d] !== expect_address[d] || buffer_data[d] !== expect_data[d]) begin
            fail($sformatf("domain %0d write %h at %h, model %h at %h", d, buffer_data[d], buffer_address[d], expect_data[d], expect_address[d]));
          end
        end
      end
      if (ig_credit !== expect_credit) begin
        fail($sformatf("ig_credit %b, model %b", ig_credit, expect_credit));
      end
      for (int p = 0; p < PORTS; p++) begin
        if (drop_count[p] !== model_drops[p]) begin
          fail($sformatf("drop count of port %0d is %0d, model %0d", p, drop_count[p], model_drops[p]));
        end
      end
    end
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      credit_before = '0;
      for (int d = 0; d < DOMAINS; d++) begin
        log_count[d]  = 0;
        write_gaps[d] = 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        credit_pairs[p]     = 0;
        credit_count[p]     = 0;
        first_drop_cycle[p] = -1;
      end
    end else begin
      for (int d = 0; d < DOMAINS; d++) begin
        if (buffer_write[d] === 1'b1) begin
          if (log_count[d] > 0 && log_cycle[d][log_count[d]-1] != cycle - 1) begin
            write_gaps[d] = write_gaps[d] + 1;
          end
          if (log_count[d] < MAX_LOG) begin
            log_word[d][log_count[d]]    = buffer_data[d];
            log_cycle[d][log_count[d]]   = cycle;
            log_count[d]                 = log_count[d] + 1;
          end
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        if (ig_credit[p] === 1'b1 && credit_before[p] === 1'b1) begin
          credit_pairs[p] = credit_pairs[p] + 1;
        end
        if (ig_credit[p] === 1'b1 && credit_count[p] < MAX_LOG) begin
          credit_cycle[p][credit_count[p]] = cycle;
          credit_count[p]                  = credit_count[p] + 1;
        end
        if (first_drop_cycle[p] < 0 && drop_count[p] != '0) begin
          first_drop_cycle[p] = cycle;
        end
      end
      credit_before = ig_credit;
    end
  end

  // ---------------------------------------------------------------------------
  // Test steps
  // ---------------------------------------------------------------------------

  int sent_to [DOMAINS][PORTS];

  // Reset changes at the falling edge, away from the sampling edge.
  task automatic start_test(string name);
    $display("test %s", name);
    @(negedge clk);
    rst_n = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      source_count[p]  = 0;
      source_enable[p] = 0;
    end
    for (int d = 0; d < DOMAINS; d++) begin
      for (int o = 0; o < PORTS; o++) begin
        hold_queue[d][o]   = 0;
        refuse_queue[d][o] = 0;
        sent_to[d][o]      = 0;
      end
    end
    send_percent  = 100;
    drain_percent = 100;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic add_word(int in_port, int out_port, int domain, int stamp);
    source_slot[in_port][source_count[in_port]] = make_slot(out_port, domain, stamp, in_port, source_count[in_port]);
    source_count[in_port]                        = source_count[in_port] + 1;
    sent_to[domain][out_port]                    = sent_to[domain][out_port] + 1;
  endtask

  task automatic enable_ports(logic [7:0] ports);
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p]) begin
        source_enable[p] = 1;
      end
    end
  endtask

  // Waits until every source is empty and the model holds no word.
  task automatic wait_idle(int limit);
    int  quiet;
    bit  busy;
    quiet = 0;
    for (int i = 0; i < limit && quiet < 8; i++) begin
      @(posedge clk);
      busy = 0;
      for (int p = 0; p < PORTS; p++) begin
        if ((source_enable[p] && source_index[p] < source_count[p]) || model_count[p] != 0 || model_input_valid[p] || ig_valid[p]) begin
          busy = 1;
        end
      end
      quiet = busy ? 0 : quiet + 1;
    end
    if (quiet < 8) begin
      fail("traffic did not drain");
    end
    @(negedge clk);
  endtask

  // Every word sent was written or dropped, in order per input port and queue.
  task automatic check_accounting();
    int written;
    int dropped;
    int sent;
    int last_sequence [PORTS][DOMAINS];
    int in_port;
    int out_port;
    written = 0;
    dropped = 0;
    sent    = 0;
    for (int p = 0; p < PORTS; p++) begin
      sent    = sent + source_count[p];
      dropped = dropped + int'(drop_count[p]);
      for (int d = 0; d < DOMAINS; d++) begin
        last_sequence[p][d] = -1;
      end
      // Every credit has come back once the traffic has drained.
      if (source_credit[p] != IG_DEPTH) begin
        fail($sformatf("port %0d source holds %0d credits after the traffic, not %0d", p, source_credit[p], IG_DEPTH));
      end
    end
    for (int d = 0; d < DOMAINS; d++) begin
      written = written + log_count[d];
      for (int i = 0; i < log_count[d]; i++) begin
        // The queue of each write is checked against the model at its grant.
        in_port  = word_port(log_word[d][i]);
        out_port = int'(source_slot[in_port][word_sequence(log_word[d][i])][69:67]);
        if (source_slot[in_port][word_sequence(log_word[d][i])][63:0] !== log_word[d][i]) begin
          fail($sformatf("domain %0d wrote a word that was never sent: %h", d, log_word[d][i]));
        end else if (source_slot[in_port][word_sequence(log_word[d][i])][66:64] !== 3'(d)) begin
          fail($sformatf("domain %0d wrote %h of another domain", d, log_word[d][i]));
        end
        // A domain takes the words of one port in their order (the specification, section 6.4),
        // so every queue of it does too.
        if (word_sequence(log_word[d][i]) <= last_sequence[in_port][d]) begin
          fail($sformatf("domain %0d (queue %0d) out of order for input port %0d", d, out_port, in_port));
        end
        last_sequence[in_port][d] = word_sequence(log_word[d][i]);
      end
    end
    $display("  %0d words sent, %0d written, %0d dropped, %0d model checks", sent, written, dropped, model_checks);
    if (written + dropped != sent) begin
      fail($sformatf("%0d words sent, %0d written, %0d dropped", sent, written, dropped));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // Back-to-back words on every port into one domain, two oldest per port in turn
  task automatic test_contended();
    start_test("contended");
    for (int k = 0; k < 32; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        add_word(p, (p + k) % PORTS, 3, 1000 + 16 * (k / 2) + 2 * p + (k % 2));
      end
    end
    enable_ports(8'hff);
    wait_idle(2000);
    check_accounting();
    if (log_count[3] != 256 || write_gaps[3] != 0) begin
      fail($sformatf("domain 3 wrote %0d words with %0d gaps", log_count[3], write_gaps[3]));
    end
    for (int i = 1; i < log_count[3]; i++) begin
      if (word_stamp(log_word[3][i]) <= word_stamp(log_word[3][i-1])) begin
        fail($sformatf("domain 3 write %0d has stamp %0d after %0d", i, word_stamp(log_word[3][i]), word_stamp(log_word[3][i-1])));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (credit_pairs[p] < 8) begin
        fail($sformatf("port %0d was granted in consecutive cycles only %0d times", p, credit_pairs[p]));
      end
    end
  endtask

  // Stamps 1000, 1010 and 33773 have no oldest under a plain modular compare.
  task automatic test_three_stamps();
    start_test("three_stamps");
    for (int k = 0; k < 4; k++) begin
      add_word(0, 0, 4, 1000 + k);
      add_word(1, 1, 4, 1010 + k);
      add_word(2, 2, 4, 33773 + k);
    end
    enable_ports(8'h07);
    wait_idle(500);
    check_accounting();
    if (log_count[4] != 12 || write_gaps[4] != 0) begin
      fail($sformatf("domain 4 wrote %0d words with %0d gaps", log_count[4], write_gaps[4]));
    end
    if (word_stamp(log_word[4][0]) != 33773) begin
      fail($sformatf("domain 4 wrote stamp %0d first", word_stamp(log_word[4][0])));
    end
  endtask

  // Two heads exactly 0x8000 apart
  task automatic test_half_range();
    start_test("half_range");
    add_word(0, 1, 6, 16'h0123);
    add_word(1, 2, 6, 16'h8123);
    add_word(2, 3, 7, 16'h4000);
    add_word(3, 4, 7, 16'hc000);
    enable_ports(8'h0f);
    wait_idle(500);
    check_accounting();
    if (log_count[6] != 2 || word_stamp(log_word[6][0]) != 16'h8123 || write_gaps[6] != 0) begin
      fail("domain 6 did not write 0x8123 then 0x0123");
    end
    if (log_count[7] != 2 || word_stamp(log_word[7][0]) != 16'hc000 || write_gaps[7] != 0) begin
      fail("domain 7 did not write 0xc000 then 0x4000");
    end
  endtask

  // A late word 99 after 100 was written beats 101.
  task automatic test_late_word();
    start_test("late_word");
    add_word(0, 0, 2, 100);
    enable_ports(8'h01);
    wait_idle(200);
    add_word(1, 1, 2, 101);
    add_word(2, 2, 2, 99);
    enable_ports(8'h06);
    wait_idle(200);
    check_accounting();
    if (log_count[2] != 3 || word_stamp(log_word[2][1]) != 99 || word_stamp(log_word[2][2]) != 101) begin
      fail("domain 2 did not write 100, 99, 101");
    end
  endtask

  // Equal stamps from every port are served round robin.
  task automatic test_equal_stamps();
    int seen;
    start_test("equal_stamps");
    for (int k = 0; k < 12; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        add_word(p, k % PORTS, 5, 500);
      end
    end
    enable_ports(8'hff);
    wait_idle(1000);
    check_accounting();
    if (log_count[5] != 96 || write_gaps[5] != 0) begin
      fail($sformatf("domain 5 wrote %0d words with %0d gaps", log_count[5], write_gaps[5]));
    end
    for (int i = 0; i + PORTS <= log_count[5]; i++) begin
      seen = 0;
      for (int j = i; j < i + PORTS; j++) begin
        seen = seen | (1 << word_port(log_word[5][j]));
      end
      if (seen != 8'hff) begin
        fail($sformatf("domain 5 writes %0d to %0d skip a port (%b)", i, i + PORTS - 1, 8'(seen)));
      end
    end
  endtask

  // Port 7 keeps domain 3 busy with older stamps while port 5's word and, two cycles
  // later, port 2's word of one stamp wait. The round-robin pointer then stands after
  // port 7 and would pick port 2, but port 5's word has waited longer.
  task automatic test_longer_wait();
    start_test("longer_wait");
    for (int k = 0; k < 6; k++) begin
      add_word(7, k, 3, 600 + k);
    end
    add_word(5, 5, 3, 700);
    add_word(2, 2, 3, 700);
    enable_ports(8'ha0);
    repeat (2) @(negedge clk);
    enable_ports(8'h04);
    wait_idle(300);
    check_accounting();
    if (log_count[3] != 8 || word_port(log_word[3][6]) != 5 || word_port(log_word[3][7]) != 2) begin
      fail($sformatf("domain 3 wrote %0d words, the tie to port %0d before port %0d", log_count[3],
                     word_port(log_word[3][6]), word_port(log_word[3][7])));
    end
  endtask

  // As above, with 130 older words from port 7 and port 2's word 100 cycles after port
  // 5's, so port 5's word has waited 128 cycles or more when the two tie, and the order
  // of the waits holds only on the whole 8-bit arrival counter.
  task automatic test_long_wait();
    start_test("long_wait");
    for (int k = 0; k < 130; k++) begin
      add_word(7, k % PORTS, 3, 100);
    end
    add_word(5, 5, 3, 200);
    add_word(2, 2, 3, 200);
    enable_ports(8'ha0);
    repeat (100) @(negedge clk);
    enable_ports(8'h04);
    wait_idle(1000);
    check_accounting();
    if (log_count[3] != 132 || word_port(log_word[3][130]) != 5 || word_port(log_word[3][131]) != 2) begin
      fail($sformatf("domain 3 wrote %0d words, the tie to port %0d before port %0d", log_count[3],
                     word_port(log_word[3][130]), word_port(log_word[3][131])));
    end
  endtask

  // A grant to port 5 moves domain 4's pointer to port 6. Words of one stamp from ports
  // 1 and 6 then enter in one cycle, and the pointer gives the tie to port 6.
  task automatic test_full_tie();
    start_test("full_tie");
    add_word(5, 0, 4, 300);
    enable_ports(8'h20);
    wait_idle(200);
    add_word(1, 1, 4, 400);
    add_word(6, 6, 4, 400);
    enable_ports(8'h42);
    wait_idle(200);
    check_accounting();
    if (log_count[4] != 3 || word_port(log_word[4][1]) != 6 || word_port(log_word[4][2]) != 1) begin
      fail($sformatf("domain 4 wrote %0d words, the tie to port %0d before port %0d", log_count[4],
                     word_port(log_word[4][1]), word_port(log_word[4][2])));
    end
  endtask

  // A queue that is not admitted drops only its own words and counts them
  // per input port. Whether the last of its slack is used depends on how the
  // writes fall, so it holds QUEUE_LIMIT - 1 or QUEUE_LIMIT words.
  task automatic test_full_queue();
    int expected;
    start_test("full_queue");
    hold_queue[1][4] = 1;
    for (int k = 0; k < 20; k++) begin
      add_word(0, 4, 1, 2000 + 4 * k);
      add_word(0, 3, 1, 2001 + 4 * k);
      add_word(1, 3, 1, 2002 + 4 * k);
      add_word(2, 4, 2, 2003 + 4 * k);
    end
    for (int k = 0; k < 6; k++) begin
      add_word(5, 4, 1, 2100 + k);
      add_word(5, 4, 0, 2100 + k);
    end
    enable_ports(8'h27);
    wait_idle(2000);
    check_accounting();
    expected = sent_to[1][4] - queue_taken[1][4];
    if (queue_taken[1][4] < QUEUE_LIMIT - 1 || queue_taken[1][4] > QUEUE_LIMIT) begin
      fail($sformatf("queue (1, 4) took %0d words", queue_taken[1][4]));
    end
    if (int'(drop_count[0]) + int'(drop_count[5]) != expected) begin
      fail($sformatf("queue (1, 4) dropped %0d + %0d words, expected %0d", drop_count[0], drop_count[5], expected));
    end
    if (drop_count[0] == 0 || drop_count[5] == 0) begin
      fail("drops not counted on both input ports");
    end
    for (int p = 0; p < PORTS; p++) begin
      if (p != 0 && p != 5 && drop_count[p] != 0) begin
        fail($sformatf("port %0d dropped words", p));
      end
    end
    for (int d = 0; d < DOMAINS; d++) begin
      for (int o = 0; o < PORTS; o++) begin
        if (!(d == 1 && o == 4) && queue_taken[d][o] != sent_to[d][o]) begin
          fail($sformatf("queue (%0d, %0d) took %0d of %0d words", d, o, queue_taken[d][o], sent_to[d][o]));
        end
      end
    end
  endtask

  // Stamps run through 0xffff into 0x0000.
  task automatic test_wrap();
    int step;
    start_test("wrap");
    for (int k = 0; k < 24; k++) begin
      for (int p = 0; p < 4; p++) begin
        add_word(p, p, 0, (16'hffe0 + 4 * k + p) & 16'hffff);
      end
    end
    enable_ports(8'h0f);
    wait_idle(1000);
    check_accounting();
    if (log_count[0] != 96) begin
      fail($sformatf("domain 0 wrote %0d words", log_count[0]));
    end
    for (int i = 1; i < log_count[0]; i++) begin
      step = (word_stamp(log_word[0][i]) - word_stamp(log_word[0][i-1])) & 16'hffff;
      if (step == 0 || step > 16) begin
        fail($sformatf("domain 0 write %0d steps by %0d", i, step));
      end
    end
  endtask

  // One port alone streams a word per cycle through the credit loop.
  task automatic test_stream();
    start_test("stream");
    for (int k = 0; k < 40; k++) begin
      add_word(6, k % PORTS, 2, 7000 + k);
    end
    enable_ports(8'h40);
    wait_idle(500);
    check_accounting();
    if (log_count[2] != 40 || write_gaps[2] != 0) begin
      fail($sformatf("domain 2 wrote %0d words with %0d gaps", log_count[2], write_gaps[2]));
    end
  endtask

  // One word without contention: write request registered 3 edges after launch
  task automatic test_latency();
    start_test("latency");
    add_word(3, 6, 1, 4321);
    enable_ports(8'h08);
    wait_idle(100);
    check_accounting();
    if (log_count[1] != 1 || log_cycle[1][0] - source_launch[3][0] != 4) begin
      fail($sformatf("write request %0d cycles after launch", log_cycle[1][0] - source_launch[3][0] - 1));
    end
  endtask

  // Random words, mostly of domain 0, with a few corrupted stamps
  task automatic add_random_words(int count);
    int base [PORTS];
    int stamp;
    int domain;
    for (int p = 0; p < PORTS; p++) begin
      base[p] = $urandom_range(65535);
    end
    for (int k = 0; k < count; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        base[p] = base[p] + $urandom_range(40);
        stamp   = ($urandom_range(99) < 3) ? $urandom_range(65535) : base[p];
        domain  = ($urandom_range(99) < 40) ? 0 : $urandom_range(7);
        add_word(p, $urandom_range(7), domain, stamp & 16'hffff);
      end
    end
  endtask

  task automatic test_random();
    start_test("random");
    send_percent     = 80;
    drain_percent    = 60;
    hold_queue[6][2] = 1;
    hold_queue[0][5] = 1;
    add_random_words(200);
    enable_ports(8'hff);
    wait_idle(20000);
    check_accounting();
  endtask

  // Reset in mid-traffic, then every source sends again from its first word
  // in the first cycle after the reset.
  task automatic test_reset();
    start_test("reset");
    drain_percent = 70;
    add_random_words(60);
    enable_ports(8'hff);
    repeat (40) @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (ig_valid !== 8'hff) begin
      fail("sources did not send in the first cycle after reset");
    end
    wait_idle(5000);
    check_accounting();
  endtask

  // ---------------------------------------------------------------------------
  // Window tests
  // ---------------------------------------------------------------------------

  // Cycle in which domain d wrote word serial of input port in_port, or -1
  function automatic int write_cycle(int d, int in_port, int serial);
    for (int i = 0; i < log_count[d]; i++) begin
      if (word_port(log_word[d][i]) == in_port && word_sequence(log_word[d][i]) == serial) begin
        return log_cycle[d][i];
      end
    end
    return -1;
  endfunction

  // Credits of port p seen in cycles first to last
  function automatic int credits_between(int p, int first, int last);
    int count;
    count = 0;
    for (int i = 0; i < credit_count[p]; i++) begin
      if (credit_cycle[p][i] >= first && credit_cycle[p][i] <= last) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  // Port 1 keeps domain 1 busy with three older words, so the head of port 0
  // (domain 1) waits. Its next word, of domain 2, is written meanwhile, in a
  // cycle in which the head stays.
  task automatic test_next_passes();
    int seen_before;
    int head_cycle;
    int next_cycle;
    start_test("next_passes");
    seen_before = cover_next_only;
    for (int k = 0; k < 3; k++) begin
      add_word(1, 1, 1, 100 + k);
    end
    add_word(0, 0, 1, 500);  // serial 0, head, blocked in domain 1
    add_word(0, 3, 2, 400);  // serial 1, next word of domain 2
    enable_ports(8'h03);
    wait_idle(200);
    check_accounting();
    head_cycle = write_cycle(1, 0, 0);
    next_cycle = write_cycle(2, 0, 1);
    if (head_cycle < 0 || next_cycle < 0 || next_cycle >= head_cycle) begin
      fail($sformatf("next word written in cycle %0d, head in cycle %0d", next_cycle, head_cycle));
    end
    if (write_cycle(1, 1, 2) != head_cycle - 1) begin
      fail("head of port 0 did not follow the last older word of port 1");
    end
    if (cover_next_only == seen_before) begin
      fail("no next word was written while its head stayed");
    end
  endtask

  // Head (domain 1) and next (domain 2) of port 0 both wait behind older
  // words and are written in one cycle. Their two credits come back in two
  // cycles. The words behind them come up from the tail into head and next
  // together and offer only from their second cycle in the window.
  task automatic test_both_pops();
    int pair_cycle;
    int seen_before;
    start_test("both_pops");
    seen_before = cover_both_pops;
    for (int k = 0; k < 3; k++) begin
      add_word(1, 1, 1, 100 + k);
      add_word(2, 2, 2, 100 + k);
    end
    add_word(0, 0, 1, 500);  // serial 0, head
    add_word(0, 0, 2, 500);  // serial 1, next
    add_word(0, 0, 3, 500);  // serial 2, tail
    add_word(0, 1, 3, 501);  // serial 3, tail
    enable_ports(8'h07);
    wait_idle(200);
    check_accounting();
    pair_cycle = write_cycle(1, 0, 0);
    if (pair_cycle < 0 || write_cycle(2, 0, 1) != pair_cycle) begin
      fail($sformatf("head written in cycle %0d, next in cycle %0d", pair_cycle, write_cycle(2, 0, 1)));
    end
    if (cover_both_pops == seen_before || last_both_pops[0] != pair_cycle - 1) begin
      fail("port 0 did not pop head and next in one cycle");
    end
    if (credits_between(0, pair_cycle, pair_cycle + 1) != 2) begin
      fail($sformatf("port 0 returned %0d credits for its two pops in the two cycles after them",
                     credits_between(0, pair_cycle, pair_cycle + 1)));
    end
    if (write_cycle(3, 0, 2) != pair_cycle + 2 || write_cycle(3, 0, 3) != pair_cycle + 3) begin
      fail($sformatf("words from the tail written %0d and %0d cycles after the pair",
                     write_cycle(3, 0, 2) - pair_cycle, write_cycle(3, 0, 3) - pair_cycle));
    end
  endtask

  // As both_pops, but the first word from the tail is for a refused queue.
  // Once the two come up and are compared, the head is dropped and the next
  // word (another domain) is written in the same cycle.
  task automatic test_drop_with_next();
    int pair_cycle;
    int seen_before;
    start_test("drop_with_next");
    seen_before        = cover_drop_and_next;
    refuse_queue[3][0] = 1;
    for (int k = 0; k < 3; k++) begin
      add_word(1, 1, 1, 100 + k);
      add_word(2, 2, 2, 100 + k);
    end
    add_word(0, 0, 1, 500);  // serial 0, head
    add_word(0, 0, 2, 500);  // serial 1, next
    add_word(0, 0, 3, 500);  // serial 2, tail, queue (3, 0) refused
    add_word(0, 1, 4, 501);  // serial 3, tail
    enable_ports(8'h07);
    wait_idle(200);
    check_accounting();
    pair_cycle = write_cycle(1, 0, 0);
    if (pair_cycle < 0 || write_cycle(2, 0, 1) != pair_cycle) begin
      fail($sformatf("head written in cycle %0d, next in cycle %0d", pair_cycle, write_cycle(2, 0, 1)));
    end
    if (first_drop_cycle[0] != pair_cycle + 2 || drop_count[0] != 1 || write_cycle(4, 0, 3) != pair_cycle + 2) begin
      fail($sformatf("drop in cycle %0d and next word written in cycle %0d, pair in cycle %0d",
                     first_drop_cycle[0], write_cycle(4, 0, 3), pair_cycle));
    end
    if (cover_drop_and_next == seen_before) begin
      fail("no head dropped with its next word written");
    end
    if (credits_between(0, pair_cycle, pair_cycle + 3) != 4) begin
      fail($sformatf("port 0 returned %0d credits for two double pops", credits_between(0, pair_cycle, pair_cycle + 3)));
    end
  endtask

  // The next word of port 0 is older than everything but of the head's
  // domain, so it does not jump the head.
  task automatic test_next_in_order();
    int head_cycle;
    start_test("next_in_order");
    for (int k = 0; k < 3; k++) begin
      add_word(1, 1, 1, 300 + k);
    end
    add_word(0, 0, 1, 500);  // serial 0, head
    add_word(0, 2, 1, 100);  // serial 1, older, same domain
    enable_ports(8'h03);
    wait_idle(200);
    check_accounting();
    head_cycle = write_cycle(1, 0, 0);
    if (head_cycle < 0 || write_cycle(1, 1, 2) >= head_cycle || write_cycle(1, 0, 1) != head_cycle + 1) begin
      fail($sformatf("domain 1 wrote the last word of port 1 in cycle %0d, then port 0 head %0d and next %0d",
                     write_cycle(1, 1, 2), head_cycle, write_cycle(1, 0, 1)));
    end
  endtask

  // The next word of port 0 is for a queue that is not admitted. It waits,
  // and is dropped only once it is the head. The word behind it moves up.
  task automatic test_next_waits();
    int head_cycle;
    int seen_before;
    start_test("next_waits");
    seen_before = cover_next_waits;
    refuse_queue[2][5] = 1;
    for (int k = 0; k < 3; k++) begin
      add_word(1, 1, 1, 100 + k);
    end
    add_word(0, 0, 1, 500);  // serial 0, head, blocked in domain 1
    add_word(0, 5, 2, 400);  // serial 1, next, queue (2, 5) refused
    add_word(0, 0, 4, 600);  // serial 2, behind
    enable_ports(8'h03);
    wait_idle(200);
    check_accounting();
    head_cycle = write_cycle(1, 0, 0);
    if (head_cycle < 0 || first_drop_cycle[0] != head_cycle + 1 || drop_count[0] != 1) begin
      fail($sformatf("port 0 head written in cycle %0d, first drop in cycle %0d, %0d drops",
                     head_cycle, first_drop_cycle[0], drop_count[0]));
    end
    if (cover_next_waits - seen_before < 2) begin
      fail($sformatf("next word waited %0d cycles on its queue", cover_next_waits - seen_before));
    end
    if (write_cycle(4, 0, 2) != head_cycle + 2) begin
      fail($sformatf("word behind the dropped one written %0d cycles after the head", write_cycle(4, 0, 2) - head_cycle));
    end
    if (write_cycle(2, 0, 1) >= 0) begin
      fail("word of the refused queue was written");
    end
  endtask

  // A word of domain 2 sits in the tail of port 0 behind two words of
  // domain 1. When the first leaves it becomes the next word, and it offers
  // only from its second cycle there, by when it is the head.
  task automatic test_from_tail();
    int head_cycle;
    start_test("from_tail");
    for (int k = 0; k < 3; k++) begin
      add_word(1, 1, 1, 100 + k);
    end
    add_word(0, 0, 1, 500);  // serial 0, head
    add_word(0, 1, 1, 501);  // serial 1, next
    add_word(0, 2, 2, 502);  // serial 2, tail
    enable_ports(8'h03);
    wait_idle(200);
    check_accounting();
    head_cycle = write_cycle(1, 0, 0);
    if (head_cycle < 0 || write_cycle(1, 0, 1) != head_cycle + 1 || write_cycle(2, 0, 2) != head_cycle + 2) begin
      fail($sformatf("port 0 words written in cycles %0d, %0d, %0d", head_cycle, write_cycle(1, 0, 1), write_cycle(2, 0, 2)));
    end
  endtask

  // Random words on few domains with refused queues, so heads drop while
  // next words are written and next words wait.
  task automatic test_random_window();
    int stamp [PORTS];
    start_test("random_window");
    send_percent       = 90;
    drain_percent      = 50;
    refuse_queue[1][3] = 1;
    refuse_queue[2][0] = 1;
    hold_queue[0][6]   = 1;
    for (int p = 0; p < PORTS; p++) begin
      stamp[p] = $urandom_range(65535);
    end
    for (int k = 0; k < 150; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        stamp[p] = stamp[p] + $urandom_range(6);
        add_word(p, $urandom_range(7), $urandom_range(2), stamp[p] & 16'hffff);
      end
    end
    enable_ports(8'hff);
    wait_idle(20000);
    check_accounting();
  endtask

  initial begin
    errors       = 0;
    cycle        = 0;
    model_checks = 0;
    model_valid  = 1'b0;
    cover_both_pops      = 0;
    cover_next_only      = 0;
    cover_next_waits     = 0;
    cover_drop_and_next  = 0;
    cover_head_from_next = 0;
    cover_not_ready      = 0;
    cover_owed           = 0;
    for (int p = 0; p < PORTS; p++) begin
      last_both_pops[p] = -1;
    end
    for (int d = 0; d < DOMAINS; d++) begin
      for (int o = 0; o < PORTS; o++) begin
        refuse_queue[d][o] = 0;
      end
    end
    rst_n        = 1'b0;
    ig_valid     = '0;
    for (int p = 0; p < PORTS; p++) begin
      source_count[p]  = 0;
      source_enable[p] = 0;
    end
    repeat (2) @(posedge clk);
    test_contended();
    test_three_stamps();
    test_half_range();
    test_late_word();
    test_equal_stamps();
    test_longer_wait();
    test_long_wait();
    test_full_tie();
    test_full_queue();
    test_wrap();
    test_latency();
    test_stream();
    test_random();
    test_reset();
    test_next_passes();
    test_both_pops();
    test_drop_with_next();
    test_next_in_order();
    test_next_waits();
    test_from_tail();
    test_random_window();
    $display("window events: %0d double pops, %0d next-only writes, %0d next waits, %0d drops with a next write,",
             cover_both_pops, cover_next_only, cover_next_waits, cover_drop_and_next);
    $display("               %0d heads written from the next row, %0d words not ready, %0d owed credits",
             cover_head_from_next, cover_not_ready, cover_owed);
    if (cover_both_pops == 0 || cover_next_only == 0 || cover_next_waits == 0 || cover_drop_and_next == 0 ||
        cover_head_from_next == 0 || cover_not_ready == 0 || cover_owed == 0) begin
      fail("a window event was never seen");
    end
    if (errors == 0) begin
      $display("PASS tb_nr_ingress");
    end else begin
      $error("FAIL tb_nr_ingress: %0d errors", errors);
    end
    $finish;
  end

endmodule
