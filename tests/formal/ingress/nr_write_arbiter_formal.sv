// ----------------------------------------------------------------------------
// nr_write_arbiter_formal.sv: one domain grants the oldest eligible head
// ----------------------------------------------------------------------------
module nr_write_arbiter_formal
  import nr_pkg::*;
#(
  parameter int DOMAIN = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       head_ready,
  input  logic [7:0][69:0] head_slot,
  input  logic [7:0][7:0]  older,
  input  logic [7:0][7:0]  older_or_same,
  input  logic [7:0][15:0] distance,
  input  logic [7:0]       admit,
  input  logic [6:0]       next_free,
  input  logic [7:0][6:0]  queue_tail
);

  logic [7:0][7:0] head_domain_select;
  logic [7:0][7:0] head_port_select;
  logic [7:0]      grant;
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
      head_domain_select[p] = 8'd1 << head_slot[p][66:64];
      head_port_select[p]   = 8'd1 << head_slot[p][69:67];
    end
  end

  nr_write_arbiter #(
    .DOMAIN (DOMAIN)
  ) u_arbiter (
    .clk                (clk),
    .rst_n              (rst_n),
    .head_ready         (head_ready),
    .head_domain_select (head_domain_select),
    .head_port_select   (head_port_select),
    .head_slot          (head_slot),
    .older              (older),
    .older_or_same      (older_or_same),
    .admit              (admit),
    .next_free          (next_free),
    .queue_tail         (queue_tail),
    .grant              (grant),
    .drop               (drop),
    .write_request      (write_request),
    .write_queue        (write_queue),
    .write_tail         (write_tail),
    .reference          (reference),
    .buffer_write       (buffer_write),
    .buffer_address     (buffer_address),
    .buffer_data        (buffer_data)
  );

  // ---------------------------------------------------------------------------
  // Eligible heads
  // ---------------------------------------------------------------------------

  logic [7:0] eligible;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      eligible[p] = head_ready[p] && (head_slot[p][66:64] == 3'(DOMAIN)) && admit[head_slot[p][69:67]];
    end
  end

  // ---------------------------------------------------------------------------
  // Rows of any order between eligible heads, others free
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int q = p + 1; q < PORTS; q++) begin
        if (eligible[p] && eligible[q]) begin
          assume (older[p][q] == (distance[p] < distance[q]));
          assume (older_or_same[p][q] == (distance[p] <= distance[q]));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Properties, in any state of the arbiter
  // ---------------------------------------------------------------------------

  always_comb begin
    if (eligible != '0) begin
      assert ((grant != '0) && ((grant & (grant - 8'd1)) == '0));
    end else begin
      assert (grant == '0);
    end
    for (int p = 0; p < PORTS; p++) begin
      if (grant[p]) begin
        assert (eligible[p]);
        for (int q = 0; q < PORTS; q++) begin
          if (eligible[q]) begin
            assert (distance[p] <= distance[q]);
          end
        end
      end
    end
  end

  // Queue update of the winner
  always_comb begin
    assert (write_request == (eligible != '0));
    if (grant == '0) begin
      assert (write_queue == '0);
    end
    for (int p = 0; p < PORTS; p++) begin
      if (grant[p]) begin
        assert (write_queue == (8'd1 << head_slot[p][69:67]));
        assert (write_tail == queue_tail[head_slot[p][69:67]]);
      end
    end
  end

endmodule
