// ----------------------------------------------------------------------------
// nr_sync.sv: synchronizer model with random late capture
// ----------------------------------------------------------------------------
module nr_sync #(
  parameter int               WIDTH       = 1,
  parameter int               STAGES      = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Input changes this close to the edge may be captured late
  localparam longint WINDOW = 300;

  logic [WIDTH-1:0] stage_q [STAGES];
  logic [WIDTH-1:0] d_seen      = '0;
  logic [WIDTH-1:0] d_before    = '0;
  longint           change_time = 0;

  // Last change of the input
  always @(d) begin
    d_before    = d_seen;
    d_seen      = d;
    change_time = $time;
  end

  // A bit that changed within the window resolves either way, as a
  // metastable first stage can, so it may be taken one edge later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        stage_q[stage] <= RESET_VALUE;
      end
    end else begin
      for (int position = 0; position < WIDTH; position++) begin
        if ($time - change_time < WINDOW && d[position] != d_before[position] && $urandom_range(1) == 1) begin
          stage_q[0][position] <= d_before[position];
        end else begin
          stage_q[0][position] <= d[position];
        end
      end
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_q[stage] <= stage_q[stage-1];
      end
    end
  end

  assign q = stage_q[STAGES-1];

endmodule
