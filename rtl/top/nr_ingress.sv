// ----------------------------------------------------------------------------
// nr_ingress.sv: ingress buffers and domain write arbiters
// ----------------------------------------------------------------------------
module nr_ingress
  import nr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [7:0]             ig_valid,
  input  logic [7:0][69:0]       ig_slot,
  output logic [7:0]             ig_credit,
  input  logic [7:0][7:0]        admit,
  input  logic [7:0][6:0]        next_free,
  input  logic [7:0][7:0][6:0]   queue_tail,
  output logic [7:0]             write_request,
  output logic [7:0][7:0]        write_queue,
  output logic [7:0][6:0]        write_tail,
  output logic [7:0]             buffer_write,
  output logic [7:0][6:0]        buffer_address,
  output logic [7:0][63:0]       buffer_data,
  output logic [7:0][15:0]       drop_count
);

  // Input registers
  logic [7:0]                      input_valid;
  logic [7:0][IG_SLOT_W-1:0]       input_slot;
  logic [ARRIVAL_W-1:0]            arrival;

  // Port buffers
  logic [7:0][IG_SLOT_W-1:0]       head_slot;
  logic [7:0][7:0]                 head_port_select;
  logic [7:0][7:0]                 head_select;
  logic [7:0][7:0]                 role_select;
  logic [7:0][IG_SLOT_W-1:0]       next_slot;
  logic [7:0][7:0]                 next_port_select;
  logic [7:0][7:0]                 next_select;
  logic [7:0]                      pop_head;
  logic [7:0]                      pop_next;

  // Age comparison
  logic [7:0][15:0]                compare_head_stamp;
  logic [7:0][2:0]                 compare_head_domain;
  logic [7:0][15:0]                compare_next_stamp;
  logic [7:0][2:0]                 compare_next_domain;
  logic [7:0][ARRIVAL_W-1:0]       compare_head_arrival;
  logic [7:0][ARRIVAL_W-1:0]       compare_next_arrival;
  logic [7:0][15:0]                reference;
  logic [7:0][7:0][3:0]            older;
  logic [7:0][7:0][3:0]            older_or_same;

  // Arbiters, indexed [domain][port]
  logic [7:0][7:0]                 grant_head;
  logic [7:0][7:0]                 grant_next;
  logic [7:0][7:0]                 drop;
  logic [7:0]                      port_drop;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= '0;
      arrival     <= '0;
    end else begin
      input_valid <= ig_valid;
      arrival     <= arrival + 1'b1;
    end
  end

  // Each word carries the cycle it arrived in, which orders equal stamps
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      input_slot[p] <= {arrival, ig_slot[p]};
    end
  end

  // ---------------------------------------------------------------------------
  // Port buffers
  // ---------------------------------------------------------------------------

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    nr_ingress_buffer #(
      .DEPTH (IG_DEPTH)
    ) u_buffer (
      .clk                  (clk),
      .rst_n                (rst_n),
      .push                 (input_valid[p]),
      .push_slot            (input_slot[p]),
      .pop_head             (pop_head[p]),
      .pop_next             (pop_next[p]),
      .head_slot            (head_slot[p]),
      .head_port_select     (head_port_select[p]),
      .head_select          (head_select[p]),
      .role_select          (role_select[p]),
      .next_slot            (next_slot[p]),
      .next_port_select     (next_port_select[p]),
      .next_select          (next_select[p]),
      .compare_head_stamp   (compare_head_stamp[p]),
      .compare_head_domain  (compare_head_domain[p]),
      .compare_next_stamp   (compare_next_stamp[p]),
      .compare_next_domain  (compare_next_domain[p]),
      .compare_head_arrival (compare_head_arrival[p]),
      .compare_next_arrival (compare_next_arrival[p]),
      .credit               (ig_credit[p])
    );
  end

  // ---------------------------------------------------------------------------
  // Age comparison
  // ---------------------------------------------------------------------------

  nr_age_compare u_age_compare (
    .clk           (clk),
    .head_stamp    (compare_head_stamp),
    .head_domain   (compare_head_domain),
    .next_stamp    (compare_next_stamp),
    .next_domain   (compare_next_domain),
    .head_arrival  (compare_head_arrival),
    .next_arrival  (compare_next_arrival),
    .now           (arrival),
    .reference     (reference),
    .older         (older),
    .older_or_same (older_or_same)
  );

  // ---------------------------------------------------------------------------
  // Domain write arbiters
  // ---------------------------------------------------------------------------

  for (genvar d = 0; d < DOMAINS; d++) begin : g_domain
    nr_write_arbiter #(
      .DOMAIN (d)
    ) u_arbiter (
      .clk                (clk),
      .rst_n              (rst_n),
      .head_select        (head_select),
      .next_select        (next_select),
      .role_select        (role_select),
      .head_port_select   (head_port_select),
      .next_port_select   (next_port_select),
      .head_slot          (head_slot),
      .next_slot          (next_slot),
      .older              (older),
      .older_or_same      (older_or_same),
      .admit              (admit[d]),
      .next_free          (next_free[d]),
      .queue_tail         (queue_tail[d]),
      .grant_head         (grant_head[d]),
      .grant_next         (grant_next[d]),
      .drop               (drop[d]),
      .write_request      (write_request[d]),
      .write_queue        (write_queue[d]),
      .write_tail         (write_tail[d]),
      .reference          (reference[d]),
      .buffer_write       (buffer_write[d]),
      .buffer_address     (buffer_address[d]),
      .buffer_data        (buffer_data[d])
    );
  end

  // A word belongs to one domain, so at most one arbiter takes it. A port's
  // head and next can leave in one cycle, to two domains.
  always_comb begin
    pop_head  = '0;
    pop_next  = '0;
    port_drop = '0;
    for (int d = 0; d < DOMAINS; d++) begin
      pop_head  = pop_head | grant_head[d] | drop[d];
      pop_next  = pop_next | grant_next[d];
      port_drop = port_drop | drop[d];
    end
  end

  // ---------------------------------------------------------------------------
  // Drop counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (port_drop[p]) begin
          drop_count[p] <= drop_count[p] + 1'b1;
        end
      end
    end
  end

endmodule
