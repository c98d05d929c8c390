// ----------------------------------------------------------------------------
// nr_read_arbiter.sv: most-urgent-first read grant of one domain buffer
// ----------------------------------------------------------------------------
module nr_read_arbiter
  import nr_pkg::*;
#(
  parameter int URGENCY_W = $clog2(EG_SLOTS + 2)
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [PORTS-1:0]               request,
  input  logic [PORTS-1:0][URGENCY_W-1:0] urgency,
  input  logic [PORTS-1:0][6:0]          queue_head,
  output logic [PORTS-1:0]               grant,
  output logic                           read_enable,
  output logic [6:0]                     read_address
);

  logic [PORTS-1:0]            tie_behind;
  logic [PORTS-1:0]            tie_behind_next;
  logic [PORTS-1:0][PORTS-1:0] beats;
  logic [6:0]                  winner_head;

  // ---------------------------------------------------------------------------
  // Most urgent first, round robin on equal urgency
  // ---------------------------------------------------------------------------

  // A port's urgency (nr_egress_port) ranks a port that must wait for credits
  // below one that can send the word at once, ports with a credit to spare
  // equal, and a port whose transmit side is in reset below every live port.
  // tie_behind[i] marks the ports after the last winner, which come first on
  // equal urgency.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      tie_behind_next[port] = |(grant & ((PORTS'(1) << port) - PORTS'(1)));
    end
  end

  always_comb begin
    beats = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int q = p + 1; q < PORTS; q++) begin
        beats[p][q] = (tie_behind[p] | ~tie_behind[q]) ? (urgency[p] >= urgency[q]) : (urgency[p] > urgency[q]);
        beats[q][p] = ~beats[p][q];
      end
    end
  end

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
    end else if (|request) begin
      tie_behind <= tie_behind_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Read address
  // ---------------------------------------------------------------------------

  always_comb begin
    winner_head = '0;
    for (int port = 0; port < PORTS; port++) begin
      winner_head = winner_head | ({7{grant[port]}} & queue_head[port]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= |request;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= winner_head;
  end

endmodule
