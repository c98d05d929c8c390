// ----------------------------------------------------------------------------
// nr_age_compare_formal.sv: rows of equal stamps follow the waits
// ----------------------------------------------------------------------------
// Every pair's rows come from one function, so the proof takes the rows of
// ports 0 and 1, all four places. Words of different stamps are held to
// their distances by the ingress proof.
module nr_age_compare_formal
  import nr_pkg::*;
(
  input  logic                      clk,
  input  logic [7:0][15:0]          head_stamp,
  input  logic [7:0][2:0]           head_domain,
  input  logic [7:0][15:0]          next_stamp,
  input  logic [7:0][2:0]           next_domain,
  input  logic [7:0][ARRIVAL_W-1:0] head_arrival,
  input  logic [7:0][ARRIVAL_W-1:0] next_arrival,
  input  logic [ARRIVAL_W-1:0]      now,
  input  logic [7:0][15:0]          reference
);

  logic [7:0][7:0][3:0] older;
  logic [7:0][7:0][3:0] older_or_same;

  nr_age_compare u_dut (
    .clk           (clk),
    .head_stamp    (head_stamp),
    .head_domain   (head_domain),
    .next_stamp    (next_stamp),
    .next_domain   (next_domain),
    .head_arrival  (head_arrival),
    .next_arrival  (next_arrival),
    .now           (now),
    .reference     (reference),
    .older         (older),
    .older_or_same (older_or_same)
  );

  // ---------------------------------------------------------------------------
  // Inputs of the cycle that made the rows
  // ---------------------------------------------------------------------------

  logic [1:0][15:0]          stamp_before;
  logic [1:0][2:0]           domain_before;
  logic [1:0][ARRIVAL_W-1:0] arrival_before;
  logic [1:0][15:0]          next_stamp_before;
  logic [1:0][2:0]           next_domain_before;
  logic [1:0][ARRIVAL_W-1:0] next_arrival_before;
  logic [ARRIVAL_W-1:0]      now_before;
  logic                      checking = 1'b0;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      stamp_before[p]        <= head_stamp[p];
      domain_before[p]       <= head_domain[p];
      arrival_before[p]      <= head_arrival[p];
      next_stamp_before[p]   <= next_stamp[p];
      next_domain_before[p]  <= next_domain[p];
      next_arrival_before[p] <= next_arrival[p];
    end
    now_before <= now;
    checking   <= 1'b1;
  end

  // Places of the four row bits, {port 0's word was its next, port 1's word
  // was its next}
  logic [3:0][1:0][15:0]          stamp;
  logic [3:0][1:0][2:0]           domain;
  logic [3:0][1:0][ARRIVAL_W-1:0] arrival;

  always_comb begin
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      for (int p = 0; p < 2; p++) begin
        if (bit_index[1 - p]) begin
          stamp[bit_index][p]   = next_stamp_before[p];
          domain[bit_index][p]  = next_domain_before[p];
          arrival[bit_index][p] = next_arrival_before[p];
        end else begin
          stamp[bit_index][p]   = stamp_before[p];
          domain[bit_index][p]  = domain_before[p];
          arrival[bit_index][p] = arrival_before[p];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Equal stamps of one domain: the longer wait, (now - tag) mod 256, is older
  // ---------------------------------------------------------------------------

  function automatic logic [ARRIVAL_W-1:0] wait_of(logic [ARRIVAL_W-1:0] tag);
    return now_before - tag;
  endfunction

  always_comb begin
    if (checking) begin
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        if (stamp[bit_index][0] == stamp[bit_index][1] && domain[bit_index][0] == domain[bit_index][1]) begin
          assert (older[0][1][bit_index] == (wait_of(arrival[bit_index][0]) > wait_of(arrival[bit_index][1])));
          assert (older_or_same[0][1][bit_index] == (wait_of(arrival[bit_index][0]) >= wait_of(arrival[bit_index][1])));
        end
      end
    end
  end

endmodule
