// ----------------------------------------------------------------------------
// nr_egress_port.sv: schedule, credit and slot pipeline of one output port
// ----------------------------------------------------------------------------
module nr_egress_port
  import nr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     egress_enable,
  input  logic [7:0]               schedule_length,

  // Queues (domain, this port)
  input  logic [DOMAINS-1:0]       queue_nonempty,
  input  logic [DOMAINS-1:0]       queue_several,
  output logic [DOMAINS-1:0]       request,
  output logic [$clog2(FIFO_DEPTH+1)-1:0] credit_level,
  input  logic [DOMAINS-1:0]       grant,
  input  logic [DOMAINS-1:0][63:0] buffer_data,

  // Route table
  output logic                     route_request,
  output logic [7:0]               route_address,
  input  logic                     route_granted,
  input  logic                     route_replaced,
  input  logic [3:0]               route_entry,

  // Partition egress
  output logic                     eg_valid,
  output logic                     eg_data,
  output logic [2:0]               eg_domain,
  output logic [63:0]              eg_word,
  input  logic                     eg_credit
);

  localparam int CREDIT_W = $clog2(FIFO_DEPTH + 1);

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // Prefetch entries {enable, domain}, entry 0 is the head
  logic [1:0][3:0]          entry_q;
  logic [1:0][3:0]          entry_next;
  logic [1:0]               count_q;
  logic [1:0]               count_next;

  // The route table output holds one more entry while pending_q is set
  logic                     pending_q;
  logic [7:0]               slot_q;
  logic [7:0]               next_slot;

  logic [CREDIT_W-1:0]      credit_q;
  logic                     credit_in_q;

  logic [DOMAINS-1:0]       request_q;
  logic                     idle_q;

  // Slot pipeline
  logic                     first_valid_q;
  logic                     first_data_q;
  logic [2:0]               first_domain_q;
  logic                     second_valid_q;
  logic                     second_data_q;
  logic [2:0]               second_domain_q;
  logic [DOMAINS-1:0]       second_select_q;
  logic [63:0]              word_mux;

  // ---------------------------------------------------------------------------
  // Slot decision
  // ---------------------------------------------------------------------------

  logic                     send_data;
  logic                     pop;
  logic                     capture;

  assign send_data = |grant;
  assign pop = idle_q | send_data;
  assign capture = pending_q & (pop | (count_q != 2'd2));

  // Next head without and with a pop
  logic [3:0]               head_hold;
  logic [3:0]               head_pop;
  logic                     head_hold_valid;
  logic                     head_pop_valid;
  logic                     credit_hold_ok;
  logic                     credit_pop_ok;
  logic                     go_hold;
  logic                     go_pop;
  logic [DOMAINS-1:0]       select_hold;
  logic [DOMAINS-1:0]       select_pop;

  assign head_hold = (count_q == 2'd0) ? route_entry : entry_q[0];
  assign head_pop = (count_q == 2'd2) ? entry_q[1] : route_entry;
  assign head_hold_valid = (count_q != 2'd0) | pending_q;
  assign head_pop_valid = (count_q == 2'd2) | pending_q;

  assign credit_hold_ok = (credit_q != '0) | credit_in_q;
  assign credit_pop_ok = (credit_q > CREDIT_W'(1)) | credit_in_q;

  assign go_hold = egress_enable & head_hold_valid & credit_hold_ok;
  assign go_pop = egress_enable & head_pop_valid & credit_pop_ok;

  always_comb begin
    for (int domain = 0; domain < DOMAINS; domain++) begin
      select_hold[domain] = head_hold[3] & (head_hold[2:0] == 3'(domain));
      select_pop[domain] = head_pop[3] & (head_pop[2:0] == 3'(domain));
    end
  end

  // Queue occupancy, with this cycle's grant folded in late. A queue of one
  // entry granted now counts as empty, since the length seen here moves only
  // at the edge.
  logic [DOMAINS-1:0]       nonempty_now;
  logic [DOMAINS-1:0]       nonempty_next;

  assign nonempty_now = queue_nonempty;

  always_comb begin
    for (int domain = 0; domain < DOMAINS; domain++) begin
      nonempty_next[domain] = grant[domain] ? queue_several[domain] : queue_nonempty[domain];
    end
  end

  logic [DOMAINS-1:0]       request_hold;
  logic [DOMAINS-1:0]       request_pop;
  logic                     idle_hold;
  logic                     idle_pop;

  assign request_hold = {DOMAINS{go_hold}} & select_hold & nonempty_now;
  assign request_pop = {DOMAINS{go_pop}} & select_pop & nonempty_next;
  assign idle_hold = go_hold & !(|(select_hold & nonempty_now));
  assign idle_pop = go_pop & !(|(select_pop & nonempty_next));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= '0;
      idle_q <= 1'b0;
    end else if (pop) begin
      request_q <= request_pop;
      idle_q <= idle_pop;
    end else begin
      request_q <= request_hold;
      idle_q <= idle_hold;
    end
  end

  assign request = request_q;

  // ---------------------------------------------------------------------------
  // Route table prefetch
  // ---------------------------------------------------------------------------

  assign next_slot = (slot_q >= schedule_length) ? 8'd0 : slot_q + 8'd1;

  // A read is issued only when its entry is sure to be taken at the next edge
  // or can wait on the table output.
  assign route_request = egress_enable & (!pending_q | (count_q != 2'd2));
  assign route_address = pending_q ? next_slot : slot_q;

  assign entry_next[0] = pop ? head_pop : head_hold;
  assign entry_next[1] = (pop | (count_q == 2'd1)) ? route_entry : entry_q[1];
  assign count_next = count_q - 2'(pop) + 2'(capture);

  always_ff @(posedge clk) begin
    entry_q <= entry_next;
  end

  // A register read replaces the table output, so an entry still waiting
  // there is dropped and read again.
  always_ff @(posedge clk) begin
    if (!rst_n || !egress_enable) begin
      count_q <= '0;
      pending_q <= 1'b0;
      slot_q <= '0;
    end else begin
      count_q <= count_next;
      pending_q <= route_granted | (pending_q & !capture & !route_replaced);
      if (capture) begin
        slot_q <= next_slot;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Credit
  // ---------------------------------------------------------------------------

  // Both sums are ready before the grant, which only selects one
  logic [CREDIT_W-1:0]      credit_kept;
  logic [CREDIT_W-1:0]      credit_spent;

  assign credit_kept = credit_q + CREDIT_W'(credit_in_q);
  assign credit_spent = credit_q - CREDIT_W'(!credit_in_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in_q <= 1'b0;
      credit_q <= CREDIT_W'(FIFO_DEPTH);
    end else begin
      credit_in_q <= eg_credit;
      credit_q <= pop ? credit_spent : credit_kept;
    end
  end

  assign credit_level = credit_q;

  // ---------------------------------------------------------------------------
  // Slot pipeline: buffer address, buffer read, egress register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid_q <= 1'b0;
      first_data_q <= 1'b0;
      second_valid_q <= 1'b0;
      second_data_q <= 1'b0;
      second_select_q <= '0;
    end else begin
      first_valid_q <= pop;
      first_data_q <= send_data;
      second_valid_q <= first_valid_q;
      second_data_q <= first_data_q;
      for (int domain = 0; domain < DOMAINS; domain++) begin
        second_select_q[domain] <= first_data_q & (first_domain_q == 3'(domain));
      end
    end
  end

  always_ff @(posedge clk) begin
    first_domain_q <= entry_q[0][2:0];
    second_domain_q <= first_domain_q;
  end

  always_comb begin
    word_mux = '0;
    for (int domain = 0; domain < DOMAINS; domain++) begin
      word_mux = word_mux | ({64{second_select_q[domain]}} & buffer_data[domain]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_valid <= 1'b0;
      eg_data <= 1'b0;
    end else begin
      eg_valid <= second_valid_q;
      eg_data <= second_data_q;
    end
  end

  always_ff @(posedge clk) begin
    eg_domain <= second_data_q ? second_domain_q : 3'd0;
    eg_word <= word_mux;
  end

endmodule
