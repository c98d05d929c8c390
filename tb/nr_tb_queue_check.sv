// ----------------------------------------------------------------------------
// nr_tb_queue_check.sv: entry ownership check of one domain's queues
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module nr_tb_queue_check
  import nr_tb_cfg::*;
#(
  parameter int LENGTH_BITS = 6,
  parameter int COUNT_BITS  = 8
) (
  input logic                              clk,
  input logic                              rst_n,
  input logic [QUEUE_ENTRIES-1:0]          free_map,
  input logic [COUNT_BITS-1:0]             free_count,
  input logic [6:0]                        next_free,
  input logic                              next_free_valid,
  input logic [PORTS-1:0][6:0]             head,
  input logic [PORTS-1:0][6:0]             tail,
  input logic [PORTS-1:0][LENGTH_BITS-1:0] length,
  input logic [QUEUE_ENTRIES-1:0][6:0]     next_entry,
  input logic                              link_valid,
  input logic [PORTS-1:0]                  link_queue,
  input logic [6:0]                        link_entry,
  input logic [6:0]                        link_next,
  input logic [PORTS-1:0]                  release_queue,
  input logic [6:0]                        release_entry
);

  localparam int FREE_MAP  = PORTS;
  localparam int NEXT_FREE = PORTS + 1;
  localparam int RELEASE   = PORTS + 2;
  localparam int NOWHERE   = -1;

  int     domain;
  longint cycle       = 0;
  bit     reset_seen  = 0;
  bit     in_reset    = 0;
  int     violations  = 0;

  // The domain is the last index in the instance path (gen_domain[d] in the top)
  function automatic int path_index(string path);
    int value;
    int digits;
    value = -1;
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "[") begin
        digits = 0;
        for (int j = i + 1; j < path.len() && path[j] >= "0" && path[j] <= "9"; j++) begin
          digits = 10 * digits + int'(path[j]) - 48;
          value  = digits;
        end
      end
    end
    return value;
  endfunction

  initial begin
    domain = path_index($sformatf("%m"));
    if (domain < 0 || domain >= DOMAINS) begin
      report_error($sformatf("queue check %m has no domain index in its path"));
      domain = 0;
    end
    queue_checks++;
  end

  function automatic string place_name(int place);
    if (place == FREE_MAP) begin
      return "the free map";
    end
    if (place == NEXT_FREE) begin
      return "the next-free register";
    end
    if (place == RELEASE) begin
      return "the way from its read to the free map";
    end
    return $sformatf("queue (%0d, %0d)", domain, place);
  endfunction

  function automatic void violation(string text);
    violations++;
    report_error($sformatf("domain %0d, core cycle %0d: %s", domain, cycle, text));
  endfunction

  // ==========================================================================
  // Every entry in exactly one place
  // ==========================================================================
  int owner [QUEUE_ENTRIES];

  function automatic void take(int entry, int place);
    if (owner[entry] != NOWHERE) begin
      violation($sformatf("entry %0d is in %s and in %s", entry, place_name(owner[entry]), place_name(place)));
    end
    owner[entry] = place;
  endfunction

  function automatic void check_entries();
    int free_count_seen;
    int queued;
    int released;
    int entry;

    if ($isunknown({free_map, next_free_valid, length, link_valid, release_queue})) begin
      violation("unknown queue state");
      return;
    end
    for (int e = 0; e < QUEUE_ENTRIES; e++) begin
      owner[e] = free_map[e] ? FREE_MAP : NOWHERE;
    end
    free_count_seen = $countones(free_map);
    if (next_free_valid) begin
      take(int'(next_free), NEXT_FREE);
      free_count_seen++;
    end
    if (int'(free_count) != free_count_seen) begin
      violation($sformatf("free count register %0d, %0d entries free", free_count, free_count_seen));
    end

    // An entry read at the last edge joins the free map at the next one
    released = 0;
    if (release_queue != '0) begin
      take(int'(release_entry), RELEASE);
      released = 1;
    end

    // Each list from its head through next_entry for its length. A tail link granted at
    // the last edge is written at the next one and is taken from the link register.
    queued = 0;
    for (int q = 0; q < PORTS; q++) begin
      if (int'(length[q]) > QUEUE_CAP) begin
        violation($sformatf("queue (%0d, %0d) holds %0d entries, above its cap", domain, q, length[q]));
      end
      entry = int'(head[q]);
      for (int k = 0; k < int'(length[q]); k++) begin
        if ($isunknown(entry)) begin
          violation($sformatf("queue (%0d, %0d) has an unknown entry at place %0d", domain, q, k));
          break;
        end
        take(entry, q);
        if (k == int'(length[q]) - 1 && entry != int'(tail[q])) begin
          violation($sformatf("queue (%0d, %0d) ends at entry %0d, its tail is %0d", domain, q, entry, tail[q]));
        end
        if (link_valid && link_queue[q] && entry == int'(link_entry)) begin
          entry = int'(link_next);
        end else begin
          entry = int'(next_entry[entry]);
        end
      end
      queued += int'(length[q]);
      if (int'(length[q]) > queue_length_peak[domain][q]) begin
        queue_length_peak[domain][q] = int'(length[q]);
      end
    end

    for (int e = 0; e < QUEUE_ENTRIES; e++) begin
      if (owner[e] == NOWHERE) begin
        violation($sformatf("entry %0d is neither free nor in a queue", e));
      end
    end
    if (queued + released + free_count_seen != QUEUE_ENTRIES) begin
      violation($sformatf("queue lengths add to %0d, %0d entries are on their way to the free map and %0d are free",
                          queued, released, free_count_seen));
    end
    if (QUEUE_ENTRIES - free_count_seen > entries_peak[domain]) begin
      entries_peak[domain] = QUEUE_ENTRIES - free_count_seen;
    end

    // Fewest free entries at an edge with a read grant and a write grant
    if (released == 1 && link_valid && free_count_seen < turn_free_fewest[domain]) begin
      turn_free_fewest[domain] = free_count_seen;
    end
  endfunction

  // After rst_n every entry is free and every queue empty
  function automatic void check_reset_state();
    if (free_map != '1 && !(next_free_valid && $countones(free_map) == QUEUE_ENTRIES - 1)) begin
      violation($sformatf("free map %h after rst_n", free_map));
    end
    for (int q = 0; q < PORTS; q++) begin
      if (length[q] != '0) begin
        violation($sformatf("queue (%0d, %0d) holds %0d entries after rst_n", domain, q, length[q]));
      end
    end
  endfunction

  // The state is sampled at each edge before the edge changes it. Checks start with the
  // first reset and stop after a few violations, since one fault repeats in every cycle.
  // A state equal to the last one checked, with no link pending, is not walked again.
  localparam int STATE_BITS = QUEUE_ENTRIES + COUNT_BITS + 9 + PORTS * (15 + LENGTH_BITS);

  logic [STATE_BITS-1:0] state;
  logic [STATE_BITS-1:0] state_checked = '0;

  assign state = {free_map, free_count, next_free, next_free_valid, head, tail, length, link_valid, release_queue};

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      reset_seen = 1;
      in_reset   = 1;
    end else if (reset_seen && violations < 8) begin
      if (in_reset) begin
        check_reset_state();
      end
      if (in_reset || link_valid || state !== state_checked) begin
        check_entries();
      end
      state_checked = state;
      in_reset      = 0;
    end
  end

endmodule

bind nr_domain_queues nr_tb_queue_check #(
  .LENGTH_BITS ($bits(length_q) / nr_tb_cfg::PORTS),
  .COUNT_BITS  ($bits(free_count_q))
) u_queue_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .free_map        (free_map_q),
  .free_count      (free_count_q),
  .next_free       (next_free_q),
  .next_free_valid (next_free_valid_q),
  .head            (head_q),
  .tail            (tail_q),
  .length          (length_q),
  .next_entry      (next_entry_q),
  .link_valid      (link_valid_q),
  .link_queue      (link_queue_q),
  .link_entry      (link_entry_q),
  .link_next       (link_next_q),
  .release_queue   (release_queue_q),
  .release_entry   (read_entry)
);
