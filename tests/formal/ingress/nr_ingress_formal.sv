// ----------------------------------------------------------------------------
// nr_ingress_formal.sv: window offers, rows and grants of the ingress
// ----------------------------------------------------------------------------
// The pair's two ports carry a sequence number in net bits 47:40, so the
// proof can follow their words through the tail.
module nr_ingress_formal
  import nr_pkg::*;
#(
  parameter int ROW    = 0,
  parameter int COLUMN = 1
) (
  input  logic                 clk,
  input  logic                 reset_request,
  input  logic [7:0]           ig_valid,
  input  logic [7:0][69:0]     ig_slot,
  input  logic [7:0][7:0]      admit,
  input  logic [7:0][6:0]      next_free,
  input  logic [7:0][7:0][6:0] queue_tail
);

  localparam int TAIL_DEPTH = IG_DEPTH - 2;

  localparam logic [1:0] PLACE_NONE = 2'd0;
  localparam logic [1:0] PLACE_HEAD = 2'd1;
  localparam logic [1:0] PLACE_NEXT = 2'd2;

  // Reset at the first edge, and again whenever the solver chooses
  logic first_cycle = 1'b1;
  logic rst_n;
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    checking    <= 1'b1;
  end

  assign rst_n = !first_cycle && !reset_request;

  logic [7:0]           write_request;
  logic [7:0][7:0]      write_queue;
  logic [7:0][6:0]      write_tail;
  logic [7:0]           ig_credit;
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

  // ---------------------------------------------------------------------------
  // State of the design
  // ---------------------------------------------------------------------------

  logic [7:0]                  input_valid;
  logic [7:0][IG_SLOT_W-1:0]   input_slot;
  logic [7:0][IG_SLOT_W-1:0]   head_slot;
  logic [7:0][IG_SLOT_W-1:0]   next_slot;
  logic [7:0][7:0]             head_select;
  logic [7:0][7:0]             next_select;
  logic [7:0][7:0]             role_select;
  logic [7:0]                  pop_head;
  logic [7:0]                  pop_next;
  logic [7:0][7:0]             grant_head;
  logic [7:0][7:0]             grant_next;
  logic [7:0][7:0]             drop;
  logic [7:0][15:0]            reference;
  logic [7:0][7:0][3:0]        older;
  logic [7:0][7:0][3:0]        older_or_same;
  logic [7:0]                  head_valid;
  logic [7:0]                  next_valid;
  logic [7:0][2:0]             tail_count;
  logic [7:0][1:0]             tail_read;
  logic [7:0][1:0]             tail_write;
  logic [7:0][2:0]             owed;
  logic [7:0][TAIL_DEPTH-1:0][IG_SLOT_W-1:0] tail_slot;

  assign input_valid   = u_dut.input_valid;
  assign input_slot    = u_dut.input_slot;
  assign head_slot     = u_dut.head_slot;
  assign next_slot     = u_dut.next_slot;
  assign head_select   = u_dut.head_select;
  assign next_select   = u_dut.next_select;
  assign role_select   = u_dut.role_select;
  assign pop_head      = u_dut.pop_head;
  assign pop_next      = u_dut.pop_next;
  assign grant_head    = u_dut.grant_head;
  assign grant_next    = u_dut.grant_next;
  assign drop          = u_dut.drop;
  assign reference     = u_dut.reference;
  assign older         = u_dut.older;
  assign older_or_same = u_dut.older_or_same;

  for (genvar p = 0; p < PORTS; p++) begin : g_tap
    assign head_valid[p] = u_dut.g_port[p].u_buffer.head_valid;
    assign next_valid[p] = u_dut.g_port[p].u_buffer.next_valid;
    assign tail_count[p] = u_dut.g_port[p].u_buffer.tail_count;
    assign tail_read[p]  = u_dut.g_port[p].u_buffer.tail_read;
    assign tail_write[p] = u_dut.g_port[p].u_buffer.tail_write;
    assign owed[p]       = u_dut.g_port[p].u_buffer.owed;
    for (genvar i = 0; i < TAIL_DEPTH; i++) begin : g_entry
      assign tail_slot[p][i] = u_dut.g_port[p].u_buffer.tail_slot[i];
    end
  end

  function automatic logic [15:0] distance(logic [IG_SLOT_W-1:0] slot, logic [15:0] base);
    return slot[63:48] - base;
  endfunction

  // ---------------------------------------------------------------------------
  // Sources with the partition credit rule (the specification, section 5.5)
  // ---------------------------------------------------------------------------

  // in_flight counts the words sent less the credits returned before this
  // cycle. A source sends only while it is below IG_DEPTH, which allows all
  // that the partition's registered credit loop allows, and more.
  logic [7:0][3:0] in_flight;
  logic [7:0][3:0] occupancy;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_n) begin
        in_flight[p] <= '0;
      end else begin
        in_flight[p] <= in_flight[p] + 4'(ig_valid[p]) - 4'(ig_credit[p]);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      assume (!ig_valid[p] || in_flight[p] < 4'(IG_DEPTH));
      occupancy[p] = 4'(head_valid[p]) + 4'(next_valid[p]) + 4'(tail_count[p]);
    end
  end

  // Sequence numbers in net bits 47:40 on the two ports of the pair, sent
  // counts the words sent.
  logic [7:0][7:0] sent;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_n) begin
        sent[p] <= '0;
      end else begin
        sent[p] <= sent[p] + 8'(ig_valid[p]);
      end
    end
  end

  always_comb begin
    if (ig_valid[ROW]) begin
      assume (ig_slot[ROW][47:40] == sent[ROW]);
    end
    if (ig_valid[COLUMN]) begin
      assume (ig_slot[COLUMN][47:40] == sent[COLUMN]);
    end
  end

  // ---------------------------------------------------------------------------
  // Offers by the specification, section 6.2, from the places of the cycle before
  // ---------------------------------------------------------------------------

  // The place in which the present head and next words were compared in the
  // cycle before: the head or next place, or the input register standing in
  // for an empty one. A word that came up from the tail, or from the input
  // register while both places were taken, has no place and does not offer.
  logic [7:0]      was_reset;
  logic [7:0]      was_head_valid;
  logic [7:0]      was_next_valid;
  logic [7:0]      was_push;
  logic [7:0]      was_pop_head;
  logic [7:0]      was_pop_next;
  logic [7:0][1:0] head_place;
  logic [7:0][1:0] next_place;
  logic [7:0][15:0] reference_before;

  logic [ARRIVAL_W-1:0] arrival_before;

  // Wait order of two words as the rows take it: a tag above the counter
  // was taken in the counter's previous lap. The proof of nr_age_compare
  // alone holds this equal to comparing (counter - tag) mod 256, which would
  // make this proof too slow to finish.
  function automatic logic waited_longer(logic [IG_SLOT_W-1:0] a, logic [IG_SLOT_W-1:0] b);
    logic a_lapped;
    logic b_lapped;
    a_lapped = a[IG_SLOT_W-1:70] > arrival_before;
    b_lapped = b[IG_SLOT_W-1:70] > arrival_before;
    return (a_lapped == b_lapped) ? (a[IG_SLOT_W-1:70] < b[IG_SLOT_W-1:70]) : a_lapped;
  endfunction

  always_ff @(posedge clk) begin
    reference_before <= reference;
    arrival_before   <= u_dut.arrival;
    was_reset        <= {8{!rst_n}};
    was_head_valid   <= head_valid;
    was_next_valid   <= next_valid;
    was_push         <= input_valid;
    was_pop_head     <= pop_head;
    was_pop_next     <= pop_next;
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      if (was_reset[p]) begin
        head_place[p] = PLACE_NONE;
        next_place[p] = PLACE_NONE;
      end else if (!was_pop_head[p] && !was_pop_next[p]) begin
        head_place[p] = (was_head_valid[p] || was_push[p]) ? PLACE_HEAD : PLACE_NONE;
        next_place[p] = (was_next_valid[p] || (was_head_valid[p] && was_push[p])) ? PLACE_NEXT : PLACE_NONE;
      end else if (!was_pop_head[p]) begin
        head_place[p] = PLACE_HEAD;
        next_place[p] = PLACE_NONE;
      end else if (!was_pop_next[p]) begin
        head_place[p] = (was_next_valid[p] || was_push[p]) ? PLACE_NEXT : PLACE_NONE;
        next_place[p] = PLACE_NONE;
      end else begin
        head_place[p] = PLACE_NONE;
        next_place[p] = PLACE_NONE;
      end
    end
  end

  logic [7:0][7:0]  offer_head;  // [port][domain]
  logic [7:0][7:0]  offer_next;
  logic [7:0][7:0]  offer_role;
  logic [7:0][7:0][IG_SLOT_W-1:0] offer_word;  // [domain][port]

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int d = 0; d < DOMAINS; d++) begin
        offer_head[p][d] = head_valid[p] && (head_place[p] != PLACE_NONE) && (head_slot[p][66:64] == 3'(d));
        offer_next[p][d] = next_valid[p] && (next_place[p] != PLACE_NONE) && (next_slot[p][66:64] == 3'(d))
                           && (head_slot[p][66:64] != 3'(d));
        offer_role[p][d] = offer_next[p][d] || (head_place[p] == PLACE_NEXT);
        offer_word[d][p] = offer_next[p][d] ? next_slot[p] : head_slot[p];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Properties on every port and domain
  // ---------------------------------------------------------------------------

  logic [7:0] port_drop;
  logic [7:0] port_grant_head;
  logic [7:0] port_grant_next;
  logic [15:0] leaving_head;
  logic [7:0]  leaving_next;

  always_comb begin
    port_drop       = '0;
    port_grant_head = '0;
    port_grant_next = '0;
    for (int d = 0; d < DOMAINS; d++) begin
      port_drop       = port_drop | drop[d];
      port_grant_head = port_grant_head | grant_head[d];
      port_grant_next = port_grant_next | grant_next[d];
    end
  end

  // Checked on the two ports of the pair, so each port in seven tasks
  logic [7:0] checked;

  always_comb begin
    checked         = '0;
    checked[ROW]    = 1'b1;
    checked[COLUMN] = 1'b1;
  end

  always_comb begin
    if (checking) begin
      for (int p = 0; p < PORTS; p++) if (checked[p]) begin
        // The window: next only behind a head, the tail only behind both
        assert (!next_valid[p] || head_valid[p]);
        assert (tail_count[p] == '0 || next_valid[p]);
        assert (tail_count[p] <= 3'(TAIL_DEPTH));
        assert (tail_write[p] == 2'(tail_read[p] + tail_count[p][1:0]));

        // Credits: every word sent is in the input register, in the buffer,
        // owed, or credited in this cycle (the specification, section 6.1)
        assert (in_flight[p] == 4'(input_valid[p]) + occupancy[p] + 4'(owed[p]) + 4'(ig_credit[p]));
        assert (in_flight[p] <= 4'(IG_DEPTH));

        for (int d = 0; d < DOMAINS; d++) begin
          // offers and their roles
          assert (head_select[p][d] == offer_head[p][d]);
          assert (next_select[p][d] == offer_next[p][d]);
          if (offer_head[p][d] || offer_next[p][d]) begin
            assert (role_select[p][d] == offer_role[p][d]);
          end

          // grants and drops only to offered words
          if (grant_head[d][p]) begin
            assert (offer_head[p][d] && admit[d][head_slot[p][69:67]]);
          end
          if (grant_next[d][p]) begin
            assert (offer_next[p][d] && admit[d][next_slot[p][69:67]]);
            assert (head_slot[p][66:64] != 3'(d));
          end
          assert (drop[d][p] == (offer_head[p][d] && !admit[d][head_slot[p][69:67]]));
          // a next word of a queue not admitted waits
          if (offer_next[p][d] && !admit[d][next_slot[p][69:67]]) begin
            assert (!pop_next[p]);
          end
        end

        // a word leaves once, to one domain, and only from a valid place
        leaving_head = '0;
        leaving_next = '0;
        for (int d = 0; d < DOMAINS; d++) begin
          leaving_head = {leaving_head[14:0], 1'b0} | {15'd0, grant_head[d][p]};
          leaving_head = {leaving_head[14:0], 1'b0} | {15'd0, drop[d][p]};
          leaving_next = {leaving_next[6:0], 1'b0} | {7'd0, grant_next[d][p]};
        end
        assert ((leaving_head & (leaving_head - 16'd1)) == '0);
        assert ((leaving_next & (leaving_next - 8'd1)) == '0);
        assert (pop_head[p] == (port_grant_head[p] || port_drop[p]));
        assert (pop_next[p] == port_grant_next[p]);
        assert (!pop_head[p] || head_valid[p]);
        assert (!pop_next[p] || next_valid[p]);
        // head and next leave together only to two domains
        if (pop_head[p] && pop_next[p]) begin
          assert (head_slot[p][66:64] != next_slot[p][66:64]);
        end
      end
    end
  end

  // Drop counters add one per dropped head
  logic [7:0]       port_drop_before;
  logic [7:0][15:0] drop_count_before;
  logic             rst_n_before;

  always_ff @(posedge clk) begin
    port_drop_before  <= port_drop;
    drop_count_before <= drop_count;
    rst_n_before      <= rst_n;
  end

  always_comb begin
    if (checking && rst_n_before) begin
      for (int p = 0; p < PORTS; p++) if (checked[p]) begin
        assert (drop_count[p] == drop_count_before[p] + 16'(port_drop_before[p]));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Comparison rows of the pair (ROW, COLUMN)
  // ---------------------------------------------------------------------------

  logic [7:0][1:0] row_bit;

  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      row_bit[d] = {role_select[ROW][d], role_select[COLUMN][d]};
    end
  end

  always_comb begin
    if (checking) begin
      for (int d = 0; d < DOMAINS; d++) begin
        if ((offer_head[ROW][d] || offer_next[ROW][d]) && (offer_head[COLUMN][d] || offer_next[COLUMN][d])) begin
          if (distance(offer_word[d][ROW], reference_before[d]) != distance(offer_word[d][COLUMN], reference_before[d])) begin
            assert (older[ROW][COLUMN][row_bit[d]]
                    == (distance(offer_word[d][ROW], reference_before[d]) < distance(offer_word[d][COLUMN], reference_before[d])));
            assert (older_or_same[ROW][COLUMN][row_bit[d]] == older[ROW][COLUMN][row_bit[d]]);
          end else begin
            assert (older[ROW][COLUMN][row_bit[d]] == waited_longer(offer_word[d][ROW], offer_word[d][COLUMN]));
            assert (older_or_same[ROW][COLUMN][row_bit[d]]
                    == (waited_longer(offer_word[d][ROW], offer_word[d][COLUMN])
                        || offer_word[d][ROW][IG_SLOT_W-1:70] == offer_word[d][COLUMN][IG_SLOT_W-1:70]));
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Order of the words of the pair's ports
  // ---------------------------------------------------------------------------

  // The sequence numbers show the order of a port's words in the buffer.
  // From the next word on they are the newest words sent, without a gap and
  // in their order: next word, tail from its read index, input register. The
  // head stays until it leaves, and is then replaced by the word that was
  // behind it: the next word, or the word after the next one when both
  // leave. So the head is older than every other word in the buffer, and all
  // words between the head and the next word have left. With words leaving
  // only from the head and next places, and a next word only while the head
  // is of another domain (proved above), each domain takes the port's words
  // in order.
  function automatic logic [7:0] number(logic [IG_SLOT_W-1:0] slot);
    return slot[47:40];
  endfunction

  logic [7:0][7:0] was_head_number;
  logic [7:0][7:0] was_next_number;
  logic [7:0][7:0] was_input_number;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      was_head_number[p]  <= number(head_slot[p]);
      was_next_number[p]  <= number(next_slot[p]);
      was_input_number[p] <= number(input_slot[p]);
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_order
    localparam int P = (k == 0) ? ROW : COLUMN;

    logic [7:0] behind_head;

    assign behind_head = sent[P] - 8'd1 - 8'(input_valid[P]) - 8'(tail_count[P]);

    always_comb begin
      if (checking) begin
        if (input_valid[P]) begin
          assert (number(input_slot[P]) == sent[P] - 8'd1);
        end
        if (next_valid[P]) begin
          assert (number(next_slot[P]) == behind_head);
          for (int i = 0; i < TAIL_DEPTH; i++) begin
            if (3'(i) < tail_count[P]) begin
              assert (number(tail_slot[P][2'(tail_read[P] + 2'(i))]) == behind_head + 8'(1 + i));
            end
          end
        end

        // how the head is replaced
        if (!was_reset[P] && head_valid[P]) begin
          if (!was_pop_head[P] && was_head_valid[P]) begin
            assert (number(head_slot[P]) == was_head_number[P]);
          end else if (!was_pop_head[P]) begin
            assert (number(head_slot[P]) == was_input_number[P]);
          end else if (!was_pop_next[P]) begin
            assert (number(head_slot[P]) == (was_next_valid[P] ? was_next_number[P] : was_input_number[P]));
          end else begin
            assert (number(head_slot[P]) == was_next_number[P] + 8'd1);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Covers
  // ---------------------------------------------------------------------------

  always_comb begin
    if (checking) begin
      cover (head_select[0][2] && head_select[1][2] && head_select[2][2] && head_select[3][2] &&
             head_select[4][2] && head_select[5][2] && head_select[6][2] && head_select[7][2]);
      cover (pop_head[ROW] && pop_next[ROW]);
      cover (pop_next[COLUMN] && !pop_head[COLUMN]);
      cover (port_drop[ROW] && pop_next[ROW]);
      cover (offer_next[ROW][3] && !admit[3][next_slot[ROW][69:67]]);
      cover (owed[COLUMN] != '0);
      cover ((offer_head[ROW][4] || offer_next[ROW][4]) && (offer_head[COLUMN][4] || offer_next[COLUMN][4]) &&
             row_bit[4] == 2'b11);
      cover (buffer_write[5] && drop_count[3] != '0);
    end
  end

endmodule
