// ----------------------------------------------------------------------------
// nr_rx_frame.sv: frame lock and frame CRC check
// ----------------------------------------------------------------------------
module nr_rx_frame (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lanes_locked,
  input  logic [39:0] lane0,
  input  logic [39:0] lane1,
  output logic        locked,
  output logic        word_locked,
  output logic        crc_error
);

  localparam logic [31:0] CRC_INITIAL = 32'hFFFF_FFFF;
  localparam logic [7:0]  CHECK_WORD  = 8'd9;

  // Lane record: header in [39:38], payload in [37:0]
  logic        start0;
  logic        start1;
  logic        start_both;
  logic        start_any;
  logic        expected;
  logic        data_flag;
  logic [70:0] fields_q;
  logic        first_q;
  logic [31:0] crc_seed;
  logic [31:0] crc_next;
  logic [7:0]  position_q;
  logic        locked_q;
  logic [1:0]  match_q;
  logic        miss_q;
  logic [7:0]  position_next;
  logic        locked_next;
  logic [1:0]  match_next;
  logic        miss_next;
  logic [31:0] crc_q;
  logic [31:0] frame_crc_q;
  logic [31:0] received_crc_q;
  logic        current_clean_q;
  logic        previous_clean_q;
  logic        crc_error_q;

  assign start0     = lane0[35];
  assign start1     = lane1[35];
  assign start_both = start0 && start1;
  assign start_any  = start0 || start1;
  assign expected   = (position_q == 8'd0);

  // Frame lock machine
  // position_q is the frame position expected for the incoming word. While
  // searching, a frame start on both lanes restarts the count at that word.
  always_comb begin
    position_next = position_q + 8'd1;
    locked_next   = locked_q;
    match_next    = match_q;
    miss_next     = miss_q;
    if (!lanes_locked) begin
      locked_next = 1'b0;
      match_next  = '0;
      miss_next   = 1'b0;
    end else if (!locked_q) begin
      if (start_both) begin
        position_next = 8'd1;
        if (expected && match_q == 2'd2) begin
          locked_next = 1'b1;
          match_next  = '0;
          miss_next   = 1'b0;
        end else if (expected && match_q != 2'd0) begin
          match_next = match_q + 2'd1;
        end else begin
          match_next = 2'd1;
        end
      end else if (expected) begin
        match_next = '0;
      end
    end else begin
      if (expected && start_both) begin
        miss_next = 1'b0;
      end else if (expected || start_any) begin
        if (miss_q) begin
          locked_next = 1'b0;
          miss_next   = 1'b0;
        end else begin
          miss_next = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_q <= '0;
      locked_q   <= 1'b0;
      match_q    <= '0;
      miss_q     <= 1'b0;
    end else begin
      position_q <= position_next;
      locked_q   <= locked_next;
      match_q    <= match_next;
      miss_q     <= miss_next;
    end
  end

  // The word that completes the lock is inside it, the word that breaks it is not
  assign word_locked = locked_next;
  assign locked      = locked_q;

  // CRC fields of the line word, zeros for an idle slot as in the framer
  // The fields are registered first, so the CRC runs one word behind the
  // lock machine and its update starts from flops.
  assign data_flag = (lane0[39:38] == 2'b01) && (lane1[39:38] == 2'b01);

  always_ff @(posedge clk) begin
    fields_q       <= {71{data_flag}} & {1'b1, lane1[34:32], lane0[34:32], lane1[31:0], lane0[31:0]};
    received_crc_q <= {lane1[37:36], lane0[37:36], received_crc_q[31:4]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= 1'b0;
    end else begin
      first_q <= expected;
    end
  end

  // Running CRC and CRC of the last frame
  assign crc_seed = first_q ? CRC_INITIAL : crc_q;

  nr_crc32_step u_crc_step (
    .crc      (crc_seed),
    .data     (fields_q),
    .next_crc (crc_next)
  );

  always_ff @(posedge clk) begin
    crc_q <= crc_next;
    if (first_q) begin
      frame_crc_q <= crc_q;
    end
  end

  // Lock held over a whole frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_clean_q  <= 1'b0;
      previous_clean_q <= 1'b0;
    end else if (expected) begin
      current_clean_q  <= locked_next;
      previous_clean_q <= current_clean_q;
    end else begin
      current_clean_q <= current_clean_q && locked_next;
    end
  end

  // Check after word 8 of the next frame
  // current_clean_q covers words 0 to 8 of this frame when word 9 arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_error_q <= 1'b0;
    end else begin
      crc_error_q <= (position_q == CHECK_WORD) && previous_clean_q && current_clean_q && (frame_crc_q != received_crc_q);
    end
  end

  assign crc_error = crc_error_q;

endmodule
