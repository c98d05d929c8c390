// ----------------------------------------------------------------------------
// nr_age_compare.sv: registered pairwise age comparisons of heads
// ----------------------------------------------------------------------------
module nr_age_compare
  import nr_pkg::*;
(
  input  logic                    clk,
  input  logic [7:0][15:0]        head_stamp,
  input  logic [7:0][2:0]         head_domain,
  input  logic [7:0][15:0]        next_stamp,
  input  logic [7:0][2:0]         next_domain,
  input  logic [7:0][15:0]        reference,
  output logic [7:0][7:0][3:0]    older,
  output logic [7:0][7:0][3:0]    older_or_same
);

  // A stamp at or above the reference of its domain lies in the first half
  // of the distance range. Two stamps on the same side compare directly, so
  // no subtraction sits in front of the comparators.
  logic [7:0]       head_upper;
  logic [7:0]       next_upper;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      head_upper[p] = head_stamp[p] >= reference[head_domain[p]];
      next_upper[p] = next_stamp[p] >= reference[next_domain[p]];
    end
  end

  // Distance of a below distance of b, or at most equal
  function automatic logic is_older(logic [15:0] a, logic a_upper, logic [15:0] b, logic b_upper);
    return (a_upper == b_upper) ? (a < b) : a_upper;
  endfunction

  function automatic logic is_older_or_same(logic [15:0] a, logic a_upper, logic [15:0] b, logic b_upper);
    return (a_upper == b_upper) ? (a <= b) : a_upper;
  endfunction

  // ---------------------------------------------------------------------------
  // Comparison rows, one per pair p < q
  // ---------------------------------------------------------------------------

  // Row bit index: {p's word was its next, q's word was its next}. Each
  // write arbiter picks the bit from the places its requesters held.
  for (genvar p = 0; p < PORTS; p++) begin : g_row
    for (genvar q = 0; q < PORTS; q++) begin : g_column
      if (p < q) begin : g_pair
        logic [3:0] older_row;
        logic [3:0] older_or_same_row;

        always_ff @(posedge clk) begin
          older_row[0]         <= is_older(head_stamp[p], head_upper[p], head_stamp[q], head_upper[q]);
          older_row[1]         <= is_older(head_stamp[p], head_upper[p], next_stamp[q], next_upper[q]);
          older_row[2]         <= is_older(next_stamp[p], next_upper[p], head_stamp[q], head_upper[q]);
          older_row[3]         <= is_older(next_stamp[p], next_upper[p], next_stamp[q], next_upper[q]);
          older_or_same_row[0] <= is_older_or_same(head_stamp[p], head_upper[p], head_stamp[q], head_upper[q]);
          older_or_same_row[1] <= is_older_or_same(head_stamp[p], head_upper[p], next_stamp[q], next_upper[q]);
          older_or_same_row[2] <= is_older_or_same(next_stamp[p], next_upper[p], head_stamp[q], head_upper[q]);
          older_or_same_row[3] <= is_older_or_same(next_stamp[p], next_upper[p], next_stamp[q], next_upper[q]);
        end

        assign older[p][q]         = older_row;
        assign older_or_same[p][q] = older_or_same_row;
      end else begin : g_unused
        assign older[p][q]         = '0;
        assign older_or_same[p][q] = '0;
      end
    end
  end

endmodule
