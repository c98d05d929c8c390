// ----------------------------------------------------------------------------
// nr_ingress_formal.sv: comparison rows and grants of the ingress
// ----------------------------------------------------------------------------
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

  // Reset at the first edge, and again whenever the solver chooses
  logic first_cycle = 1'b1;
  logic rst_n;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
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
  // Eligible heads, from the state of the design
  // ---------------------------------------------------------------------------

  logic [7:0]       head_ready;
  logic [7:0][69:0] head_slot;
  logic [7:0][7:0]  grant;
  logic [7:0][15:0] reference;
  logic [7:0][15:0] reference_before;
  logic [7:0][7:0]  eligible;
  logic             checking = 1'b0;

  assign head_ready = u_dut.head_ready;
  assign head_slot  = u_dut.head_slot;
  assign grant      = u_dut.grant;
  assign reference  = u_dut.reference;

  // Grants of a cycle use comparisons made with the reference of the cycle before.
  always_ff @(posedge clk) begin
    reference_before <= reference;
    checking         <= !first_cycle;
  end

  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      for (int p = 0; p < PORTS; p++) begin
        eligible[d][p] = head_ready[p] && (head_slot[p][66:64] == 3'(d)) && admit[d][head_slot[p][69:67]];
      end
    end
  end

  function automatic logic [15:0] distance(logic [69:0] slot, logic [15:0] base);
    return slot[63:48] - base;
  endfunction

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  // The ordering of the grant itself is proved on the arbiter alone, for rows
  // of any order. Here the rows are shown to order every pair of ready heads
  // of one domain by distance to the reference.
  logic [7:0][7:0]       older;
  logic [7:0][7:0]       older_or_same;
  logic [7:0][7:0][15:0] distance_p;
  logic [7:0][7:0][15:0] distance_q;

  assign older         = u_dut.older;
  assign older_or_same = u_dut.older_or_same;

  // Distances of heads p and q to the reference of the domain of p
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        distance_p[p][q] = distance(head_slot[p], reference_before[head_slot[p][66:64]]);
        distance_q[p][q] = distance(head_slot[q], reference_before[head_slot[p][66:64]]);
      end
    end
  end

  always_comb begin
    if (checking) begin
      for (int d = 0; d < DOMAINS; d++) begin
        // no grant without an eligible head
        if (eligible[d] == '0) begin
          assert (grant[d] == '0);
        end

        // only an eligible head of this domain
        for (int p = 0; p < PORTS; p++) begin
          if (grant[d][p]) begin
            assert (eligible[d][p]);
          end
        end
      end

      // row of the pair (ROW, COLUMN)
      if (head_ready[ROW] && head_ready[COLUMN] && head_slot[ROW][66:64] == head_slot[COLUMN][66:64]) begin
        assert (older[ROW][COLUMN] == (distance_p[ROW][COLUMN] < distance_q[ROW][COLUMN]));
        assert (older_or_same[ROW][COLUMN] == (distance_p[ROW][COLUMN] <= distance_q[ROW][COLUMN]));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Covers
  // ---------------------------------------------------------------------------

  always_comb begin
    if (checking) begin
      cover (eligible[2] == 8'hff);
      cover (eligible[2] == 8'hff && head_slot[0][63:48] == 16'd1000 && head_slot[1][63:48] == 16'd1010 && head_slot[2][63:48] == 16'd33773);
      cover (buffer_write[5] && drop_count[3] != '0);
    end
  end

endmodule
