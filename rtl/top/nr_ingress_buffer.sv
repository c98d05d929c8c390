// ----------------------------------------------------------------------------
// nr_ingress_buffer.sv: input port word buffer with head and next
// ----------------------------------------------------------------------------
module nr_ingress_buffer
  import nr_pkg::*;
#(
  parameter int DEPTH = IG_DEPTH
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [69:0] push_slot,
  input  logic        pop,
  output logic        head_ready,
  output logic [69:0] head_slot,
  output logic [7:0]  head_domain_select,
  output logic [7:0]  head_port_select,
  output logic [15:0] compare_head_stamp,
  output logic [2:0]  compare_head_domain,
  output logic [15:0] compare_next_stamp,
  output logic [2:0]  compare_next_domain,
  output logic        credit
);

  localparam int TAIL_DEPTH = DEPTH - 2;
  localparam int INDEX_W    = $clog2(TAIL_DEPTH);
  localparam int COUNT_W    = $clog2(TAIL_DEPTH + 1);

  logic        head_valid;
  logic        next_valid;
  logic [69:0] next_slot;

  // Tail storage behind head and next
  logic [69:0]        tail_slot [TAIL_DEPTH];
  logic [INDEX_W-1:0] tail_read;
  logic [INDEX_W-1:0] tail_write;
  logic [COUNT_W-1:0] tail_count;
  logic               tail_nonempty;
  logic               tail_push;
  logic               tail_pop;
  logic [69:0]        tail_front;

  // Candidates for a pop and for a hold
  logic [69:0] head_after_pop;
  logic [69:0] head_after_hold;
  logic        head_valid_after_pop;
  logic        head_valid_after_hold;
  logic [69:0] next_after_pop;
  logic [69:0] next_after_hold;
  logic        next_valid_after_pop;
  logic        next_valid_after_hold;
  logic [7:0]  domain_after_pop;
  logic [7:0]  domain_after_hold;
  logic [7:0]  port_after_pop;
  logic [7:0]  port_after_hold;

  assign tail_nonempty = (tail_count != '0);
  assign tail_front    = tail_slot[tail_read];

  // The pushed word joins the tail only when head and next stay occupied.
  assign tail_pop  = pop & tail_nonempty;
  assign tail_push = push & (pop ? tail_nonempty : next_valid);

  assign head_after_pop        = next_valid ? next_slot : push_slot;
  assign head_valid_after_pop  = next_valid | push;
  assign head_after_hold       = head_valid ? head_slot : push_slot;
  assign head_valid_after_hold = head_valid | push;

  assign next_after_pop        = tail_nonempty ? tail_front : push_slot;
  assign next_valid_after_pop  = tail_nonempty | (next_valid & push);
  assign next_after_hold       = next_valid ? next_slot : push_slot;
  assign next_valid_after_hold = next_valid | (head_valid & push);

  // Field decodes
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      domain_after_pop[i]  = (head_after_pop[66:64] == 3'(i));
      domain_after_hold[i] = (head_after_hold[66:64] == 3'(i));
      port_after_pop[i]    = (head_after_pop[69:67] == 3'(i));
      port_after_hold[i]   = (head_after_hold[69:67] == 3'(i));
    end
  end

  // ---------------------------------------------------------------------------
  // Words for the age comparison
  // ---------------------------------------------------------------------------

  // The input register stands in for an empty head or next place. Its word is
  // compared while it waits there, so every head is ready as it is written.
  assign compare_head_stamp  = head_valid ? head_slot[63:48] : push_slot[63:48];
  assign compare_head_domain = head_valid ? head_slot[66:64] : push_slot[66:64];
  assign compare_next_stamp  = next_valid ? next_slot[63:48] : push_slot[63:48];
  assign compare_next_domain = next_valid ? next_slot[66:64] : push_slot[66:64];

  // ---------------------------------------------------------------------------
  // Head and next
  // ---------------------------------------------------------------------------

  // pop arrives late in the cycle, so it only drives the last multiplexer.
  always_ff @(posedge clk) begin
    head_slot          <= pop ? head_after_pop : head_after_hold;
    head_domain_select <= pop ? domain_after_pop : domain_after_hold;
    head_port_select   <= pop ? port_after_pop : port_after_hold;
    next_slot          <= pop ? next_after_pop : next_after_hold;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      credit     <= 1'b0;
    end else begin
      head_valid <= pop ? head_valid_after_pop : head_valid_after_hold;
      next_valid <= pop ? next_valid_after_pop : next_valid_after_hold;
      credit     <= pop;
    end
  end

  assign head_ready = head_valid;

  // ---------------------------------------------------------------------------
  // Tail
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (tail_push) begin
      tail_slot[tail_write] <= push_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_read  <= '0;
      tail_write <= '0;
      tail_count <= '0;
    end else begin
      if (tail_pop) begin
        tail_read <= (tail_read == INDEX_W'(TAIL_DEPTH - 1)) ? '0 : tail_read + 1'b1;
      end
      if (tail_push) begin
        tail_write <= (tail_write == INDEX_W'(TAIL_DEPTH - 1)) ? '0 : tail_write + 1'b1;
      end
      tail_count <= tail_count + COUNT_W'(tail_push) - COUNT_W'(tail_pop);
    end
  end

endmodule
