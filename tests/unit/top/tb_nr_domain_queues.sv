// ----------------------------------------------------------------------------
// tb_nr_domain_queues.sv: domain queue manager against a list model
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module tb_nr_domain_queues;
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

  logic [PORTS-1:0]      admit;
  logic [6:0]            next_free;
  logic [PORTS-1:0][6:0] queue_tail;
  logic                  write_request = 1'b0;
  logic [PORTS-1:0]      write_queue = '0;
  logic [6:0]            write_tail = '0;
  logic [PORTS-1:0]      queue_nonempty;
  logic [PORTS-1:0]      queue_several;
  logic [PORTS-1:0][6:0] queue_head;
  logic [PORTS-1:0]      read_grant = '0;
  logic [6:0]            read_entry = '0;

  nr_domain_queues dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .admit          (admit),
    .next_free      (next_free),
    .queue_tail     (queue_tail),
    .write_request  (write_request),
    .write_queue    (write_queue),
    .write_tail     (write_tail),
    .queue_nonempty (queue_nonempty),
    .queue_several  (queue_several),
    .queue_head     (queue_head),
    .read_grant     (read_grant),
    .read_entry     (read_entry)
  );

  // ---------------------------------------------------------------------------
  // Model state
  // ---------------------------------------------------------------------------

  int unsigned cycle;
  int unsigned errors;

  int          model_entry [PORTS][$];
  logic [63:0] model_word [PORTS][$];
  logic [63:0] buffer_model [DOMAIN_ENTRIES];
  int unsigned write_edge [DOMAIN_ENTRIES];
  int          transit_queue;
  logic [6:0]  read_entry_next;
  logic [63:0] serial;

  logic [PORTS-1:0] expect_admit;
  bit               shared_now;
  bit               shared_before;
  int unsigned      admit_checks_from;
  logic [PORTS-1:0] request_q;
  int               last_read;

  // Stimulus controls
  int unsigned      write_percent;
  logic [PORTS-1:0] write_mask;
  int unsigned      read_percent;
  logic [PORTS-1:0] read_mask;

  // Counters
  int unsigned writes [PORTS];
  int unsigned drops [PORTS];
  int unsigned reads [PORTS];
  int unsigned back_to_back;
  int unsigned exhausted_cycles;
  int unsigned reserve_writes;
  int unsigned boundary_cycles;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Model helpers
  // ---------------------------------------------------------------------------

  function automatic int model_length(int o);
    return model_entry[o].size();
  endfunction

  // Entries that the allocator can hand out
  function automatic int allocatable();
    int total;
    total = DOMAIN_ENTRIES;
    for (int o = 0; o < PORTS; o++) begin
      total -= model_length(o);
    end
    if (transit_queue >= 0) begin
      total--;
    end
    return total;
  endfunction

  function automatic int admit_length(int o);
    return model_length(o) + ((transit_queue == o) ? 1 : 0);
  endfunction

  function automatic int held_back();
    int held;
    held = 0;
    for (int o = 0; o < PORTS; o++) begin
      if (admit_length(o) < QUEUE_RESERVE) begin
        held += QUEUE_RESERVE - admit_length(o);
      end
    end
    return held;
  endfunction

  function automatic logic [PORTS-1:0] model_admit();
    logic [PORTS-1:0] flags;
    bit               shared;
    shared = dut.next_free_valid_q && (allocatable() >= held_back() + 2);
    for (int o = 0; o < PORTS; o++) begin
      flags[o] = (admit_length(o) <= QUEUE_RESERVE - 2) || ((admit_length(o) <= QUEUE_CAP - 2) && shared);
    end
    return flags;
  endfunction

  // Link as the design will see it at the next edge
  function automatic int link_after(int entry);
    if (dut.link_write && int'(dut.link_entry_q) == entry) begin
      return int'(dut.link_next_q);
    end
    return int'(dut.next_entry_q[entry]);
  endfunction

  // ---------------------------------------------------------------------------
  // State checks, every cycle
  // ---------------------------------------------------------------------------

  // Each entry is in exactly one place: the free map, the next-free register,
  // the release path or one queue's list.
  task automatic check_state();
    int place [DOMAIN_ENTRIES];
    int entry;
    int free_entries;
    int listed;

    foreach (place[i]) begin
      place[i] = 0;
    end
    free_entries = 0;
    for (int i = 0; i < DOMAIN_ENTRIES; i++) begin
      if (dut.free_map_q[i]) begin
        place[i]++;
        free_entries++;
      end
    end
    if (dut.next_free_valid_q) begin
      place[dut.next_free_q]++;
      free_entries++;
    end
    if (dut.release_valid) begin
      place[dut.release_entry]++;
    end
    if (int'(dut.free_count_q) != free_entries) begin
      fail($sformatf("free count %0d, %0d entries free", dut.free_count_q, free_entries));
    end
    if (free_entries != allocatable()) begin
      fail($sformatf("%0d entries free, model %0d", free_entries, allocatable()));
    end
    if (dut.release_valid != (transit_queue >= 0)) begin
      fail($sformatf("release %0d, model %0d", dut.release_valid, transit_queue >= 0));
    end

    listed = 0;
    for (int o = 0; o < PORTS; o++) begin
      if (int'(dut.length_q[o]) != model_length(o)) begin
        fail($sformatf("queue %0d length %0d, model %0d", o, dut.length_q[o], model_length(o)));
        continue;
      end
      if (queue_nonempty[o] != (model_length(o) > 0) || queue_several[o] != (model_length(o) > 1)) begin
        fail($sformatf("queue %0d flags %b%b at length %0d", o, queue_nonempty[o], queue_several[o], model_length(o)));
      end
      listed += model_length(o);
      entry = int'(dut.head_q[o]);
      for (int k = 0; k < model_length(o); k++) begin
        if (entry != model_entry[o][k]) begin
          fail($sformatf("queue %0d position %0d holds entry %0d, model %0d", o, k, entry, model_entry[o][k]));
          break;
        end
        place[entry]++;
        if (k + 1 < model_length(o)) begin
          entry = link_after(entry);
        end
      end
      if (model_length(o) > 0 && int'(dut.tail_q[o]) != model_entry[o][model_length(o) - 1]) begin
        fail($sformatf("queue %0d tail %0d, model %0d", o, dut.tail_q[o], model_entry[o][model_length(o) - 1]));
      end
      if (model_length(o) > 1 && int'(dut.head_after[o]) != model_entry[o][1]) begin
        fail($sformatf("queue %0d next head %0d, model %0d", o, dut.head_after[o], model_entry[o][1]));
      end
    end

    // The head look-up has no bypass, so it must never meet a pending link
    if (dut.stale_q != '0 && dut.link_write && dut.lookup_address_q == dut.link_entry_q) begin
      fail($sformatf("look-up of entry %0d meets its pending link", dut.link_entry_q));
    end

    for (int i = 0; i < DOMAIN_ENTRIES; i++) begin
      if (place[i] != 1) begin
        fail($sformatf("entry %0d is in %0d places", i, place[i]));
      end
    end
    if (listed + free_entries + int'(dut.release_valid) != DOMAIN_ENTRIES) begin
      fail($sformatf("%0d listed, %0d free, %0d released", listed, free_entries, dut.release_valid));
    end

    if (cycle >= admit_checks_from && admit !== expect_admit) begin
      fail($sformatf("admit %b, model %b", admit, expect_admit));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Per-cycle driver, at the falling edge
  // ---------------------------------------------------------------------------

  // Read address register of the domain's read arbiter
  always @(posedge clk) begin
    read_entry <= read_entry_next;
  end

  always @(negedge clk) begin
    int          choice;
    int          granted;
    int          candidates [$];
    int          entry;
    logic [63:0] word;
    bit          at_boundary;

    cycle++;
    write_request = 1'b0;
    write_queue = '0;
    read_grant = '0;

    if (!rst_n) begin
      for (int o = 0; o < PORTS; o++) begin
        model_entry[o].delete();
        model_word[o].delete();
      end
      transit_queue = -1;
      request_q = '0;
      last_read = -1;
      admit_checks_from = cycle + 2;
    end else begin
      check_state();
      expect_admit = model_admit();
      shared_before = shared_now;
      shared_now = dut.next_free_valid_q && (allocatable() >= held_back() + 2);
      at_boundary = allocatable() <= held_back() + 3;

      // Read grant among last cycle's requests, as one domain's arbiter
      candidates.delete();
      for (int o = 0; o < PORTS; o++) begin
        if (request_q[o]) begin
          candidates.push_back(o);
        end
      end
      granted = -1;
      if (candidates.size() > 0) begin
        granted = candidates[$urandom_range(candidates.size() - 1)];
        if (model_length(granted) == 0) begin
          fail($sformatf("queue %0d granted while empty", granted));
          granted = -1;
        end
      end
      transit_queue = granted;
      if (granted >= 0) begin
        read_grant[granted] = 1'b1;
        entry = model_entry[granted].pop_front();
        word = model_word[granted].pop_front();
        if (int'(queue_head[granted]) != entry) begin
          fail($sformatf("queue %0d read at entry %0d, model %0d", granted, queue_head[granted], entry));
        end
        if (write_edge[entry] >= cycle + 2) begin
          fail($sformatf("entry %0d read at edge %0d, written at %0d", entry, cycle + 2, write_edge[entry]));
        end
        if (buffer_model[entry] != word) begin
          fail($sformatf("entry %0d holds %h, queue %0d expects %h", entry, buffer_model[entry], granted, word));
        end
        read_entry_next = queue_head[granted];
        if (last_read == granted) begin
          back_to_back++;
        end
        reads[granted]++;
      end
      last_read = granted;

      // Write grant of one head, dropped when its queue is not admitted
      if (write_mask != '0 && $urandom_range(99) < write_percent) begin
        do begin
          choice = int'($urandom_range(PORTS - 1));
        end while (!write_mask[choice]);
        if (!admit[choice]) begin
          drops[choice]++;
        end else if (!dut.next_free_valid_q) begin
          fail($sformatf("queue %0d admitted with no next free entry", choice));
          drops[choice]++;
        end else begin
          serial++;
          word = {8'(choice), 56'(serial)};
          write_request = 1'b1;
          write_queue[choice] = 1'b1;
          write_tail = queue_tail[choice];
          entry = int'(next_free);
          model_entry[choice].push_back(entry);
          model_word[choice].push_back(word);
          buffer_model[entry] = word;
          write_edge[entry] = cycle + 2;
          writes[choice]++;
          if (!shared_before) begin
            reserve_writes++;
          end
        end
      end
      if (at_boundary && (write_request || granted >= 0)) begin
        boundary_cycles++;
      end
      if (at_boundary && write_request && granted >= 0) begin
        exhausted_cycles++;
      end

      // Requests for the next cycle, as the egress ports make them
      for (int o = 0; o < PORTS; o++) begin
        request_q[o] = read_mask[o] && ($urandom_range(99) < read_percent)
                     && (read_grant[o] ? queue_several[o] : queue_nonempty[o]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus helpers
  // ---------------------------------------------------------------------------

  task automatic tick(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #100;
    end
  endtask

  task automatic clear_counters();
    for (int o = 0; o < PORTS; o++) begin
      writes[o] = 0;
      drops[o] = 0;
      reads[o] = 0;
    end
    back_to_back = 0;
    exhausted_cycles = 0;
    reserve_writes = 0;
    boundary_cycles = 0;
  endtask

  task automatic apply_reset();
    write_mask = '0;
    read_mask = '0;
    @(negedge clk);
    rst_n = 1'b0;
    tick(3);
    @(negedge clk);
    rst_n = 1'b1;
    #1;
    expect_reset_state();
    clear_counters();
  endtask

  task automatic set_traffic(logic [PORTS-1:0] write_ports, int unsigned write_rate,
                             logic [PORTS-1:0] read_ports, int unsigned read_rate);
    write_mask = write_ports;
    write_percent = write_rate;
    read_mask = read_ports;
    read_percent = read_rate;
  endtask

  task automatic expect_reset_state();
    if (dut.free_map_q !== '1 || dut.length_q !== '0 || dut.next_free_valid_q !== 1'b0 || admit !== '0
        || int'(dut.free_count_q) != DOMAIN_ENTRIES) begin
      fail("state after rst_n is not the reset state");
    end
  endtask

  task automatic drain(string phase);
    int left;
    set_traffic('0, 0, '1, 100);
    for (int step = 0; step < 400; step++) begin
      tick();
      left = 0;
      for (int o = 0; o < PORTS; o++) begin
        left += model_length(o);
      end
      if (left == 0) begin
        break;
      end
    end
    tick(3);
    if (left != 0 || allocatable() != DOMAIN_ENTRIES) begin
      fail($sformatf("%s: %0d words left, %0d entries free", phase, left, allocatable()));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------

  initial begin
    int total;

    transit_queue = -1;
    read_entry_next = '0;
    serial = '0;
    foreach (write_edge[i]) begin
      write_edge[i] = 0;
    end
    set_traffic('0, 0, '0, 0);
    tick(2);
    @(negedge clk);
    rst_n = 1'b1;
    #1;
    expect_reset_state();
    tick(3);

    // Pool exhausted, then reads and grants in the same cycles
    clear_counters();
    set_traffic('1, 100, '0, 0);
    tick(200);
    if (allocatable() > 1) begin
      fail($sformatf("exhausted: %0d entries still free", allocatable()));
    end
    clear_counters();
    set_traffic(8'b0000_0001, 100, 8'b0000_0001, 100);
    tick(400);
    if (exhausted_cycles < 50 || boundary_cycles < 100) begin
      fail($sformatf("exhausted: %0d cycles with a read and a write, %0d at the boundary", exhausted_cycles, boundary_cycles));
    end
    drain("exhausted");

    // A queue at its reserve, with the last shared entries taken and freed
    // in adjacent cycles
    set_traffic(8'b1101_1111, 100, '0, 0);
    tick(200);
    set_traffic(8'b0010_0000, 100, '0, 0);
    tick(20);
    if (model_length(5) < QUEUE_RESERVE) begin
      fail($sformatf("reserve: queue 5 holds %0d entries", model_length(5)));
    end
    clear_counters();
    set_traffic(8'b0000_0001, 100, 8'b0000_0001, 50);
    tick(200);
    if (reads[0] < 50 || writes[0] + 6 < reads[0] || boundary_cycles < 80) begin
      fail($sformatf("reserve: %0d reads and %0d writes of queue 0, %0d cycles at the boundary",
                     reads[0], writes[0], boundary_cycles));
    end
    set_traffic(8'b0000_0001, 100, 8'b0010_0001, 50);
    tick(40);
    clear_counters();
    set_traffic(8'b0010_0001, 100, 8'b0000_0001, 50);
    tick(200);
    if (reserve_writes == 0) begin
      fail("reserve: no write taken from a reserve with the shared part used up");
    end
    drain("reserve");

    // One queue flooded to its cap while the others keep their share
    clear_counters();
    set_traffic(8'b0000_0001, 100, '0, 0);
    tick(80);
    if (model_length(0) != QUEUE_CAP || drops[0] == 0) begin
      fail($sformatf("cap: queue 0 holds %0d entries with %0d drops", model_length(0), drops[0]));
    end
    total = writes[0];
    set_traffic(8'b1111_1111, 100, '0, 0);
    tick(400);
    if (writes[0] != total) begin
      fail("cap: queue 0 took words beyond its cap");
    end
    for (int o = 1; o < PORTS; o++) begin
      if (model_length(o) < QUEUE_RESERVE) begin
        fail($sformatf("cap: queue %0d holds %0d entries", o, model_length(o)));
      end
    end
    drain("cap");

    // Reads of one queue in consecutive cycles
    clear_counters();
    set_traffic(8'b0000_1000, 100, '0, 0);
    tick(20);
    set_traffic(8'b0000_1000, 95, 8'b0000_1000, 100);
    tick(200);
    if (back_to_back < 150) begin
      fail($sformatf("consecutive: %0d back-to-back reads", back_to_back));
    end
    drain("consecutive");

    // Random traffic
    for (int round = 0; round < 12; round++) begin
      set_traffic(8'($urandom()) | 8'd1, $urandom_range(20, 100), 8'($urandom()), $urandom_range(10, 100));
      tick(500);
    end
    drain("random");

    // rst_n in mid-traffic
    set_traffic('1, 90, '1, 40);
    tick(300);
    apply_reset();
    set_traffic('1, 90, '1, 60);
    tick(400);
    drain("reset");

    $display("cycles %0d, words %0d", cycle, serial);
    if (errors == 0) begin
      $display("PASS tb_nr_domain_queues");
    end else begin
      $error("FAIL tb_nr_domain_queues: %0d errors", errors);
    end
    $finish;
  end

endmodule
