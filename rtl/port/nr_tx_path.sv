// ----------------------------------------------------------------------------
// nr_tx_path.sv: transmit framer, frame CRC and lane scramblers
// ----------------------------------------------------------------------------
module nr_tx_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_empty,
  input  logic [67:0] fifo_entry,
  output logic        fifo_pop,
  output logic [39:0] tx_lane0,
  output logic [39:0] tx_lane1,
  output logic        underrun
);

  localparam logic [31:0] CRC_INITIAL = 32'hFFFF_FFFF;
  localparam logic [1:0]  HEADER_DATA = 2'b01;
  localparam logic [1:0]  HEADER_IDLE = 2'b10;

  // Fifo entry {data_flag, domain, word}
  logic        take_data;
  logic        slot_valid_q;
  logic [7:0]  count_q;
  logic        data_q;
  logic [2:0]  domain_q;
  logic [63:0] word_q;
  logic        underrun_q;
  logic        frame_start_q;
  logic [70:0] fields;
  logic [31:0] crc_seed;
  logic [31:0] crc_next;
  logic [31:0] crc_q;
  logic [31:0] crc_send_q;
  logic        lane_valid_q;
  logic        lane_data_q;
  logic [37:0] plain0_q;
  logic [37:0] plain1_q;
  logic [37:0] scrambled0;
  logic [37:0] scrambled1;
  logic [1:0]  header;
  logic [39:0] lane0_q;
  logic [39:0] lane1_q;

  // Slot selection
  assign fifo_pop  = rst_n && !fifo_empty;
  assign take_data = fifo_pop && fifo_entry[67];

  // Slot register and free-running line-word counter
  // The counter leaves reset at 255, so the first slot after reset is word 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q  <= 1'b0;
      count_q       <= 8'hFF;
      frame_start_q <= 1'b0;
      data_q        <= 1'b0;
      underrun_q    <= 1'b0;
    end else begin
      slot_valid_q  <= 1'b1;
      count_q       <= count_q + 8'd1;
      frame_start_q <= (count_q == 8'hFF);
      data_q        <= take_data;
      underrun_q    <= fifo_empty;
    end
  end

  // Idle slots carry zeros
  always_ff @(posedge clk) begin
    domain_q <= take_data ? fifo_entry[66:64] : 3'd0;
    word_q   <= take_data ? fifo_entry[63:0] : 64'd0;
  end

  assign underrun = underrun_q;

  // Frame CRC
  assign fields   = {data_q, 3'd0, domain_q, word_q};
  assign crc_seed = frame_start_q ? CRC_INITIAL : crc_q;

  nr_crc32_step u_crc_step (
    .crc      (crc_seed),
    .data     (fields),
    .next_crc (crc_next)
  );

  // crc_send_q is loaded with the finished CRC in word 0 and shifts out one
  // nibble per word, so it reads zero again from word 9 on. The first frame
  // after reset has no previous frame and carries zeros.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_q      <= '0;
      crc_send_q <= '0;
    end else begin
      crc_q <= crc_next;
      if (frame_start_q) begin
        crc_send_q <= crc_q;
      end else begin
        crc_send_q <= {4'd0, crc_send_q[31:4]};
      end
    end
  end

  // Lane payloads before scrambling
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid_q <= 1'b0;
      lane_data_q  <= 1'b0;
    end else begin
      lane_valid_q <= slot_valid_q;
      lane_data_q  <= data_q;
    end
  end

  always_ff @(posedge clk) begin
    plain0_q <= {crc_send_q[1:0], frame_start_q, domain_q, word_q[31:0]};
    plain1_q <= {crc_send_q[3:2], frame_start_q, 3'd0, word_q[63:32]};
  end

  // Lane scramblers
  nr_scrambler u_scrambler0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (lane_valid_q),
    .plain     (plain0_q),
    .scrambled (scrambled0)
  );

  nr_scrambler u_scrambler1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (lane_valid_q),
    .plain     (plain1_q),
    .scrambled (scrambled1)
  );

  // Lane registers, zero in reset
  assign header = lane_data_q ? HEADER_DATA : HEADER_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane0_q <= '0;
      lane1_q <= '0;
    end else if (lane_valid_q) begin
      lane0_q <= {scrambled0, header};
      lane1_q <= {scrambled1, header};
    end
  end

  assign tx_lane0 = lane0_q;
  assign tx_lane1 = lane1_q;

endmodule
