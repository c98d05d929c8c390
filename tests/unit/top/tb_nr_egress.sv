// ----------------------------------------------------------------------------
// tb_nr_egress.sv: egress arbiter against a queue and schedule model
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module tb_nr_egress;
  import nr_pkg::*;

  // ---------------------------------------------------------------------------
  // Clock, reset and design
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always begin
    #470 clk = 1'b1;
    #471 clk = 1'b0;
  end

  logic                               egress_enable = 1'b0;
  logic [7:0]                         schedule_length = 8'd15;
  logic [DOMAINS-1:0][PORTS-1:0]      admit;
  logic [DOMAINS-1:0][6:0]            next_free;
  logic [DOMAINS-1:0][PORTS-1:0][6:0] queue_tail;
  logic [DOMAINS-1:0]                 write_request = '0;
  logic [DOMAINS-1:0][PORTS-1:0]      write_queue = '0;
  logic [DOMAINS-1:0][6:0]            write_tail = '0;
  logic [DOMAINS-1:0][PORTS-1:0]      queue_nonempty;
  logic [DOMAINS-1:0][PORTS-1:0]      queue_several;
  logic [DOMAINS-1:0][PORTS-1:0][6:0] queue_head;
  logic [DOMAINS-1:0][PORTS-1:0]      read_grant;
  logic [DOMAINS-1:0][PORTS-1:0][5:0] queue_length;
  logic [DOMAINS-1:0]                 buffer_read;
  logic [DOMAINS-1:0][6:0]            buffer_address;
  logic [DOMAINS-1:0][63:0]           buffer_data;
  logic [DOMAINS-1:0]                 buffer_write = '0;
  logic [DOMAINS-1:0][6:0]            buffer_write_address = '0;
  logic [DOMAINS-1:0][63:0]           buffer_write_data = '0;
  logic [PORTS-1:0]                   fetch_request;
  logic [PORTS-1:0][7:0]              fetch_address;
  logic [PORTS-1:0]                   fetch_granted;
  logic [PORTS-1:0]                   fetch_replaced;
  logic [PORTS-1:0][31:0]             route_data;
  logic [PORTS-1:0]                   register_enable = '0;
  logic [PORTS-1:0]                   register_write = '0;
  logic [PORTS-1:0][7:0]              register_address = '0;
  logic [PORTS-1:0][31:0]             register_data = '0;
  logic [PORTS-1:0]                   eg_valid;
  logic [PORTS-1:0]                   eg_data;
  logic [PORTS-1:0][2:0]              eg_domain;
  logic [PORTS-1:0][63:0]             eg_word;
  logic [PORTS-1:0]                   eg_credit = '0;
  logic [PORTS-1:0]                   eg_alive = '1;

  nr_egress dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .egress_enable   (egress_enable),
    .schedule_length (schedule_length),
    .queue_nonempty  (queue_nonempty),
    .queue_several   (queue_several),
    .queue_head      (queue_head),
    .read_grant      (read_grant),
    .buffer_read     (buffer_read),
    .buffer_address  (buffer_address),
    .buffer_data     (buffer_data),
    .route_request   (fetch_request),
    .route_address   (fetch_address),
    .route_granted   (fetch_granted),
    .route_replaced  (fetch_replaced),
    .route_data      (route_data),
    .eg_valid        (eg_valid),
    .eg_data         (eg_data),
    .eg_domain       (eg_domain),
    .eg_word         (eg_word),
    .eg_credit       (eg_credit),
    .eg_alive        (eg_alive)
  );

  for (genvar domain = 0; domain < DOMAINS; domain++) begin : gen_queues
    nr_domain_queues u_queues (
      .clk            (clk),
      .rst_n          (rst_n),
      .admit          (admit[domain]),
      .next_free      (next_free[domain]),
      .queue_tail     (queue_tail[domain]),
      .write_request  (write_request[domain]),
      .write_queue    (write_queue[domain]),
      .write_tail     (write_tail[domain]),
      .queue_nonempty (queue_nonempty[domain]),
      .queue_several  (queue_several[domain]),
      .queue_head     (queue_head[domain]),
      .read_grant     (read_grant[domain]),
      .read_entry     (buffer_address[domain])
    );

    assign queue_length[domain] = u_queues.length_q;
  end

  // Port internals seen by the model
  logic [PORTS-1:0][4:0]        credit_level;
  logic [PORTS-1:0][2:0]        urgency;
  logic [PORTS-1:0]             alive_level;
  logic [PORTS-1:0][5:0]        idle_slot;
  logic [PORTS-1:0][5:0]        waiting_slot;
  logic [PORTS-1:0][5:0][2:0]   slot_domain;
  logic [PORTS-1:0][2:0]        first_slot;
  logic [PORTS-1:0][2:0]        used_slots;
  logic [PORTS-1:0][1:0]        lane_valid;
  logic [PORTS-1:0][1:0][2:0]   lane_domain;
  logic [PORTS-1:0][1:0][2:0]   lane_slot;

  for (genvar port = 0; port < PORTS; port++) begin : gen_probe
    assign credit_level[port] = dut.gen_port[port].u_port.credit_q;
    assign urgency[port]      = dut.port_urgency[port];
    assign alive_level[port]  = dut.gen_port[port].u_port.alive_q;
    assign idle_slot[port]    = dut.gen_port[port].u_port.idle_slot;
    assign waiting_slot[port] = dut.gen_port[port].u_port.waiting_taken;
    assign slot_domain[port]  = dut.gen_port[port].u_port.domain_taken;
    assign first_slot[port]   = dut.gen_port[port].u_port.first_q;
    assign used_slots[port]   = dut.gen_port[port].u_port.used_q;
    assign lane_valid[port]   = dut.gen_port[port].u_port.lane_valid_q;
    assign lane_domain[port]  = dut.gen_port[port].u_port.lane_domain_q;
    assign lane_slot[port]    = dut.gen_port[port].u_port.lane_slot_q;
  end

  for (genvar domain = 0; domain < DOMAINS; domain++) begin : gen_buffer
    nr_domain_ram u_buffer (
      .clk           (clk),
      .write_enable  (buffer_write[domain]),
      .write_address (buffer_write_address[domain]),
      .write_data    (buffer_write_data[domain]),
      .read_enable   (buffer_read[domain]),
      .read_address  (buffer_address[domain]),
      .read_data     (buffer_data[domain])
    );
  end

  for (genvar port = 0; port < PORTS; port++) begin : gen_route
    nr_route_table u_route (
      .clk              (clk),
      .register_enable  (register_enable[port]),
      .register_write   (register_write[port]),
      .register_address (register_address[port]),
      .register_data    (register_data[port]),
      .fetch_request    (fetch_request[port]),
      .fetch_address    (fetch_address[port]),
      .fetch_granted    (fetch_granted[port]),
      .fetch_replaced   (fetch_replaced[port]),
      .read_data        (route_data[port])
    );
  end

  // ---------------------------------------------------------------------------
  // Model state
  // ---------------------------------------------------------------------------

  int unsigned      cycle;
  int unsigned      errors;
  logic [63:0]      queue_model [DOMAINS][PORTS][$];
  logic [31:0]      table_model [PORTS][32];
  logic [31:0]      table_old [PORTS][32];
  int unsigned      table_old_limit [PORTS][32];
  int               candidate [PORTS][$];
  int unsigned      length_window [PORTS];
  logic [7:0]       length_old;
  int unsigned      slots_seen [PORTS];
  int unsigned      sequence_number;

  // Stimulus controls
  bit               push_on;
  int unsigned      push_percent;
  bit               push_fill;
  bit [PORTS-1:0]   push_ports = '1;
  bit               register_traffic;
  bit [PORTS-1:0]   drain_on;
  int unsigned      drain_percent = 74;
  bit               served [DOMAINS][PORTS];

  // Buffer writes one edge behind the queue update
  logic [DOMAINS-1:0]       pending_write;
  logic [DOMAINS-1:0][6:0]  pending_address;
  logic [DOMAINS-1:0][63:0] pending_data;
  int                       pending_port [DOMAINS];

  // Latency of the last word pushed into queue (0, 0)
  int unsigned      push_cycle;
  int unsigned      latency;

  // Credit return, a fixed delay behind the modelled transmit FIFO
  int unsigned      credit_gift [PORTS];
  int unsigned      tx_level [PORTS];
  int               outstanding [PORTS];
  int unsigned      peak_outstanding [PORTS];
  logic [PORTS-1:0] credit_pipe [6];

  // Register writes asked for by the test sequence
  int               load_slot = 32;
  int               rewrite_port = -1;
  int               rewrite_slot;
  int               probe_port = -1;
  int               probe_slot;
  int unsigned      probe_reads;

  // Coverage counters
  int unsigned      collisions;
  int unsigned      contended_cycles;
  int unsigned      idle_enabled;
  int unsigned      idle_disabled;
  int unsigned      wait_count [DOMAINS][PORTS];
  int unsigned      leading_wait [DOMAINS][PORTS];
  int unsigned      longest_wait;
  int unsigned      longest_leading_wait;
  int unsigned      credit_wins;
  int unsigned      stopped_words;
  int unsigned      pointer_ties;
  int unsigned      ties_above_lowest;

  // Read grant model: pointer per domain, requests that lost at the last edge
  int               read_pointer [DOMAINS];
  logic [PORTS-1:0] lost [DOMAINS];

  // Urgency model: credits of the last cycle, slots ahead of lane 0
  int               credit_last [PORTS];
  bit               alive_last  [PORTS];

  // Idle decisions not yet matched by an idle slot at the output
  int unsigned      idle_owed [DOMAINS][PORTS];

  // Two lanes: cycles where a port's older slot lost and a younger slot won
  int unsigned      passing_reads [PORTS];

  // Credit level model
  int               credit_model [PORTS];
  logic [PORTS-1:0] credit_returned [2];

  // First contended grant and first tie on one watched domain
  int               watch_domain = -1;
  int               watch_first_winner;
  int               watch_first_order;
  int               watch_tie_winner;
  int               watch_winners [$];

  // ---------------------------------------------------------------------------
  // Checker of one output slot
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] next_index(int index, logic [7:0] length);
    return (index >= int'(length)) ? 8'd0 : 8'(index + 1);
  endfunction

  function automatic bit entry_matches(int port, logic [31:0] entry);
    int domain;
    domain = int'(entry[2:0]);
    if (!entry[3]) begin
      return !eg_data[port];
    end
    if (eg_data[port]) begin
      if (eg_domain[port] != entry[2:0]) begin
        return 1'b0;
      end
      if (queue_model[domain][port].size() == 0) begin
        return 1'b0;
      end
      return eg_word[port] == queue_model[domain][port][0];
    end
    return idle_owed[domain][port] > 0;
  endfunction

  function automatic bit slot_matches(int port, int index);
    if (entry_matches(port, table_model[port][index])) begin
      return 1'b1;
    end
    if (slots_seen[port] <= table_old_limit[port][index]) begin
      return entry_matches(port, table_old[port][index]);
    end
    return 1'b0;
  endfunction

  function automatic string request_credits(logic [PORTS-1:0] request);
    string text;
    text = "";
    for (int port = 0; port < PORTS; port++) begin
      if (request[port]) begin
        text = {text, $sformatf(" %0d:%0d", port, urgency[port])};
      end
    end
    return text;
  endfunction

  task automatic check_slot(int port);
    int matched [$];
    int following [$];
    int domain;
    for (int i = 0; i < candidate[port].size(); i++) begin
      if (slot_matches(port, candidate[port][i])) begin
        matched.push_back(candidate[port][i]);
      end
    end
    if (matched.size() == 0) begin
      $error("port %0d cycle %0d: slot data=%0d domain=%0d word=%h fits no schedule entry (candidates %p)",
             port, cycle, eg_data[port], eg_domain[port], eg_word[port], candidate[port]);
      errors++;
      matched = candidate[port];
    end
    if (eg_data[port]) begin
      domain = int'(eg_domain[port]);
      if (domain == 0 && port == 0) begin
        latency = cycle - push_cycle;
      end
      if (queue_model[domain][port].size() > 0) begin
        void'(queue_model[domain][port].pop_front());
      end
    end else begin
      if (eg_domain[port] != 3'd0 || eg_word[port] != 64'd0) begin
        $error("port %0d cycle %0d: idle slot with domain or word set", port, cycle);
        errors++;
      end
      domain = -1;
      foreach (matched[i]) begin
        logic [31:0] entry;
        entry = table_model[port][matched[i]];
        if (!entry[3] || idle_owed[entry[2:0]][port] == 0) begin
          entry = table_old[port][matched[i]];
        end
        if (domain < 0 && entry[3] && idle_owed[entry[2:0]][port] > 0) begin
          domain = int'(entry[2:0]);
        end
      end
      if (domain >= 0) begin
        idle_owed[domain][port]--;
        idle_enabled++;
      end else begin
        idle_disabled++;
      end
    end
    foreach (matched[i]) begin
      following.push_back(int'(next_index(matched[i], schedule_length)));
      if (length_window[port] > 0) begin
        following.push_back(int'(next_index(matched[i], length_old)));
      end
    end
    candidate[port] = following.unique();
    slots_seen[port]++;
    if (eg_data[port] && !egress_enable) begin
      stopped_words++;
    end
    if (length_window[port] > 0) begin
      length_window[port]--;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Per-cycle model, all at the falling edge
  // ---------------------------------------------------------------------------

  always @(negedge clk) begin
    if (rst_n) begin
      cycle++;

      // Output slots
      for (int port = 0; port < PORTS; port++) begin
        if (eg_valid[port]) begin
          check_slot(port);
          tx_level[port]++;
          outstanding[port]++;
        end
        if (eg_credit[port]) begin
          outstanding[port]--;
        end
        if (outstanding[port] > FIFO_DEPTH) begin
          $error("port %0d cycle %0d: %0d slots outstanding, over the credit", port, cycle, outstanding[port]);
          errors++;
        end
        if (outstanding[port] > int'(peak_outstanding[port])) begin
          peak_outstanding[port] = outstanding[port];
        end
      end

      // Credit levels against the slots sent and the credits returned. A slot
      // takes its credit at the edge that raises eg_valid, and a credit counts
      // two edges after eg_credit.
      for (int port = 0; port < PORTS; port++) begin
        credit_model[port] += int'(credit_returned[1][port]) - int'(eg_valid[port]);
        if (int'(credit_level[port]) != credit_model[port]) begin
          $error("port %0d cycle %0d: credit level %0d, expected %0d", port, cycle,
                 credit_level[port], credit_model[port]);
          errors++;
        end
      end

      // Requests that lost at the last edge stay
      for (int domain = 0; domain < DOMAINS; domain++) begin
        for (int port = 0; port < PORTS; port++) begin
          if (lost[domain][port] && !dut.domain_request[domain][port]) begin
            $error("port %0d cycle %0d: request that lost on domain %0d not kept", port, cycle, domain);
            errors++;
          end
        end
        lost[domain] = '0;
      end

      // Urgency of each requesting port
      for (int port = 0; port < PORTS; port++) begin
        int ahead;
        int expected;
        ahead = (int'(lane_slot[port][0]) - int'(first_slot[port]) + EG_SLOTS) % EG_SLOTS;
        expected = credit_last[port] + EG_SLOTS - 1 - ahead;
        if (expected > EG_SLOTS) begin
          expected = EG_SLOTS;
        end
        expected = alive_last[port] ? expected + 1 : 0;
        if (lane_valid[port][0] && int'(urgency[port]) != expected) begin
          $error("port %0d cycle %0d: urgency %0d, expected %0d (%0d credits, %0d slots ahead)",
                 port, cycle, urgency[port], expected, credit_last[port], ahead);
          errors++;
        end
        credit_last[port] = int'(credit_level[port]);
        alive_last[port]  = alive_level[port];
      end

      // Read grants: highest urgency, then the first at or after the pointer
      for (int domain = 0; domain < DOMAINS; domain++) begin
        logic [PORTS-1:0] request;
        logic [PORTS-1:0] grant;
        int               most;
        int               expected;
        int               order;
        int               lowest;
        int               tied;
        int               winner;
        request = dut.domain_request[domain];
        grant = dut.domain_grant[domain];
        most = -1;
        expected = -1;
        order = -1;
        lowest = -1;
        tied = 0;
        winner = -1;

        for (int step = 0; step < PORTS; step++) begin
          int port;
          port = (read_pointer[domain] + step) % PORTS;
          if (request[port]) begin
            if (order < 0) begin
              order = port;
            end
            if (int'(urgency[port]) > most) begin
              most = int'(urgency[port]);
              expected = port;
              tied = 1;
            end else if (int'(urgency[port]) == most) begin
              tied++;
            end
          end
        end
        for (int port = PORTS - 1; port >= 0; port--) begin
          if (request[port] && int'(urgency[port]) == most) begin
            lowest = port;
          end
          if (grant[port] && $countones(grant) == 1) begin
            winner = port;
          end
        end

        if ((grant & ~request) != '0) begin
          $error("domain %0d cycle %0d: grant %b without a request (requests %b)", domain, cycle, grant, request);
          errors++;
        end
        if (expected >= 0 && grant != (PORTS'(1) << expected)) begin
          $error("domain %0d cycle %0d: grant %b, expected port %0d (port:credits%s, pointer %0d)",
                 domain, cycle, grant, expected, request_credits(request), read_pointer[domain]);
          errors++;
        end

        // Coverage and the watched domain
        if ($countones(request) > 1) begin
          contended_cycles++;
          if (expected != order) begin
            credit_wins++;
          end
          if (tied > 1) begin
            pointer_ties++;
            if (expected != lowest) begin
              ties_above_lowest++;
            end
          end
          if (domain == watch_domain && watch_first_winner < 0) begin
            watch_first_winner = winner;
            watch_first_order = order;
          end
          if (domain == watch_domain && tied > 1 && watch_tie_winner < 0) begin
            watch_tie_winner = winner;
          end
          if (domain == watch_domain) begin
            watch_winners.push_back(winner);
          end
        end

        // A loser's credits do not fall, so once it holds the most it is
        // passed over at most PORTS - 1 times: each grant to another port
        // with as many credits moves the pointer nearer to it.
        for (int port = 0; port < PORTS; port++) begin
          if (request[port] && !grant[port]) begin
            wait_count[domain][port]++;
            if (int'(urgency[port]) == most) begin
              leading_wait[domain][port]++;
            end else begin
              leading_wait[domain][port] = 0;
            end
            if (leading_wait[domain][port] > PORTS - 1) begin
              $error("domain %0d port %0d cycle %0d: passed over %0d times in a row with the highest urgency",
                     domain, port, cycle, leading_wait[domain][port]);
              errors++;
            end
            if (wait_count[domain][port] > longest_wait) begin
              longest_wait = wait_count[domain][port];
            end
            if (leading_wait[domain][port] > longest_leading_wait) begin
              longest_leading_wait = leading_wait[domain][port];
            end
            if (egress_enable) begin
              lost[domain][port] = 1'b1;
            end
          end else begin
            wait_count[domain][port] = 0;
            leading_wait[domain][port] = 0;
          end
        end

        if (winner >= 0) begin
          read_pointer[domain] = (winner + 1) % PORTS;
        end
      end

      // Younger slots read past an older slot of another domain
      for (int port = 0; port < PORTS; port++) begin
        if (lane_valid[port] == 2'b11 && !dut.domain_grant[lane_domain[port][0]][port] &&
            dut.domain_grant[lane_domain[port][1]][port]) begin
          passing_reads[port]++;
        end
      end

      // Register reads of the route tables, driven last cycle, show now
      for (int port = 0; port < PORTS; port++) begin
        if (register_enable[port] && !register_write[port]) begin
          if (route_data[port] != table_model[port][register_address[port]]) begin
            $error("table %0d slot %0d: read %h, expected %h", port, register_address[port],
                   route_data[port], table_model[port][register_address[port]]);
            errors++;
          end
        end
        if (register_enable[port] && fetch_request[port]) begin
          collisions++;
        end
      end

      // Idle decisions against the queues as the egress sees them. A queue
      // whose last entry is granted now counts as empty, since a word written
      // in the same cycle shows only after the edge. With the egress stopped
      // every waiting slot goes idle.
      for (int port = 0; port < PORTS; port++) begin
        for (int slot = 0; slot < EG_SLOTS; slot++) begin
          if (idle_slot[port][slot] && waiting_slot[port][slot]) begin
            int domain;
            domain = int'(slot_domain[port][slot]);
            if (egress_enable && queue_nonempty[domain][port] &&
                !(read_grant[domain][port] && !queue_several[domain][port])) begin
              $error("port %0d cycle %0d: slot %0d of domain %0d goes idle with %0d words queued",
                     port, cycle, slot, domain, queue_length[domain][port]);
              errors++;
            end
            idle_owed[domain][port]++;
          end
        end
      end

      // Pushes, at most one per domain. As at the ingress, the queue takes
      // the entry at one edge and the buffer is written at the next, where
      // the model takes the word.
      buffer_write = pending_write;
      buffer_write_address = pending_address;
      buffer_write_data = pending_data;
      for (int domain = 0; domain < DOMAINS; domain++) begin
        if (pending_write[domain]) begin
          queue_model[domain][pending_port[domain]].push_back(pending_data[domain]);
          if (domain == 0 && pending_port[domain] == 0) begin
            push_cycle = cycle;
          end
        end
      end
      pending_write = '0;
      write_request = '0;
      write_queue = '0;
      for (int domain = 0; domain < DOMAINS; domain++) begin
        int choice;
        int best;
        choice = -1;
        best = QUEUE_CAP;
        if (push_on && ($urandom_range(99) < push_percent)) begin
          for (int step = 0; step < PORTS; step++) begin
            int port;
            int level;
            port = push_fill ? step : int'($urandom_range(PORTS - 1));
            level = int'(queue_length[domain][port]);
            if (served[domain][port] && push_ports[port] && admit[domain][port] && level < best) begin
              best = level;
              choice = port;
              if (!push_fill) begin
                break;
              end
            end
          end
        end
        if (choice >= 0) begin
          logic [63:0] word;
          sequence_number++;
          word = {8'(choice), 8'(domain), 48'(sequence_number)};
          write_request[domain] = 1'b1;
          write_queue[domain][choice] = 1'b1;
          write_tail[domain] = queue_tail[domain][choice];
          pending_write[domain] = 1'b1;
          pending_address[domain] = next_free[domain];
          pending_data[domain] = word;
          pending_port[domain] = choice;
        end
      end

      // Route table loads, one rewrite, and traffic that rewrites the same values
      register_enable = '0;
      for (int port = 0; port < PORTS; port++) begin
        if (load_slot < 32) begin
          register_enable[port] = 1'b1;
          register_write[port] = 1'b1;
          register_address[port] = 8'(load_slot);
          register_data[port] = table_model[port][load_slot];
        end else if (probe_port == port) begin
          register_enable[port] = 1'b1;
          register_write[port] = 1'b0;
          register_address[port] = 8'(probe_slot);
          probe_port = -1;
          probe_reads++;
        end else if (rewrite_port == port) begin
          register_enable[port] = 1'b1;
          register_write[port] = 1'b1;
          register_address[port] = 8'(rewrite_slot);
          register_data[port] = table_model[port][rewrite_slot];
          rewrite_port = -1;
        end else if (register_traffic && ($urandom_range(99) < 20)) begin
          int slot;
          slot = int'($urandom_range(31));
          register_enable[port] = 1'b1;
          register_write[port] = $urandom_range(1);
          register_address[port] = 8'(slot);
          register_data[port] = table_model[port][slot];
        end
      end

      // Transmit FIFO drain at about the tx_clk share of core cycles
      for (int stage = 5; stage > 0; stage--) begin
        credit_pipe[stage] = credit_pipe[stage-1];
      end
      credit_pipe[0] = '0;
      for (int port = 0; port < PORTS; port++) begin
        if (tx_level[port] > 0 && (credit_gift[port] > 0 || (drain_on[port] && ($urandom_range(99) < drain_percent)))) begin
          tx_level[port]--;
          credit_pipe[0][port] = 1'b1;
          if (!drain_on[port]) begin
            credit_gift[port]--;
          end
        end
      end
      eg_credit = credit_pipe[5];
      credit_returned[1] = credit_returned[0];
      credit_returned[0] = eg_credit;
      if (load_slot < 32) begin
        load_slot++;
      end
    end else begin

      // Reset state of the grant and credit models
      for (int domain = 0; domain < DOMAINS; domain++) begin
        read_pointer[domain] = 0;
        for (int port = 0; port < PORTS; port++) begin
          wait_count[domain][port] = 0;
          leading_wait[domain][port] = 0;
        end
      end
      for (int domain = 0; domain < DOMAINS; domain++) begin
        lost[domain] = '0;
      end
      for (int port = 0; port < PORTS; port++) begin
        credit_model[port] = FIFO_DEPTH;
        credit_last[port] = FIFO_DEPTH;
      end
      credit_returned[0] = '0;
      credit_returned[1] = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus helpers
  // ---------------------------------------------------------------------------

  task automatic tick();
    @(posedge clk);
    #100;
  endtask

  task automatic write_tables(input int length);
    for (int port = 0; port < PORTS; port++) begin
      for (int slot = 0; slot < 32; slot++) begin
        table_old_limit[port][slot] = 0;
      end
    end
    load_slot = 0;
    while (load_slot < 32) begin
      tick();
    end
    tick();
    for (int domain = 0; domain < DOMAINS; domain++) begin
      for (int port = 0; port < PORTS; port++) begin
        served[domain][port] = 1'b0;
        for (int slot = 0; slot <= length; slot++) begin
          if (table_model[port][slot][3] && int'(table_model[port][slot][2:0]) == domain) begin
            served[domain][port] = 1'b1;
          end
        end
      end
    end
  endtask

  // Slots of the last run must have left, since the schedule model restarts
  task automatic start_egress();
    tick();
    for (int step = 0; step < 100 && used_slots != '0; step++) begin
      tick();
    end
    if (used_slots != '0) begin
      $error("start: slots of the last run still held (%p)", used_slots);
      errors++;
    end
    for (int port = 0; port < PORTS; port++) begin
      candidate[port].delete();
      candidate[port].push_back(0);
      length_window[port] = 0;
    end
    egress_enable = 1'b1;
  endtask

  task automatic stop_egress();
    tick();
    egress_enable = 1'b0;
    repeat (12) tick();
  endtask

  task automatic drain(input string phase);
    int left;
    push_on = 1'b0;
    for (int step = 0; step < 4000; step++) begin
      tick();
      left = 0;
      for (int domain = 0; domain < DOMAINS; domain++) begin
        for (int port = 0; port < PORTS; port++) begin
          left += queue_model[domain][port].size();
        end
      end
      if (left == 0) begin
        break;
      end
    end
    if (left != 0) begin
      $error("%s: %0d words never left their queues", phase, left);
      errors++;
    end
  endtask

  task automatic settle_credits();
    bit busy;
    for (int step = 0; step < 400; step++) begin
      busy = 1'b0;
      for (int stage = 0; stage < 6; stage++) begin
        if (credit_pipe[stage] != '0) begin
          busy = 1'b1;
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        if (drain_on[port] && outstanding[port] != 0) begin
          busy = 1'b1;
        end
      end
      if (!busy) begin
        break;
      end
      tick();
    end
    repeat (4) tick();
  endtask

  task automatic expect_credit(input string phase, input int port, input int level);
    if (int'(credit_level[port]) != level) begin
      $error("%s: port %0d holds %0d credits before the case, expected %0d", phase, port, credit_level[port], level);
      errors++;
    end
  endtask

  task automatic fill_ports(input bit [PORTS-1:0] ports, input int words);
    push_ports = ports;
    push_on = 1'b1;
    push_percent = 100;
    push_fill = 1'b1;
    repeat (words) tick();
    push_on = 1'b0;
    repeat (4) tick();
    push_ports = '1;
  endtask

  // Credits returned to a port whose drain is off
  task automatic give_credits(input int port, input int count);
    credit_gift[port] = count;
    while (credit_gift[port] > 0) begin
      tick();
    end
    settle_credits();
  endtask

  task automatic watch(input int domain);
    watch_domain = domain;
    watch_first_winner = -1;
    watch_first_order = -1;
    watch_tie_winner = -1;
    watch_winners.delete();
  endtask

  task automatic change_length(input logic [7:0] length);
    tick();
    length_old = schedule_length;
    schedule_length = length;
    for (int port = 0; port < PORTS; port++) begin
      length_window[port] = 8;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------

  initial begin
    int base_idle;
    int base_contended;
    logic [31:0] table_old_first;
    int unsigned base_slots [PORTS];
    int          low_port;
    int          high_port;
    int          first_port;
    int          last_port;
    int          cap_port;
    int          broke_port;
    int          one_port;
    int          down_port;
    int unsigned base_passing;
    int unsigned base_stopped;

    drain_on = '1;
    pending_write = '0;
    for (int stage = 0; stage < 6; stage++) begin
      credit_pipe[stage] = '0;
    end
    repeat (4) tick();
    rst_n = 1'b1;

    // Mixed schedule with disabled entries and empty queues
    for (int port = 0; port < PORTS; port++) begin
      for (int slot = 0; slot < 32; slot++) begin
        table_model[port][slot] = {16'($urandom_range(65535)), 12'h000, 1'((slot % 5) != 4), 3'(((slot / 2) * 3 + port) % 8)};
      end
    end
    write_tables(15);
    schedule_length = 8'd15;
    push_on = 1'b1;
    push_percent = 45;
    push_fill = 1'b0;
    register_traffic = 1'b1;
    start_egress();
    repeat (300) tick();

    // A real rewrite of one slot, taken from the next fetch of that slot
    tick();
    table_old_first = table_model[1][6];
    table_old[1][6] = table_model[1][6];
    table_old_limit[1][6] = slots_seen[1] + 8;
    table_model[1][6] = {16'h0, 12'h000, 1'b1, 3'd7};
    served[7][1] = 1'b1;
    rewrite_slot = 6;
    rewrite_port = 1;
    repeat (200) tick();

    // Back to the first value, so that queue (3, 1) drains
    table_old[1][6] = table_model[1][6];
    table_old_limit[1][6] = slots_seen[1] + 8;
    table_model[1][6] = table_old_first;
    rewrite_slot = 6;
    rewrite_port = 1;
    repeat (200) tick();
    register_traffic = 1'b0;
    drain("mixed");
    if (idle_enabled == 0 || idle_disabled == 0) begin
      $error("mixed: idle slots not covered (empty queue %0d, disabled %0d)", idle_enabled, idle_disabled);
      errors++;
    end
    if (collisions == 0) begin
      $error("mixed: no register access met an egress fetch");
      errors++;
    end
    stop_egress();

    // Every port on domain 3 in even slots, then a credit stall on two ports
    for (int port = 0; port < PORTS; port++) begin
      for (int slot = 0; slot < 32; slot++) begin
        table_model[port][slot] = {28'h0, 1'b1, (slot % 2 == 0) ? 3'd3 : 3'(port)};
      end
    end
    write_tables(7);
    schedule_length = 8'd7;
    push_on = 1'b1;
    push_percent = 100;
    push_fill = 1'b1;
    repeat (140) tick();
    base_contended = contended_cycles;
    start_egress();
    repeat (200) tick();
    if (contended_cycles - base_contended < 20) begin
      $error("contention: only %0d cycles with several requests on one domain", contended_cycles - base_contended);
      errors++;
    end
    // Only the stalled ports take words during the stall. The others hold
    // more credits and would win domain 3 in nearly every cycle, so the
    // stalled ports would not spend their last credits.
    drain_on[2] = 1'b0;
    drain_on[5] = 1'b0;
    push_ports = '0;
    push_ports[2] = 1'b1;
    push_ports[5] = 1'b1;
    for (int step = 0; step < 300; step++) begin
      tick();
      if (outstanding[2] == FIFO_DEPTH && outstanding[5] == FIFO_DEPTH) begin
        $display("credit stall: ports 2 and 5 out of credit after %0d cycles", step + 1);
        break;
      end
    end
    repeat (20) tick();
    if (outstanding[2] != FIFO_DEPTH || outstanding[5] != FIFO_DEPTH) begin
      $error("credit stall: ports 2 and 5 hold %0d and %0d slots, expected %0d", outstanding[2], outstanding[5], FIFO_DEPTH);
      errors++;
    end
    push_ports = '1;
    drain_on = '1;
    repeat (200) tick();
    drain("contention");
    stop_egress();

    // Schedule length changes while running
    for (int port = 0; port < PORTS; port++) begin
      for (int slot = 0; slot < 32; slot++) begin
        table_model[port][slot] = {28'h0, 1'b1, 3'(slot % 8)};
      end
    end
    write_tables(7);
    schedule_length = 8'd7;
    push_on = 1'b1;
    push_percent = 100;
    push_fill = 1'b1;
    repeat (140) tick();
    base_idle = idle_enabled;
    start_egress();
    repeat (120) tick();
    change_length(8'd3);
    repeat (120) tick();
    change_length(8'd5);
    repeat (120) tick();
    change_length(8'd7);
    repeat (60) tick();
    if (idle_enabled != base_idle) begin
      $error("length change: %0d idle slots with full queues", idle_enabled - base_idle);
      errors++;
    end
    drain("length change");
    stop_egress();

    // Staggered domains and a fast drain: one slot per cycle on every port
    for (int port = 0; port < PORTS; port++) begin
      for (int slot = 0; slot < 32; slot++) begin
        table_model[port][slot] = {28'h0, 1'b1, 3'((slot + port) % 8)};
      end
    end
    write_tables(7);
    push_on = 1'b1;
    push_percent = 100;
    push_fill = 1'b1;
    repeat (140) tick();
    drain_percent = 100;
    start_egress();
    repeat (40) tick();
    for (int port = 0; port < PORTS; port++) begin
      base_slots[port] = slots_seen[port];
    end
    repeat (200) tick();
    for (int port = 0; port < PORTS; port++) begin
      if (slots_seen[port] - base_slots[port] < 195) begin
        $error("rate: port %0d sent %0d slots in 200 cycles", port, slots_seen[port] - base_slots[port]);
        errors++;
      end
    end
    drain_percent = 74;
    drain("rate");
    stop_egress();

    // Latency: a word that its queue takes at edge 3 leaves at edge 7
    for (int port = 0; port < PORTS; port++) begin
      for (int slot = 0; slot < 32; slot++) begin
        table_model[port][slot] = {28'h0, 1'b1, 3'd0};
      end
    end
    write_tables(7);
    drain_percent = 100;
    start_egress();
    repeat (40) tick();
    for (int trial = 0; trial < 5; trial++) begin
      push_on = 1'b1;
      push_percent = 100;
      push_fill = 1'b1;
      tick();
      push_on = 1'b0;
      repeat (12) tick();
      if (latency != 4) begin
        $error("latency: %0d cycles from queue update to eg_ output, expected 4", latency);
        errors++;
      end
    end
    drain_percent = 74;
    drain("latency");
    stop_egress();

    // rst_n in mid-traffic, then a table read in the first cycle after it
    for (int port = 0; port < PORTS; port++) begin
      for (int slot = 0; slot < 32; slot++) begin
        table_model[port][slot] = {28'h0, 1'((slot % 3) != 2), 3'((slot + 2 * port) % 8)};
      end
    end
    write_tables(11);
    schedule_length = 8'd11;
    push_on = 1'b1;
    push_percent = 60;
    push_fill = 1'b0;
    start_egress();
    repeat (150) tick();
    rst_n = 1'b0;
    egress_enable = 1'b0;
    push_on = 1'b0;
    repeat (3) tick();
    for (int domain = 0; domain < DOMAINS; domain++) begin
      for (int port = 0; port < PORTS; port++) begin
        queue_model[domain][port].delete();
      end
    end
    write_request = '0;
    write_queue = '0;
    pending_write = '0;
    buffer_write = '0;
    eg_credit = '0;
    for (int port = 0; port < PORTS; port++) begin
      tx_level[port] = 0;
      outstanding[port] = 0;
    end
    for (int stage = 0; stage < 6; stage++) begin
      credit_pipe[stage] = '0;
    end
    rst_n = 1'b1;
    probe_slot = 5;
    probe_port = 3;
    tick();
    if (eg_valid !== '0 || queue_nonempty !== '0 || fetch_request !== '0 || buffer_read !== '0) begin
      $error("reset: egress not idle after rst_n");
      errors++;
    end
    if (probe_reads == 0) begin
      $error("reset: no table read in the first cycle after rst_n");
      errors++;
    end
    push_on = 1'b1;
    start_egress();
    repeat (200) tick();
    drain("reset");
    stop_egress();

    // Urgency order: the port at the pointer holds no credit and the port
    // four after it holds them all, so urgency decides against the pointer
    for (int port = 0; port < PORTS; port++) begin
      for (int slot = 0; slot < 32; slot++) begin
        table_model[port][slot] = {28'h0, 1'b1, 3'd6};
      end
    end
    write_tables(7);
    schedule_length = 8'd7;
    low_port = read_pointer[6];
    high_port = (low_port + 4) % PORTS;
    drain_percent = 100;
    drain_on[low_port] = 1'b0;
    start_egress();
    repeat (60) tick();
    stop_egress();
    give_credits(low_port, EG_SLOTS);
    for (int port = 0; port < PORTS; port++) begin
      expect_credit("urgency order", port, (port == low_port) ? 0 : FIFO_DEPTH);
    end
    fill_ports((PORTS'(1) << low_port) | (PORTS'(1) << high_port), 48);
    drain_on[high_port] = 1'b0;
    watch(6);
    start_egress();
    repeat (10) tick();

    // One credit back lifts the port at the pointer to the cap, level with
    // the other port, so the round robin passes the next grant to it
    credit_gift[low_port] = 1;
    repeat (70) tick();
    if (watch_first_order != low_port || watch_first_winner != high_port) begin
      $error("urgency order: first grant to port %0d, expected port %0d over port %0d at the pointer",
             watch_first_winner, high_port, watch_first_order);
      errors++;
    end
    if (watch_tie_winner != low_port) begin
      $error("urgency order: equal credits granted to port %0d, expected port %0d, first at or after the pointer",
             watch_tie_winner, low_port);
      errors++;
    end
    drain_on = '1;
    drain("urgency order");
    stop_egress();

    // Equal credits: the port at the pointer wins over the port before it
    settle_credits();
    first_port = read_pointer[6];
    last_port = (first_port + PORTS - 1) % PORTS;
    expect_credit("equal urgency", first_port, FIFO_DEPTH);
    expect_credit("equal urgency", last_port, FIFO_DEPTH);
    fill_ports((PORTS'(1) << first_port) | (PORTS'(1) << last_port), 32);
    drain_on[first_port] = 1'b0;
    drain_on[last_port] = 1'b0;
    watch(6);
    start_egress();
    repeat (60) tick();
    if (watch_tie_winner != first_port || watch_first_winner != first_port) begin
      $error("equal urgency: first grant to port %0d, tie to port %0d, expected port %0d at the pointer",
             watch_first_winner, watch_tie_winner, first_port);
      errors++;
    end
    watch(-1);
    drain_on = '1;
    drain_percent = 74;
    drain("equal urgency");
    stop_egress();
    // Urgency cap: full credits rank with one credit, no credit ranks below
    cap_port = read_pointer[6];
    broke_port = (cap_port + 1) % PORTS;
    one_port = (cap_port + 2) % PORTS;
    drain_percent = 100;
    drain_on[broke_port] = 1'b0;
    drain_on[one_port] = 1'b0;
    start_egress();
    repeat (60) tick();
    stop_egress();
    give_credits(broke_port, EG_SLOTS);
    give_credits(one_port, EG_SLOTS + 1);
    expect_credit("urgency cap", cap_port, FIFO_DEPTH);
    expect_credit("urgency cap", broke_port, 0);
    expect_credit("urgency cap", one_port, 1);
    fill_ports((PORTS'(1) << cap_port) | (PORTS'(1) << broke_port) | (PORTS'(1) << one_port), 24);
    watch(6);
    start_egress();
    repeat (20) tick();
    if (watch_winners.size() < 2 || watch_winners[0] != cap_port || watch_winners[1] != one_port) begin
      $error("urgency cap: contended grants %p, expected port %0d, then port %0d over port %0d at the pointer",
             watch_winners, cap_port, one_port, broke_port);
      errors++;
    end
    watch(-1);
    drain_on = '1;
    drain_percent = 74;
    drain("urgency cap");
    stop_egress();

    // Transmit side in reset: the port at the pointer holds every credit but
    // ranks below a live port that holds none
    down_port = read_pointer[6];
    broke_port = (down_port + 1) % PORTS;
    drain_percent = 100;
    drain_on[broke_port] = 1'b0;
    start_egress();
    repeat (60) tick();
    stop_egress();
    give_credits(broke_port, EG_SLOTS);
    expect_credit("link down", down_port, FIFO_DEPTH);
    expect_credit("link down", broke_port, 0);
    eg_alive[down_port] = 1'b0;
    fill_ports((PORTS'(1) << down_port) | (PORTS'(1) << broke_port), 24);
    watch(6);
    start_egress();
    repeat (20) tick();
    if (watch_winners.size() < 1 || watch_winners[0] != broke_port) begin
      $error("link down: contended grants %p, expected port %0d first over port %0d at the pointer",
             watch_winners, broke_port, down_port);
      errors++;
    end
    watch(-1);
    eg_alive = '1;
    drain_on = '1;
    drain_percent = 74;
    drain("link down");
    stop_egress();

    // Two lanes: slots of domain 5 on port 0 read past a head slot that waits
    // for domain 4, which every other port reads as well
    for (int port = 0; port < PORTS; port++) begin
      for (int slot = 0; slot < 32; slot++) begin
        table_model[port][slot] = {28'h0, 1'b1, (port == 0 && slot % 2 == 1) ? 3'd5 : 3'd4};
      end
    end
    write_tables(7);
    push_on = 1'b1;
    push_percent = 100;
    push_fill = 1'b1;
    repeat (140) tick();
    base_passing = passing_reads[0];
    base_stopped = stopped_words;
    start_egress();
    repeat (150) tick();
    if (passing_reads[0] - base_passing < 10) begin
      $error("two lanes: port 0 read past its waiting slot in only %0d cycles", passing_reads[0] - base_passing);
      errors++;
    end

    // Stop with the queues full, then run again to drain them
    stop_egress();
    if (stopped_words == base_stopped) begin
      $error("two lanes: no word already read left after the stop");
      errors++;
    end
    start_egress();
    drain("two lanes");
    stop_egress();

    if (credit_wins == 0 || pointer_ties == 0 || ties_above_lowest == 0) begin
      $error("read grants: not covered (credit wins %0d, ties %0d, ties past the lowest port %0d)",
             credit_wins, pointer_ties, ties_above_lowest);
      errors++;
    end

    $display("cycles %0d, collisions %0d, contended %0d, idle (empty %0d, disabled %0d), peak credit use %p",
             cycle, collisions, contended_cycles, idle_enabled, idle_disabled, peak_outstanding);
    $display("read grants: %0d won on urgency, %0d ties (%0d past the lowest port), longest wait %0d cycles, %0d with the highest urgency",
             credit_wins, pointer_ties, ties_above_lowest, longest_wait, longest_leading_wait);
    if (errors == 0) begin
      $display("PASS tb_nr_egress");
    end else begin
      $error("FAIL tb_nr_egress: %0d errors", errors);
    end
    $finish;
  end

endmodule
