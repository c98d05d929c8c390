// ----------------------------------------------------------------------------
// nr_write_arbiter_formal.sv: one domain grants the oldest offered word
// ----------------------------------------------------------------------------
// The rows are free except for the bit of each pair of offered words at
// their roles, so the proof shows that the arbiter reads exactly that bit.
// That bit orders the words by distance, then by the longer wait.
module nr_write_arbiter_formal
  import nr_pkg::*;
#(
  parameter int DOMAIN = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [7:0][7:0]      head_select,
  input  logic [7:0][7:0]      next_select,
  input  logic [7:0][7:0]      role_select,
  input  logic [7:0][IG_SLOT_W-1:0] head_slot,
  input  logic [7:0][IG_SLOT_W-1:0] next_slot,
  input  logic [7:0][7:0][3:0] older,
  input  logic [7:0][7:0][3:0] older_or_same,
  input  logic [7:0][15:0]     distance,
  input  logic [7:0][ARRIVAL_W-1:0] wait_cycles,
  input  logic [7:0]           admit,
  input  logic [6:0]           next_free,
  input  logic [7:0][6:0]      queue_tail
);

  logic [7:0][7:0] head_port_select;
  logic [7:0][7:0] next_port_select;
  logic [7:0]      grant_head;
  logic [7:0]      grant_next;
  logic [7:0]      drop;
  logic            write_request;
  logic [7:0]      write_queue;
  logic [6:0]      write_tail;
  logic [15:0]     reference;
  logic            buffer_write;
  logic [6:0]      buffer_address;
  logic [63:0]     buffer_data;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      head_port_select[p] = 8'd1 << head_slot[p][69:67];
      next_port_select[p] = 8'd1 << next_slot[p][69:67];
    end
  end

  nr_write_arbiter #(
    .DOMAIN (DOMAIN)
  ) u_arbiter (
    .clk              (clk),
    .rst_n            (rst_n),
    .head_select      (head_select),
    .next_select      (next_select),
    .role_select      (role_select),
    .head_port_select (head_port_select),
    .next_port_select (next_port_select),
    .head_slot        (head_slot),
    .next_slot        (next_slot),
    .older            (older),
    .older_or_same    (older_or_same),
    .admit            (admit),
    .next_free        (next_free),
    .queue_tail       (queue_tail),
    .grant_head       (grant_head),
    .grant_next       (grant_next),
    .drop             (drop),
    .write_request    (write_request),
    .write_queue      (write_queue),
    .write_tail       (write_tail),
    .reference        (reference),
    .buffer_write     (buffer_write),
    .buffer_address   (buffer_address),
    .buffer_data      (buffer_data)
  );

  // ---------------------------------------------------------------------------
  // Reset first, then the round-robin pointer of the specification, section 6.2
  // ---------------------------------------------------------------------------

  logic       first_cycle = 1'b1;
  logic [2:0] pointer;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // ---------------------------------------------------------------------------
  // Offered words, as the ingress presents them
  // ---------------------------------------------------------------------------

  logic [7:0]       offer_head;
  logic [7:0]       offer_next;
  logic [7:0]       offered;
  logic [7:0][IG_SLOT_W-1:0] word;
  logic [7:0][15+ARRIVAL_W:0] age;
  logic [7:0]       role;
  logic [7:0]       requester;
  logic [7:0][2:0]  rank;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      offer_head[p] = head_select[p][DOMAIN];
      offer_next[p] = next_select[p][DOMAIN];
      offered[p]    = offer_head[p] | offer_next[p];
      word[p]       = offer_next[p] ? next_slot[p] : head_slot[p];
      role[p]       = role_select[p][DOMAIN];
      requester[p]  = offered[p] && admit[word[p][69:67]];
      rank[p]       = 3'(p) - pointer;
      age[p]        = {distance[p], ~wait_cycles[p]};
    end
  end

  // A port offers a domain one word: the head's, or the next word's while
  // the head is of another domain. Offered words have this domain.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      if (head_select[p][DOMAIN]) begin
        assume (head_slot[p][66:64] == 3'(DOMAIN));
      end
      if (next_select[p][DOMAIN]) begin
        assume (next_slot[p][66:64] == 3'(DOMAIN));
        assume (head_slot[p][66:64] != 3'(DOMAIN));
        assume (!head_select[p][DOMAIN]);
      end
    end
  end

  // Of each row only the bit at the roles of the two offered words is tied to
  // their distances. The other bits, and rows of ports that offer nothing,
  // are free.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int q = p + 1; q < PORTS; q++) begin
        if (offered[p] && offered[q]) begin
          assume (older[p][q][{role[p], role[q]}] == (age[p] < age[q]));
          assume (older_or_same[p][q][{role[p], role[q]}] == (age[p] <= age[q]));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  logic [7:0] grant;

  assign grant = grant_head | grant_next;

  always_comb begin
    if (rst_n) begin
      // one grant per domain with a requester, none without
      if (requester != '0) begin
        assert ((grant != '0) && ((grant & (grant - 8'd1)) == '0));
      end else begin
        assert (grant == '0);
      end
      assert (write_request == (requester != '0));

      for (int p = 0; p < PORTS; p++) begin
        // the grant names the place of the offered word
        assert (grant_head[p] == (grant[p] && offer_head[p]));
        assert (grant_next[p] == (grant[p] && offer_next[p]));
        assert (!(grant_head[p] && grant_next[p]));

        // heads of queues not admitted drop, next words never drop
        assert (drop[p] == (offer_head[p] && !admit[head_slot[p][69:67]]));
        assert (!(drop[p] && grant[p]));

        if (grant[p]) begin
          assert (requester[p]);
          // the oldest, then the longest wait, ties to the first at or
          // after the pointer
          for (int q = 0; q < PORTS; q++) begin
            if (requester[q] && q != p) begin
              assert (distance[p] <= distance[q]);
              if (distance[p] == distance[q]) begin
                assert (wait_cycles[p] >= wait_cycles[q]);
              end
              if (age[p] == age[q]) begin
                assert (rank[p] < rank[q]);
              end
            end
          end
          // queue update and tail of the granted word's queue
          assert (write_queue == (8'd1 << word[p][69:67]));
          assert (write_tail == queue_tail[word[p][69:67]]);
        end
      end
      if (grant == '0) begin
        assert (write_queue == '0);
      end
    end
  end

  // Round-robin pointer, reference and buffer write of the granted word
  logic [63:0] granted_word;
  logic        granted;

  always_comb begin
    granted_word = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (grant[p]) begin
        granted_word = word[p][63:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      granted <= 1'b0;
    end else begin
      granted <= (grant != '0);
      for (int p = 0; p < PORTS; p++) begin
        if (grant[p]) begin
          pointer <= 3'(p + 1);
        end
      end
    end
  end

  logic [63:0] granted_word_before;
  logic [6:0]  next_free_before;
  logic        checking = 1'b0;

  always_ff @(posedge clk) begin
    granted_word_before <= granted_word;
    next_free_before    <= next_free;
    checking            <= rst_n;
  end

  always_comb begin
    if (rst_n && checking) begin
      assert (buffer_write == granted);
      assert (buffer_address == next_free_before);
      if (granted) begin
        assert (buffer_data == granted_word_before);
        assert (reference == {~granted_word_before[63], granted_word_before[62:48]});
      end
    end
  end

endmodule
