// ----------------------------------------------------------------------------
// nr_rx_deskew.sv: whole-word lane deskew on frame start
// ----------------------------------------------------------------------------
module nr_rx_deskew #(
  parameter int WIDTH       = 40,
  parameter int FRAME_START = 35,
  parameter int DEPTH       = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             search,
  input  logic [WIDTH-1:0] lane0,
  input  logic [WIDTH-1:0] lane1,
  input  logic             lane0_flag,
  input  logic             lane1_flag,
  output logic [WIDTH-1:0] deskewed0,
  output logic [WIDTH-1:0] deskewed1,
  output logic             deskewed0_flag,
  output logic             deskewed1_flag
);

  // Tap 0 is the incoming word, taps 1 to DEPTH are its delay line
  logic [WIDTH-1:0]    delay0_q [1:DEPTH];
  logic [WIDTH-1:0]    delay1_q [1:DEPTH];
  logic [DEPTH:1]      flag0_q;
  logic [DEPTH:1]      flag1_q;
  logic [WIDTH-1:0]    tap0 [0:DEPTH];
  logic [WIDTH-1:0]    tap1 [0:DEPTH];
  logic [DEPTH:0]      tap0_flag;
  logic [DEPTH:0]      tap1_flag;
  logic [DEPTH:0]      start0;
  logic [DEPTH:0]      start1;
  logic [DEPTH:0]      select0_q;
  logic [DEPTH:0]      select1_q;
  logic [DEPTH:0]      select0_next;
  logic [DEPTH:0]      select1_next;
  logic [WIDTH-1:0]    selected0;
  logic [WIDTH-1:0]    selected1;
  logic                selected0_flag;
  logic                selected1_flag;
  logic [WIDTH-1:0]    deskewed0_q;
  logic [WIDTH-1:0]    deskewed1_q;
  logic                deskewed0_flag_q;
  logic                deskewed1_flag_q;

  // Delay lines
  always_ff @(posedge clk) begin
    delay0_q[1] <= lane0;
    delay1_q[1] <= lane1;
    for (int tap = 2; tap <= DEPTH; tap++) begin
      delay0_q[tap] <= delay0_q[tap-1];
      delay1_q[tap] <= delay1_q[tap-1];
    end
  end

  // Flags are control bits, so they are reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag0_q <= '0;
      flag1_q <= '0;
    end else begin
      flag0_q <= {flag0_q[DEPTH-1:1], lane0_flag};
      flag1_q <= {flag1_q[DEPTH-1:1], lane1_flag};
    end
  end

  // Taps and their frame-start bits
  always_comb begin
    tap0[0]      = lane0;
    tap1[0]      = lane1;
    tap0_flag[0] = lane0_flag;
    tap1_flag[0] = lane1_flag;
    for (int tap = 1; tap <= DEPTH; tap++) begin
      tap0[tap]      = delay0_q[tap];
      tap1[tap]      = delay1_q[tap];
      tap0_flag[tap] = flag0_q[tap];
      tap1_flag[tap] = flag1_q[tap];
    end
    for (int tap = 0; tap <= DEPTH; tap++) begin
      start0[tap] = tap0[tap][FRAME_START];
      start1[tap] = tap1[tap][FRAME_START];
    end
  end

  // Delay selection, one-hot over the taps
  // A frame start arriving on one lane is matched against the delay line of
  // the other, and the earlier lane is delayed by the nearest distance found.
  always_comb begin
    select0_next = select0_q;
    select1_next = select1_q;
    for (int tap = DEPTH; tap >= 1; tap--) begin
      if (start1[0] && start0[tap]) begin
        select0_next = (DEPTH+1)'(1) << tap;
        select1_next = (DEPTH+1)'(1);
      end
    end
    for (int tap = DEPTH; tap >= 1; tap--) begin
      if (start0[0] && start1[tap]) begin
        select0_next = (DEPTH+1)'(1);
        select1_next = (DEPTH+1)'(1) << tap;
      end
    end
    if (start0[0] && start1[0]) begin
      select0_next = (DEPTH+1)'(1);
      select1_next = (DEPTH+1)'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select0_q <= (DEPTH+1)'(1);
      select1_q <= (DEPTH+1)'(1);
    end else if (search) begin
      select0_q <= select0_next;
      select1_q <= select1_next;
    end
  end

  // Tap multiplexers
  always_comb begin
    selected0      = '0;
    selected1      = '0;
    selected0_flag = 1'b0;
    selected1_flag = 1'b0;
    for (int tap = 0; tap <= DEPTH; tap++) begin
      selected0      = selected0 | (tap0[tap] & {WIDTH{select0_q[tap]}});
      selected1      = selected1 | (tap1[tap] & {WIDTH{select1_q[tap]}});
      selected0_flag = selected0_flag | (tap0_flag[tap] & select0_q[tap]);
      selected1_flag = selected1_flag | (tap1_flag[tap] & select1_q[tap]);
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    deskewed0_q <= selected0;
    deskewed1_q <= selected1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deskewed0_flag_q <= 1'b0;
      deskewed1_flag_q <= 1'b0;
    end else begin
      deskewed0_flag_q <= selected0_flag;
      deskewed1_flag_q <= selected1_flag;
    end
  end

  assign deskewed0      = deskewed0_q;
  assign deskewed1      = deskewed1_q;
  assign deskewed0_flag = deskewed0_flag_q;
  assign deskewed1_flag = deskewed1_flag_q;

endmodule
