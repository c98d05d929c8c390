// ----------------------------------------------------------------------------
// nr_ingress_buffer.sv: input port word buffer with a two-word window
// ----------------------------------------------------------------------------
module nr_ingress_buffer
  import nr_pkg::*;
#(
  parameter int DEPTH = IG_DEPTH
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 push,
  input  logic [IG_SLOT_W-1:0] push_slot,
  input  logic                 pop_head,
  input  logic                 pop_next,
  output logic [IG_SLOT_W-1:0] head_slot,
  output logic [7:0]           head_port_select,
  output logic [7:0]           head_select,
  output logic [7:0]           role_select,
  output logic [IG_SLOT_W-1:0] next_slot,
  output logic [7:0]           next_port_select,
  output logic [7:0]           next_select,
  output logic [15:0]          compare_head_stamp,
  output logic [2:0]           compare_head_domain,
  output logic [15:0]          compare_next_stamp,
  output logic [2:0]           compare_next_domain,
  output logic [ARRIVAL_W-1:0] compare_head_arrival,
  output logic [ARRIVAL_W-1:0] compare_next_arrival,
  output logic                 credit
);

  localparam int TAIL_DEPTH = DEPTH - 2;
  localparam int INDEX_W    = $clog2(TAIL_DEPTH);
  localparam int COUNT_W    = $clog2(TAIL_DEPTH + 1);
  localparam int OWED_W     = $clog2(DEPTH + 1);

  logic        head_valid;
  logic        next_valid;

  // Tail storage behind head and next
  logic [IG_SLOT_W-1:0]        tail_slot [TAIL_DEPTH];
  logic [INDEX_W-1:0] tail_read;
  logic [INDEX_W-1:0] tail_second_index;
  logic [INDEX_W-1:0] tail_write;
  logic [COUNT_W-1:0] tail_count;
  logic               tail_nonempty;
  logic               tail_several;
  logic [IG_SLOT_W-1:0]        tail_front;
  logic [IG_SLOT_W-1:0]        tail_second;
  logic [1:0]         tail_taken;
  logic               tail_push;

  assign tail_nonempty     = (tail_count != '0);
  assign tail_several      = (tail_count > COUNT_W'(1));
  assign tail_second_index = (tail_read == INDEX_W'(TAIL_DEPTH - 1)) ? '0 : tail_read + 1'b1;
  assign tail_front        = tail_slot[tail_read];
  assign tail_second       = tail_slot[tail_second_index];

  // ---------------------------------------------------------------------------
  // Next places for each pair of pops
  // ---------------------------------------------------------------------------

  // The words stand in the order head, next, tail, input register. The popped
  // ones leave that order and the rest move up. A place is ready when its
  // word is one of the two compared in this cycle, and head_role names the
  // comparison row that the head's word takes (0 head, 1 next). A word from
  // the tail is compared in its first cycle in a place and requests from the
  // second.
  typedef struct packed {
    logic        head_valid;
    logic        head_ready;
    logic        head_role;
    logic [IG_SLOT_W-1:0] head;
    logic        next_valid;
    logic        next_ready;
    logic [IG_SLOT_W-1:0] next;
    logic [1:0]  tail_taken;
    logic        tail_push;
  } place_t;

  place_t hold, after_head, after_next, after_both, chosen;

  // Requests per domain, decoded ahead of the pops. A next word requests only
  // when the head is of another domain, so each domain takes the words of a
  // port in order.
  typedef struct packed {
    logic [7:0] head_domain;
    logic [7:0] head_port;
    logic [7:0] head_select;
    logic [7:0] next_port;
    logic [7:0] next_select;
    logic [7:0] role;
  } decode_t;

  function automatic logic [7:0] one_hot(logic [2:0] value);
    return 8'd1 << value;
  endfunction

  function automatic decode_t decode(place_t place);
    decode_t result;
    logic [7:0] next_domain;
    result.head_domain = one_hot(place.head[66:64]);
    result.head_port   = one_hot(place.head[69:67]);
    result.head_select = {8{place.head_ready}} & result.head_domain;
    next_domain        = one_hot(place.next[66:64]);
    result.next_port   = one_hot(place.next[69:67]);
    result.next_select = {8{place.next_ready}} & next_domain & ~({8{place.head_valid}} & result.head_domain);
    result.role        = result.next_select | {8{place.head_role}};
    return result;
  endfunction

  decode_t decoded;

  // No pop
  always_comb begin
    hold.head_valid = head_valid | push;
    hold.head_ready = head_valid | push;
    hold.head_role  = 1'b0;
    hold.head       = head_valid ? head_slot : push_slot;
    hold.next_valid = next_valid | (head_valid & push);
    hold.next_ready = next_valid | (head_valid & push);
    hold.next       = next_valid ? next_slot : push_slot;
    hold.tail_taken = 2'd0;
    hold.tail_push  = push & next_valid;
  end

  // Head popped
  always_comb begin
    after_head.head_valid = next_valid | push;
    after_head.head_ready = next_valid | push;
    after_head.head_role  = 1'b1;
    after_head.head       = next_valid ? next_slot : push_slot;
    after_head.next_valid = tail_nonempty | (next_valid & push);
    after_head.next_ready = 1'b0;
    after_head.next       = tail_nonempty ? tail_front : push_slot;
    after_head.tail_taken = {1'b0, tail_nonempty};
    after_head.tail_push  = push & tail_nonempty;
  end

  // Next popped
  always_comb begin
    after_next.head_valid = 1'b1;
    after_next.head_ready = 1'b1;
    after_next.head_role  = 1'b0;
    after_next.head       = head_slot;
    after_next.next_valid = tail_nonempty | push;
    after_next.next_ready = 1'b0;
    after_next.next       = tail_nonempty ? tail_front : push_slot;
    after_next.tail_taken = {1'b0, tail_nonempty};
    after_next.tail_push  = push & tail_nonempty;
  end

  // Both popped
  always_comb begin
    after_both.head_valid = tail_nonempty | push;
    after_both.head_ready = 1'b0;
    after_both.head_role  = 1'b0;
    after_both.head       = tail_nonempty ? tail_front : push_slot;
    after_both.next_valid = tail_several | (tail_nonempty & push);
    after_both.next_ready = 1'b0;
    after_both.next       = tail_several ? tail_second : push_slot;
    after_both.tail_taken = tail_several ? 2'd2 : {1'b0, tail_nonempty};
    after_both.tail_push  = push & tail_several;
  end

  // The pops arrive late in the cycle, so they only drive the last multiplexer.
  always_comb begin
    case ({pop_head, pop_next})
      2'b00:   chosen = hold;
      2'b10:   chosen = after_head;
      2'b01:   chosen = after_next;
      default: chosen = after_both;
    endcase
  end

  always_comb begin
    case ({pop_head, pop_next})
      2'b00:   decoded = decode(hold);
      2'b10:   decoded = decode(after_head);
      2'b01:   decoded = decode(after_next);
      default: decoded = decode(after_both);
    endcase
  end

  assign tail_taken = chosen.tail_taken;
  assign tail_push  = chosen.tail_push;

  // Tail index and count after each pair of pops, ready before the pops
  logic [COUNT_W-1:0] count_hold;
  logic [COUNT_W-1:0] count_after_head;
  logic [COUNT_W-1:0] count_after_both;
  logic [INDEX_W-1:0] read_after_two;

  assign count_hold       = tail_count + COUNT_W'(hold.tail_push);
  assign count_after_head = tail_count + COUNT_W'(after_head.tail_push) - COUNT_W'(after_head.tail_taken);
  assign count_after_both = tail_count + COUNT_W'(after_both.tail_push) - COUNT_W'(after_both.tail_taken);
  assign read_after_two   = (tail_second_index == INDEX_W'(TAIL_DEPTH - 1)) ? '0 : tail_second_index + 1'b1;

  // ---------------------------------------------------------------------------
  // Words for the age comparison
  // ---------------------------------------------------------------------------

  // The input register stands in for an empty head or next place. Its word is
  // compared while it waits there, so it is ready as it is written.
  assign compare_head_stamp  = head_valid ? head_slot[63:48] : push_slot[63:48];
  assign compare_head_domain = head_valid ? head_slot[66:64] : push_slot[66:64];
  assign compare_next_stamp  = next_valid ? next_slot[63:48] : push_slot[63:48];
  assign compare_next_domain = next_valid ? next_slot[66:64] : push_slot[66:64];

  // Core cycle in which each word entered the input register
  assign compare_head_arrival = head_valid ? head_slot[IG_SLOT_W-1:70] : push_slot[IG_SLOT_W-1:70];
  assign compare_next_arrival = next_valid ? next_slot[IG_SLOT_W-1:70] : push_slot[IG_SLOT_W-1:70];

  // ---------------------------------------------------------------------------
  // Head and next
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    head_slot <= chosen.head;
    next_slot <= chosen.next;
    role_select      <= decoded.role;
    head_port_select <= decoded.head_port;
    next_port_select <= decoded.next_port;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      next_valid  <= 1'b0;
      head_select <= '0;
      next_select <= '0;
    end else begin
      head_valid  <= chosen.head_valid;
      next_valid  <= chosen.next_valid;
      head_select <= decoded.head_select;
      next_select <= decoded.next_select;
    end
  end

  // ---------------------------------------------------------------------------
  // Tail
  // ---------------------------------------------------------------------------

  // Every pushed word is written at the write index, which is free whenever a
  // word can arrive, since the credits cover all places and the input
  // register. Only the index moves with the pops.
  always_ff @(posedge clk) begin
    if (push) begin
      tail_slot[tail_write] <= push_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_read  <= '0;
      tail_write <= '0;
      tail_count <= '0;
    end else begin
      case (tail_taken)
        2'd1:    tail_read <= tail_second_index;
        2'd2:    tail_read <= read_after_two;
        default: tail_read <= tail_read;
      endcase
      if (tail_push) begin
        tail_write <= (tail_write == INDEX_W'(TAIL_DEPTH - 1)) ? '0 : tail_write + 1'b1;
      end
      case ({pop_head, pop_next})
        2'b00:   tail_count <= count_hold;
        2'b11:   tail_count <= count_after_both;
        default: tail_count <= count_after_head;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  // Two words can leave in one cycle, and ig_credit returns one per cycle, so
  // the second waits in the owed count.
  logic [OWED_W-1:0] owed;
  logic [OWED_W-1:0] owed_total;

  assign owed_total = owed + OWED_W'(pop_head) + OWED_W'(pop_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed   <= '0;
      credit <= 1'b0;
    end else begin
      owed   <= owed_total - OWED_W'(owed_total != '0);
      credit <= (owed_total != '0);
    end
  end

endmodule
