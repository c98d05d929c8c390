// ----------------------------------------------------------------------------
// nr_write_arbiter.sv: oldest-first write grant of one domain
// ----------------------------------------------------------------------------
module nr_write_arbiter
  import nr_pkg::*;
#(
  parameter int DOMAIN = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [7:0]          head_ready,
  input  logic [7:0][7:0]     head_domain_select,
  input  logic [7:0][7:0]     head_port_select,
  input  logic [7:0][69:0]    head_slot,
  input  logic [7:0][7:0]     older,
  input  logic [7:0][7:0]     older_or_same,
  input  logic [7:0]          admit,
  input  logic [6:0]          next_free,
  input  logic [7:0][6:0]     queue_tail,
  output logic [7:0]          grant,
  output logic [7:0]          drop,
  output logic                write_request,
  output logic [7:0]          write_queue,
  output logic [6:0]          write_tail,
  output logic [15:0]         reference,
  output logic                buffer_write,
  output logic [6:0]          buffer_address,
  output logic [63:0]         buffer_data
);

  logic [7:0]      candidate;
  logic [7:0]      head_admitted;
  logic [7:0]      request;
  logic            any_request;
  logic [7:0]      tie_behind;
  logic [7:0]      tie_behind_next;
  logic [7:0][7:0] beats;
  logic [7:0]      advance;
  logic [7:0][6:0] head_tail;
  logic [6:0]      winner_tail;
  logic [63:0]     winner_word;

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------

  // Heads of admitted queues request, the others drop
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      candidate[p]     = head_ready[p] & head_domain_select[p][DOMAIN];
      head_admitted[p] = |(head_port_select[p] & admit);
      request[p]       = candidate[p] & head_admitted[p];
      drop[p]          = candidate[p] & ~head_admitted[p];
    end
  end

  assign any_request = |request;

  // ---------------------------------------------------------------------------
  // Oldest first, round robin on equal distance
  // ---------------------------------------------------------------------------

  // tie_behind[i] is set for ports after the last winner, which come first on
  // a tie. It is registered as decoded from the grant to keep the round-robin
  // pointer out of the start of the grant path.
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      tie_behind_next[i] = |(grant & ((8'd1 << i) - 8'd1));
    end
  end

  // The age comparison gives only p < q, and beats[q][p] is its complement.
  always_comb begin
    beats = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int q = p + 1; q < PORTS; q++) begin
        beats[p][q] = (tie_behind[p] | ~tie_behind[q]) ? older_or_same[p][q] : older[p][q];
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
        advance[o] = advance[o] | (grant[p] & head_port_select[p][o]);
      end
    end
  end

  assign write_request = any_request;
  assign write_queue   = advance;

  // Tail of each head's queue, ready before the grant
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      head_tail[p] = queue_tail[head_slot[p][69:67]];
    end
  end

  always_comb begin
    winner_tail = '0;
    winner_word = '0;
    for (int p = 0; p < PORTS; p++) begin
      winner_tail = winner_tail | ({7{grant[p]}} & head_tail[p]);
      winner_word = winner_word | ({64{grant[p]}} & head_slot[p][63:0]);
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
