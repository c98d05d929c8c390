// ----------------------------------------------------------------------------
// nr_age_compare.sv: registered pairwise age comparisons of heads
// ----------------------------------------------------------------------------
module nr_age_compare
  import nr_pkg::*;
(
  input  logic                            clk,
  input  logic [7:0][15:0]                head_stamp,
  input  logic [7:0][2:0]                 head_domain,
  input  logic [7:0][15:0]                next_stamp,
  input  logic [7:0][2:0]                 next_domain,
  input  logic [7:0][ARRIVAL_W-1:0]       head_arrival,
  input  logic [7:0][ARRIVAL_W-1:0]       next_arrival,
  input  logic [ARRIVAL_W-1:0]            now,
  input  logic [7:0][15:0]                reference,
  output logic [7:0][7:0][3:0]            older,
  output logic [7:0][7:0][3:0]            older_or_same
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

  // Distance of a below distance of b
  function automatic logic is_older(logic [15:0] a, logic a_upper, logic [15:0] b, logic b_upper);
    return (a_upper == b_upper) ? (a < b) : a_upper;
  endfunction

  // The wait of a word is the arrival counter less its tag, modulo 256. A
  // tag above the counter was taken in the counter's previous lap, so the
  // word has waited longer than every word tagged in this lap. The flag
  // stands in for the subtraction as the upper flag does for the distance,
  // and every pair still compares two waits, so the order stays transitive.
  // A wait of 256 cycles or more wraps and ranks as a short one, which
  // changes only the order among equal stamps.
  logic [7:0] head_lapped;
  logic [7:0] next_lapped;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      head_lapped[p] = head_arrival[p] > now;
      next_lapped[p] = next_arrival[p] > now;
    end
  end

  function automatic logic waited_longer(logic [ARRIVAL_W-1:0] a, logic a_lapped, logic [ARRIVAL_W-1:0] b,
                                         logic b_lapped);
    return (a_lapped == b_lapped) ? (a < b) : a_lapped;
  endfunction

  // Stamps first, and on equal stamps the word that has waited longer
  function automatic logic [1:0] order(logic [15:0] a, logic a_upper, logic [ARRIVAL_W-1:0] a_arrival,
                                       logic a_lapped, logic [15:0] b, logic b_upper,
                                       logic [ARRIVAL_W-1:0] b_arrival, logic b_lapped);
    logic older_stamp;
    logic same_stamp;
    logic longer;
    logic same_arrival;
    older_stamp         = is_older(a, a_upper, b, b_upper);
    same_stamp          = (a == b);
    longer              = waited_longer(a_arrival, a_lapped, b_arrival, b_lapped);
    same_arrival        = (a_arrival == b_arrival);
    return {older_stamp | (same_stamp & (longer | same_arrival)),
            older_stamp | (same_stamp & longer)};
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
          {older_or_same_row[0], older_row[0]} <= order(head_stamp[p], head_upper[p], head_arrival[p], head_lapped[p],
                                                        head_stamp[q], head_upper[q], head_arrival[q], head_lapped[q]);
          {older_or_same_row[1], older_row[1]} <= order(head_stamp[p], head_upper[p], head_arrival[p], head_lapped[p],
                                                        next_stamp[q], next_upper[q], next_arrival[q], next_lapped[q]);
          {older_or_same_row[2], older_row[2]} <= order(next_stamp[p], next_upper[p], next_arrival[p], next_lapped[p],
                                                        head_stamp[q], head_upper[q], head_arrival[q], head_lapped[q]);
          {older_or_same_row[3], older_row[3]} <= order(next_stamp[p], next_upper[p], next_arrival[p], next_lapped[p],
                                                        next_stamp[q], next_upper[q], next_arrival[q], next_lapped[q]);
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
