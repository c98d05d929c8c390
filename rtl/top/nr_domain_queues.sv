// ----------------------------------------------------------------------------
// nr_domain_queues.sv: linked-list queues of one domain buffer
// ----------------------------------------------------------------------------
module nr_domain_queues
  import nr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Write arbiter
  output logic [PORTS-1:0]      admit,
  output logic [6:0]            next_free,
  output logic [PORTS-1:0][6:0] queue_tail,
  input  logic                  write_request,
  input  logic [PORTS-1:0]      write_queue,
  input  logic [6:0]            write_tail,

  // Read arbiter
  output logic [PORTS-1:0]      queue_nonempty,
  output logic [PORTS-1:0]      queue_several,
  output logic [PORTS-1:0][6:0] queue_head,
  input  logic [PORTS-1:0]      read_grant,
  input  logic [6:0]            read_entry
);

  localparam int LENGTH_W = $clog2(QUEUE_CAP + 1);
  localparam int HELD_W   = $clog2(QUEUE_RESERVE + 1);
  localparam int COUNT_W  = $clog2(DOMAIN_ENTRIES + 1);

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // Queues
  logic [PORTS-1:0][6:0]          head_q;
  logic [PORTS-1:0][6:0]          next_head_q;
  logic [PORTS-1:0][6:0]          tail_q;
  logic [PORTS-1:0][LENGTH_W-1:0] length_q;
  logic [PORTS-1:0]               stale_q;

  // Entry table and pool
  logic [DOMAIN_ENTRIES-1:0][6:0] next_entry_q;
  logic [DOMAIN_ENTRIES-1:0]      free_map_q;
  logic [6:0]                     next_free_q;
  logic                           next_free_valid_q;
  logic [COUNT_W-1:0]             free_count_q;

  // Tail link, written one edge after the grant
  logic                           link_valid_q;
  logic [PORTS-1:0]               link_queue_q;
  logic [6:0]                     link_entry_q;
  logic [6:0]                     link_next_q;

  // Entry read at the last edge, on its way to the free map
  logic [PORTS-1:0]               release_queue_q;
  logic                           release_valid;
  logic [6:0]                     release_entry;

  logic [PORTS-1:0]               admit_q;

  assign release_valid = |release_queue_q;
  assign release_entry = read_entry;

  assign admit         = admit_q;
  assign next_free     = next_free_q;
  assign queue_tail    = tail_q;
  assign queue_head    = head_q;

  // ---------------------------------------------------------------------------
  // Queue flags
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0] queue_empty;
  logic [PORTS-1:0] queue_single;
  logic [PORTS-1:0] queue_deep;

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      queue_empty[o]    = length_q[o] == LENGTH_W'(0);
      queue_single[o]   = length_q[o] == LENGTH_W'(1);
      queue_nonempty[o] = !queue_empty[o];
      queue_several[o]  = length_q[o] >= LENGTH_W'(2);
      queue_deep[o]     = length_q[o] >= LENGTH_W'(3);
    end
  end

  // ---------------------------------------------------------------------------
  // Head look-up
  // ---------------------------------------------------------------------------

  // A queue read at the last edge with three or more entries is stale: its
  // head moved to the old next head, whose own next entry is looked up now.
  // That link was written at least one edge before, so it needs no bypass.
  // The look-up address is the new head of the granted queue, registered at
  // the grant so that the 128:1 multiplexer starts at a flop.
  logic [6:0]            lookup_address_q;
  logic [6:0]            lookup_entry;
  logic [6:0]            granted_head_after;
  logic [PORTS-1:0][6:0] head_after;

  assign lookup_entry = next_entry_q[lookup_address_q];

  always_comb begin
    granted_head_after = '0;
    for (int o = 0; o < PORTS; o++) begin
      head_after[o]      = stale_q[o] ? lookup_entry : next_head_q[o];
      granted_head_after = granted_head_after | ({7{read_grant[o]}} & head_after[o]);
    end
  end

  always_ff @(posedge clk) begin
    lookup_address_q <= granted_head_after;
  end

  // ---------------------------------------------------------------------------
  // Queue pointers
  // ---------------------------------------------------------------------------

  // An empty queue tracks the next free entry in its head, and a queue of at
  // most one entry in its next head, so a write never selects them and the
  // write grant reaches only the tail and the length.
  always_ff @(posedge clk) begin
    for (int o = 0; o < PORTS; o++) begin
      if (read_grant[o]) begin
        head_q[o] <= queue_single[o] ? next_free_q : head_after[o];
      end else if (queue_empty[o]) begin
        head_q[o] <= next_free_q;
      end

      if (read_grant[o] || !queue_several[o]) begin
        next_head_q[o] <= next_free_q;
      end else begin
        next_head_q[o] <= head_after[o];
      end

      if (write_queue[o]) begin
        tail_q[o] <= next_free_q;
      end
    end
  end

  logic [PORTS-1:0][LENGTH_W-1:0] length_written;
  logic [PORTS-1:0][LENGTH_W-1:0] length_kept;

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      length_written[o] = read_grant[o] ? length_q[o] : length_q[o] + LENGTH_W'(1);
      length_kept[o]    = read_grant[o] ? length_q[o] - LENGTH_W'(1) : length_q[o];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_q        <= '0;
      stale_q         <= '0;
      release_queue_q <= '0;
    end else begin
      // The write grant comes last, so it selects last
      for (int o = 0; o < PORTS; o++) begin
        length_q[o] <= write_queue[o] ? length_written[o] : length_kept[o];
      end
      stale_q         <= read_grant & queue_deep;
      release_queue_q <= read_grant;
    end
  end

  // ---------------------------------------------------------------------------
  // Tail links
  // ---------------------------------------------------------------------------

  // The link is skipped when the queue holds one entry after the grant: it
  // was empty, or its old tail was read in the same cycle.
  logic link_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid_q <= 1'b0;
    end else begin
      link_valid_q <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    link_queue_q <= write_queue;
    link_entry_q <= write_tail;
    link_next_q  <= next_free_q;
  end

  assign link_write = link_valid_q & |(link_queue_q & queue_several);

  // No reset: a link is read only after the write that appended its successor.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DOMAIN_ENTRIES; i++) begin
      if (link_write && link_entry_q == 7'(i)) begin
        next_entry_q[i] <= link_next_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Free pool
  // ---------------------------------------------------------------------------

  // Lowest free entry, in sixteen groups of eight, selected one-hot so that
  // the map is cleared without decoding the index
  logic [DOMAIN_ENTRIES-1:0] first_in_group;
  logic [DOMAIN_ENTRIES-1:0] pick_select;
  logic [15:0]               group_free;
  logic [15:0]               group_select;
  logic [15:0][2:0]          group_first;
  logic [3:0]                pick_group;
  logic [2:0]                pick_low;
  logic [6:0]                pick_entry;
  logic                      pick_found;
  logic                      load;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      logic lower;
      lower          = 1'b0;
      group_first[g] = '0;
      for (int i = 0; i < 8; i++) begin
        first_in_group[8*g + i] = free_map_q[8*g + i] & !lower;
        group_first[g]          = group_first[g] | ({3{first_in_group[8*g + i]}} & 3'(i));
        lower                   = lower | free_map_q[8*g + i];
      end
      group_free[g] = lower;
    end
  end

  always_comb begin
    logic lower;
    lower      = 1'b0;
    pick_group = '0;
    pick_low   = '0;
    for (int g = 0; g < 16; g++) begin
      group_select[g] = group_free[g] & !lower;
      pick_group      = pick_group | ({4{group_select[g]}} & 4'(g));
      pick_low        = pick_low | ({3{group_select[g]}} & group_first[g]);
      lower           = lower | group_free[g];
    end
    for (int i = 0; i < DOMAIN_ENTRIES; i++) begin
      pick_select[i] = first_in_group[i] & group_select[i / 8];
    end
  end

  assign pick_entry = {pick_group, pick_low};
  assign pick_found = |group_free;

  // The next-free register reloads when the grant takes it or while it is
  // empty. An entry enters the map one edge after its read grant, which
  // keeps the decoder off the read grant.
  assign load = write_request | !next_free_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map_q        <= '1;
      next_free_valid_q <= 1'b0;
      free_count_q      <= COUNT_W'(DOMAIN_ENTRIES);
    end else begin
      for (int i = 0; i < DOMAIN_ENTRIES; i++) begin
        if (load && pick_select[i]) begin
          free_map_q[i] <= 1'b0;
        end else if (release_valid && release_entry == 7'(i)) begin
          free_map_q[i] <= 1'b1;
        end
      end
      if (load) begin
        next_free_valid_q <= pick_found;
      end
      case ({release_valid, write_request})
        2'b10:   free_count_q <= free_count_q + COUNT_W'(1);
        2'b01:   free_count_q <= free_count_q - COUNT_W'(1);
        default: free_count_q <= free_count_q;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      next_free_q <= pick_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Admit flags
  // ---------------------------------------------------------------------------

  // Flags come from the state at the start of the cycle and keep one entry of
  // slack for the write already granted in it. An entry still on its way to
  // the free map counts in its queue's length here, since it cannot yet be
  // handed out.
  logic [PORTS-1:0][LENGTH_W-1:0] admit_length;
  logic [PORTS-1:0][HELD_W-1:0]   reserve_held;
  logic [COUNT_W-1:0]             held;
  logic                           shared_free;
  logic [PORTS-1:0]               admit_next;

  always_comb begin
    held = '0;
    for (int o = 0; o < PORTS; o++) begin
      admit_length[o] = length_q[o] + LENGTH_W'(release_queue_q[o]);
      reserve_held[o] = (admit_length[o] < LENGTH_W'(QUEUE_RESERVE)) ? HELD_W'(QUEUE_RESERVE - admit_length[o]) : '0;
      held = held + COUNT_W'(reserve_held[o]);
    end
    shared_free = next_free_valid_q && (free_count_q >= held + COUNT_W'(2));
    for (int o = 0; o < PORTS; o++) begin
      admit_next[o] = (admit_length[o] <= LENGTH_W'(QUEUE_RESERVE - 2))
                    | ((admit_length[o] <= LENGTH_W'(QUEUE_CAP - 2)) & shared_free);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_q <= '0;
    end else begin
      admit_q <= admit_next;
    end
  end

endmodule
