// ----------------------------------------------------------------------------
// nr_write_arbiter.sv: oldest-first write grant of one domain
// ----------------------------------------------------------------------------
module nr_write_arbiter
  import nr_pkg::*;
#(
  parameter int DOMAIN = 0
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [7:0][7:0]                 head_select,
  input  logic [7:0][7:0]                 next_select,
  input  logic [7:0][7:0]                 role_select,
  input  logic [7:0][7:0]                 head_port_select,
  input  logic [7:0][7:0]                 next_port_select,
  input  logic [7:0][IG_SLOT_W-1:0]       head_slot,
  input  logic [7:0][IG_SLOT_W-1:0]       next_slot,
  input  logic [7:0][7:0][3:0]            older,
  input  logic [7:0][7:0][3:0]            older_or_same,
  input  logic [7:0]                      admit,
  input  logic [6:0]                      next_free,
  input  logic [7:0][6:0]                 queue_tail,
  output logic [7:0]                      grant_head,
  output logic [7:0]                      grant_next,
  output logic [7:0]                      drop,
  output logic                            write_request,
  output logic [7:0]                      write_queue,
  output logic [6:0]                      write_tail,
  output logic [15:0]                     reference,
  output logic                            buffer_write,
  output logic [6:0]                      buffer_address,
  output logic [63:0]                     buffer_data
);

  logic [7:0]      from_head;
  logic [7:0]      from_next;
  logic [7:0][7:0] word_port_select;
  logic [7:0]      word_role;
  logic [7:0]      admitted;
  logic [7:0]      request;
  logic [7:0]      grant;
  logic            any_request;
  logic [7:0]      tie_behind;
  logic [7:0]      tie_behind_next;
  logic [7:0][7:0] beats;
  logic [7:0]      advance;
  logic [6:0]      winner_tail;
  logic [63:0]     winner_word;

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------

  // Each port offers its first word of this domain among head and next. Heads
  // of queues that are not admitted drop, next words wait.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      from_head[p]        = head_select[p][DOMAIN];
      from_next[p]        = next_select[p][DOMAIN];
      word_port_select[p] = from_next[p] ? next_port_select[p] : head_port_select[p];
      word_role[p]        = role_select[p][DOMAIN];
      admitted[p]         = |(word_port_select[p] & admit);
      request[p]          = (from_head[p] | from_next[p]) & admitted[p];
      drop[p]             = from_head[p] & ~admitted[p];
    end
  end

  assign any_request = |request;

  // ---------------------------------------------------------------------------
  // Oldest first, then longest wait, round robin on a full tie
  // ---------------------------------------------------------------------------

  // tie_behind[i] is set for ports after the last winner, which come first on
  // a tie. It is registered as decoded from the grant to keep the round-robin
  // pointer out of the start of the grant path.
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      tie_behind_next[i] = |(grant & ((8'd1 << i) - 8'd1));
    end
  end

  // The age comparison (nr_age_compare) gives only p < q, and beats[q][p] is
  // its complement. Its rows rank equal stamps by the wait in the input
  // buffers, so round robin decides only between words that arrived together.
  always_comb begin
    beats = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int q = p + 1; q < PORTS; q++) begin
        beats[p][q] = (tie_behind[p] | ~tie_behind[q]) ? older_or_same[p][q][{word_role[p], word_role[q]}]
                                                       : older[p][q][{word_role[p], word_role[q]}];
        beats[q][p] = ~beats[p][q];
      end
    end
  end

  // Final grant
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      grant[p] = request[p];
      for (int q = 0; q < PORTS; q++) begin
        if (q != p) begin
          grant[p] = grant[p] & (beats[p][q] | ~request[q]);
        end
      end
    end
  end

  assign grant_head = grant & from_head;
  assign grant_next = grant & from_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tie_behind <= '0;
      reference  <= 16'h8000;
    end else if (any_request) begin
      tie_behind <= tie_behind_next;
      reference  <= {~winner_word[63], winner_word[62:48]};
    end
  end

  // ---------------------------------------------------------------------------
  // Queue update and write request
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      advance[o] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        advance[o] = advance[o] | (grant[p] & word_port_select[p][o]);
      end
    end
  end

  assign write_request = any_request;
  assign write_queue   = advance;

  // Winner's word and the tail of its queue
  always_comb begin
    winner_tail = '0;
    winner_word = '0;
    for (int o = 0; o < PORTS; o++) begin
      winner_tail = winner_tail | ({7{advance[o]}} & queue_tail[o]);
    end
    for (int p = 0; p < PORTS; p++) begin
      winner_word = winner_word | ({64{grant_head[p]}} & head_slot[p][63:0])
                                | ({64{grant_next[p]}} & next_slot[p][63:0]);
    end
  end

  assign write_tail = winner_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= 1'b0;
    end else begin
      buffer_write <= any_request;
    end
  end

  // The entry comes from the next-free register, so the address needs no
  // grant. Payload loads every cycle and is qualified by buffer_write.
  always_ff @(posedge clk) begin
    buffer_address <= next_free;
    buffer_data    <= winner_word;
  end

endmodule
