// ----------------------------------------------------------------------------
// nr_egress_port.sv: schedule, slot buffer and credits of one output port
// ----------------------------------------------------------------------------
module nr_egress_port
  import nr_pkg::*;
#(
  parameter int URGENCY_W = $clog2(EG_SLOTS + 2)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     egress_enable,
  input  logic [7:0]               schedule_length,

  // Queues (domain, this port)
  input  logic [DOMAINS-1:0]       queue_nonempty,
  input  logic [DOMAINS-1:0]       queue_several,
  output logic [DOMAINS-1:0]       request,
  output logic [URGENCY_W-1:0]     urgency,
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
  input  logic                     eg_credit,
  input  logic                     eg_alive
);

  localparam int CREDIT_W    = $clog2(FIFO_DEPTH + 1);
  localparam int SLOT_W      = $clog2(EG_SLOTS);
  localparam int COUNT_W     = $clog2(EG_SLOTS + 1);
  localparam int LANES       = 2;
  localparam int URGENCY_TOP = EG_SLOTS;

  // Position of the slot offset places after base, in slot order. Positions
  // and offsets lie below EG_SLOTS, so one subtraction wraps the sum, and no
  // divider is built for it.
  function automatic logic [SLOT_W-1:0] slot_after(input logic [SLOT_W-1:0] base, input int offset);
    logic [SLOT_W:0] sum;
    sum = {1'b0, base} + (SLOT_W + 1)'(offset);
    return (sum >= (SLOT_W + 1)'(EG_SLOTS)) ? SLOT_W'(sum - (SLOT_W + 1)'(EG_SLOTS)) : SLOT_W'(sum);
  endfunction

  // ---------------------------------------------------------------------------
  // Route table prefetch
  // ---------------------------------------------------------------------------

  // Prefetch entries {enable, domain}, entry 0 is the head
  logic [1:0][3:0] entry_q;
  logic [1:0][3:0] entry_next;
  logic [1:0]      count_q;
  logic [1:0]      count_next;

  // The route table output holds one more entry while pending_q is set
  logic            pending_q;
  logic [7:0]      slot_q;
  logic [7:0]      next_slot;

  logic            take;
  logic            capture;
  logic [3:0]      head_entry;
  logic [3:0]      head_after;
  logic            head_valid;

  assign head_entry = (count_q == 2'd0) ? route_entry : entry_q[0];
  assign head_after = (count_q == 2'd2) ? entry_q[1] : route_entry;
  assign head_valid = (count_q != 2'd0) | pending_q;

  assign capture = pending_q & (take | (count_q != 2'd2));
  assign next_slot = (slot_q >= schedule_length) ? 8'd0 : slot_q + 8'd1;

  // A read is issued only when its entry is sure to be taken at the next edge
  // or can wait on the table output.
  assign route_request = egress_enable & (!pending_q | (count_q != 2'd2));
  assign route_address = pending_q ? next_slot : slot_q;

  assign entry_next[0] = take ? head_after : head_entry;
  assign entry_next[1] = (take | (count_q == 2'd1)) ? route_entry : entry_q[1];
  assign count_next = count_q - 2'(take) + 2'(capture);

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
  // Slot buffer state
  // ---------------------------------------------------------------------------

  // Slots enter in schedule order and leave in that order. A slot of an enabled
  // entry waits for its read or for the idle decision, and reads of different
  // domains may be granted out of order.
  logic [EG_SLOTS-1:0]       waiting_q;
  logic [EG_SLOTS-1:0]       ready_q;
  logic [EG_SLOTS-1:0]       data_q;
  logic [EG_SLOTS-1:0][2:0]  domain_q;
  logic [EG_SLOTS-1:0][63:0] word_q;
  logic [SLOT_W-1:0]         first_q;
  logic [SLOT_W-1:0]         last_q;
  logic [COUNT_W-1:0]        used_q;

  logic [CREDIT_W-1:0]       credit_q;
  logic                      credit_in_q;

  logic                      send;

  assign take = egress_enable & head_valid & (used_q != COUNT_W'(EG_SLOTS));

  // Requests of the last edge, one lane each
  logic [DOMAINS-1:0]          request_q;
  logic [LANES-1:0]            lane_valid_q;
  logic [LANES-1:0][2:0]       lane_domain_q;
  logic [LANES-1:0][SLOT_W-1:0] lane_slot_q;
  logic [LANES-1:0]            lane_grant;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_grant[lane] = lane_valid_q[lane] & grant[lane_domain_q[lane]];
    end
  end

  // ---------------------------------------------------------------------------
  // Read choice
  // ---------------------------------------------------------------------------

  // The oldest waiting slot of each domain may request, so the words of its
  // queue are read in slot order. A waiting slot whose queue is empty becomes
  // an idle slot. The two oldest requesting slots take the lanes. Ages count
  // from the first slot, and the oldest and second oldest waiting slot of each
  // domain come from registers, so that a grant only selects between them.
  logic [EG_SLOTS-1:0]              waiting_taken;
  logic [EG_SLOTS-1:0][2:0]         domain_taken;
  logic [EG_SLOTS-1:0]              waiting_age;
  logic [EG_SLOTS-1:0][2:0]         domain_age;
  logic [DOMAINS-1:0][EG_SLOTS-1:0] oldest;
  logic [DOMAINS-1:0][EG_SLOTS-1:0] second;
  logic [DOMAINS-1:0][EG_SLOTS-1:0] candidate;
  logic [DOMAINS-1:0]               words;
  logic [DOMAINS-1:0]               granted;
  logic [EG_SLOTS-1:0]              idle_age;
  logic [EG_SLOTS-1:0]              request_age;
  logic [EG_SLOTS-1:0]              lane0_age;
  logic [EG_SLOTS-1:0]              lane1_age;
  logic [EG_SLOTS-1:0]              idle_slot;
  logic [DOMAINS-1:0]               request_next;
  logic [LANES-1:0]                 lane_valid_next;
  logic [LANES-1:0][2:0]            lane_domain_next;
  logic [LANES-1:0][SLOT_W-1:0]     lane_slot_next;
  logic [COUNT_W-1:0]               ahead;

  always_comb begin
    waiting_taken = waiting_q;
    domain_taken  = domain_q;
    if (take) begin
      waiting_taken[last_q] = head_entry[3];
      domain_taken[last_q]  = head_entry[2:0];
    end
    for (int age = 0; age < EG_SLOTS; age++) begin
      waiting_age[age] = waiting_taken[slot_after(first_q, age)];
      domain_age[age]  = domain_taken[slot_after(first_q, age)];
    end
  end

  // Oldest and second oldest waiting slot of each domain, one-hot by age
  always_comb begin
    logic [EG_SLOTS-1:0] match;
    for (int domain = 0; domain < DOMAINS; domain++) begin
      for (int age = 0; age < EG_SLOTS; age++) begin
        match[age] = waiting_age[age] & (domain_age[age] == 3'(domain));
      end
      oldest[domain] = match & ~(match - EG_SLOTS'(1));
      match = match & ~oldest[domain];
      second[domain] = match & ~(match - EG_SLOTS'(1));
    end
  end

  // The slot granted now is the oldest of its domain
  assign granted = request_q & grant;


  always_comb begin
    idle_age    = '0;
    request_age = '0;
    for (int domain = 0; domain < DOMAINS; domain++) begin
      candidate[domain] = granted[domain] ? second[domain] : oldest[domain];
      words[domain]     = granted[domain] ? queue_several[domain] : queue_nonempty[domain];
      if (words[domain]) begin
        request_age = request_age | candidate[domain];
      end else begin
        idle_age = idle_age | candidate[domain];
      end
    end
    lane0_age = request_age & ~(request_age - EG_SLOTS'(1));
    lane1_age = (request_age & ~lane0_age) & ~((request_age & ~lane0_age) - EG_SLOTS'(1));
  end

  always_comb begin
    request_next     = '0;
    lane_domain_next = '0;
    lane_slot_next   = '0;
    ahead            = COUNT_W'(EG_SLOTS - 1);
    idle_slot        = '0;
    for (int domain = 0; domain < DOMAINS; domain++) begin
      request_next[domain] = |(candidate[domain] & (lane0_age | lane1_age)) & words[domain];
    end
    for (int age = 0; age < EG_SLOTS; age++) begin
      if (lane0_age[age]) begin
        lane_domain_next[0] = domain_age[age];
        lane_slot_next[0]   = slot_after(first_q, age);
        ahead               = COUNT_W'(age);
      end
      if (lane1_age[age]) begin
        lane_domain_next[1] = domain_age[age];
        lane_slot_next[1]   = slot_after(first_q, age);
      end
      if (idle_age[age]) begin
        idle_slot[slot_after(first_q, age)] = 1'b1;
      end
    end
    lane_valid_next = {|lane1_age, |lane0_age};

    // With the egress stopped, no slot reads and every waiting slot that is
    // not granted now goes idle, so the slots already read still leave in order
    if (!egress_enable) begin
      request_next    = '0;
      lane_valid_next = '0;
      idle_slot       = waiting_taken;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_grant[lane]) begin
          idle_slot[lane_slot_q[lane]] = 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read pipeline: buffer address, buffer read
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]               first_valid_q;
  logic [LANES-1:0][2:0]          first_domain_q;
  logic [LANES-1:0][SLOT_W-1:0]   first_slot_q;
  logic [LANES-1:0]               second_valid_q;
  logic [LANES-1:0][SLOT_W-1:0]   second_slot_q;
  logic [LANES-1:0][DOMAINS-1:0]  second_select_q;
  logic [LANES-1:0][63:0]         word_mux;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid_q <= '0;
      second_valid_q <= '0;
      second_select_q <= '0;
    end else begin
      first_valid_q <= lane_grant;
      second_valid_q <= first_valid_q;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int domain = 0; domain < DOMAINS; domain++) begin
          second_select_q[lane][domain] <= first_valid_q[lane] & (first_domain_q[lane] == 3'(domain));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    first_domain_q <= lane_domain_q;
    first_slot_q <= lane_slot_q;
    second_slot_q <= first_slot_q;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      word_mux[lane] = '0;
      for (int domain = 0; domain < DOMAINS; domain++) begin
        word_mux[lane] = word_mux[lane] | ({64{second_select_q[lane][domain]}} & buffer_data[domain]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot buffer update
  // ---------------------------------------------------------------------------

  logic [EG_SLOTS-1:0] waiting_next;
  logic [EG_SLOTS-1:0] ready_next;

  // The first slot that leaves clears its flags last, since its word may come
  // back or its idle decision may fall in the same cycle
  always_comb begin
    waiting_next = waiting_taken & ~idle_slot;
    ready_next = ready_q;
    if (take) begin
      ready_next[last_q] = !head_entry[3];
    end
    ready_next = ready_next | idle_slot;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_grant[lane]) begin
        waiting_next[lane_slot_q[lane]] = 1'b0;
      end
      if (second_valid_q[lane]) begin
        ready_next[second_slot_q[lane]] = 1'b1;
      end
    end
    if (send) begin
      waiting_next[first_q] = 1'b0;
      ready_next[first_q] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= '0;
      ready_q <= '0;
      first_q <= '0;
      last_q <= '0;
      used_q <= '0;
      request_q <= '0;
      lane_valid_q <= '0;
    end else begin
      waiting_q <= waiting_next;
      ready_q <= ready_next;
      if (send) begin
        first_q <= slot_after(first_q, 1);
      end
      if (take) begin
        last_q <= slot_after(last_q, 1);
      end
      used_q <= used_q + COUNT_W'(take) - COUNT_W'(send);
      request_q <= request_next;
      lane_valid_q <= lane_valid_next;
    end
  end

  // A slot carries data once its word has come back, so an idle decision
  // needs no flag of its own
  always_ff @(posedge clk) begin
    if (take) begin
      data_q[last_q] <= 1'b0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (second_valid_q[lane]) begin
        data_q[second_slot_q[lane]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_domain_q <= lane_domain_next;
    lane_slot_q <= lane_slot_next;
    if (take) begin
      domain_q[last_q] <= head_entry[2:0];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (second_valid_q[lane]) begin
        word_q[second_slot_q[lane]] <= word_mux[lane];
      end
    end
  end

  assign request = request_q;

  // ---------------------------------------------------------------------------
  // Credit and send
  // ---------------------------------------------------------------------------

  // The first slot leaves with a credit once it is ready, or in the cycle in
  // which its word comes out of the buffer
  logic [LANES-1:0] first_arriving;
  logic             first_word;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      first_arriving[lane] = second_valid_q[lane] & (second_slot_q[lane] == first_q);
    end
  end

  assign first_word = ready_q[first_q] | (|first_arriving);
  assign send = first_word & ((credit_q != '0) | credit_in_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in_q <= 1'b0;
      credit_q <= CREDIT_W'(FIFO_DEPTH);
    end else begin
      credit_in_q <= eg_credit;
      credit_q <= credit_q + CREDIT_W'(credit_in_q) - CREDIT_W'(send);
    end
  end

  // Urgency: the credits less the slots ahead of the first requesting slot,
  // counted up to one credit, plus one. More credits than that rank equal, so
  // a port that has just come back cannot take every read of a domain. A port
  // whose transmit side is in reset gets its credits back at once and its
  // words are dropped, so it takes urgency 0, below every live port.
  logic [CREDIT_W:0] urgency_next;
  logic              alive_q;

  assign urgency_next = (CREDIT_W + 1)'(credit_q) + (CREDIT_W + 1)'(EG_SLOTS - 1) + (CREDIT_W + 1)'(send) - (CREDIT_W + 1)'(ahead);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alive_q <= 1'b0;
    end else begin
      alive_q <= eg_alive;
    end
  end

  always_ff @(posedge clk) begin
    if (!alive_q) begin
      urgency <= '0;
    end else if (urgency_next > (CREDIT_W + 1)'(URGENCY_TOP)) begin
      urgency <= URGENCY_W'(URGENCY_TOP + 1);
    end else begin
      urgency <= URGENCY_W'(urgency_next + 1'b1);
    end
  end

  // ---------------------------------------------------------------------------
  // Egress register
  // ---------------------------------------------------------------------------

  logic send_data;

  assign send_data = send & (data_q[first_q] | (|first_arriving));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_valid <= 1'b0;
      eg_data <= 1'b0;
    end else begin
      eg_valid <= send;
      eg_data <= send_data;
    end
  end

  always_ff @(posedge clk) begin
    eg_domain <= send_data ? domain_q[first_q] : 3'd0;
    eg_word <= !send_data ? 64'd0 : first_arriving[1] ? word_mux[1] : first_arriving[0] ? word_mux[0] : word_q[first_q];
  end

endmodule
