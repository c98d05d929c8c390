// ----------------------------------------------------------------------------
// nr_rx_align.sv: lane bit alignment and header lock
// ----------------------------------------------------------------------------
module nr_rx_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] lane,
  output logic [39:0] aligned,
  output logic        locked,
  output logic        header_bad
);

  localparam int LOCK_HEADERS   = 64;
  localparam int WINDOW_HEADERS = 64;
  localparam int UNLOCK_BAD     = 16;
  localparam int SLIP_HOLD      = 2;
  localparam int RESET_HOLD     = 3;

  logic [39:0] current_q;
  logic [39:0] previous_q;
  logic [79:0] stream;
  logic [79:0] shift_1;
  logic [79:0] shift_2;
  logic [79:0] shift_4;
  logic [79:0] shift_8;
  logic [79:0] shift_16;
  logic [39:0] shift_32;
  logic [39:0] aligned_q;
  logic [5:0]  offset_q;
  logic        locked_q;
  logic [1:0]  hold_q;
  logic [6:0]  good_count_q;
  logic [5:0]  window_count_q;
  logic [4:0]  bad_count_q;
  logic        header_good;

  // Input register and previous word
  always_ff @(posedge clk) begin
    current_q  <= lane;
    previous_q <= current_q;
  end

  // Barrel shifter, bit 0 of the stream is the earliest bit
  assign stream   = {current_q, previous_q};
  assign shift_1  = offset_q[0] ? {1'b0, stream[79:1]} : stream;
  assign shift_2  = offset_q[1] ? {2'b0, shift_1[79:2]} : shift_1;
  assign shift_4  = offset_q[2] ? {4'b0, shift_2[79:4]} : shift_2;
  assign shift_8  = offset_q[3] ? {8'b0, shift_4[79:8]} : shift_4;
  assign shift_16 = offset_q[4] ? {16'b0, shift_8[79:16]} : shift_8;
  assign shift_32 = offset_q[5] ? shift_16[71:32] : shift_16[39:0];

  always_ff @(posedge clk) begin
    aligned_q <= shift_32;
  end

  assign aligned = aligned_q;

  // Header check
  assign header_good = aligned_q[0] ^ aligned_q[1];
  assign header_bad  = locked_q && !header_good;

  // Lock machine
  // The hold counter starts at RESET_HOLD so that headers are ignored until
  // the input, previous and aligned registers have filled after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_q       <= '0;
      locked_q       <= 1'b0;
      hold_q         <= 2'(RESET_HOLD);
      good_count_q   <= '0;
      window_count_q <= '0;
      bad_count_q    <= '0;
    end else if (!locked_q) begin
      if (hold_q != 2'd0) begin
        hold_q <= hold_q - 2'd1;
      end else if (!header_good) begin
        offset_q     <= (offset_q == 6'd39) ? 6'd0 : offset_q + 6'd1;
        hold_q       <= 2'(SLIP_HOLD);
        good_count_q <= '0;
      end else if (good_count_q == 7'(LOCK_HEADERS - 1)) begin
        locked_q       <= 1'b1;
        good_count_q   <= '0;
        window_count_q <= '0;
        bad_count_q    <= '0;
      end else begin
        good_count_q <= good_count_q + 7'd1;
      end
    end else begin
      if (!header_good && bad_count_q == 5'(UNLOCK_BAD - 1)) begin
        locked_q       <= 1'b0;
        window_count_q <= '0;
        bad_count_q    <= '0;
      end else if (window_count_q == 6'(WINDOW_HEADERS - 1)) begin
        window_count_q <= '0;
        bad_count_q    <= '0;
      end else begin
        window_count_q <= window_count_q + 6'd1;
        bad_count_q    <= bad_count_q + 5'(!header_good);
      end
    end
  end

  assign locked = locked_q;

endmodule
