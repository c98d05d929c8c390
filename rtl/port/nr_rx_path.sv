// ----------------------------------------------------------------------------
// nr_rx_path.sv: receive line path, lanes to data slots
// ----------------------------------------------------------------------------
module nr_rx_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] rx_lane0,
  input  logic [39:0] rx_lane1,
  output logic        slot_valid,
  output logic [69:0] slot,
  output logic        lane0_locked,
  output logic        lane1_locked,
  output logic        frame_locked,
  output logic        crc_error,
  output logic        header_error
);

  // Lane records carry the header in [39:38] and the payload in [37:0]
  logic [39:0] aligned0;
  logic [39:0] aligned1;
  logic        locked0;
  logic        locked1;
  logic        header_bad0;
  logic        header_bad1;
  logic [37:0] plain0;
  logic [37:0] plain1;
  logic [1:0]  header0_q;
  logic [1:0]  header1_q;
  logic        bad0_q;
  logic        bad1_q;
  logic        lanes_locked;
  logic        locked_frame;
  logic        word_locked;
  logic [39:0] deskewed0;
  logic [39:0] deskewed1;
  logic        deskewed0_bad;
  logic        deskewed1_bad;

  // Lane 0 alignment and descrambling
  nr_rx_align u_align0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane       (rx_lane0),
    .aligned    (aligned0),
    .locked     (locked0),
    .header_bad (header_bad0)
  );

  nr_descrambler u_descrambler0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scrambled (aligned0[39:2]),
    .plain     (plain0)
  );

  // Lane 1 alignment and descrambling
  nr_rx_align u_align1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane       (rx_lane1),
    .aligned    (aligned1),
    .locked     (locked1),
    .header_bad (header_bad1)
  );

  nr_descrambler u_descrambler1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scrambled (aligned1[39:2]),
    .plain     (plain1)
  );

  // Headers beside the descrambled payload
  always_ff @(posedge clk) begin
    header0_q <= aligned0[1:0];
    header1_q <= aligned1[1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad0_q <= 1'b0;
      bad1_q <= 1'b0;
    end else begin
      bad0_q <= header_bad0;
      bad1_q <= header_bad1;
    end
  end

  assign lanes_locked = locked0 && locked1;

  // Lane deskew, searching while the frame is not locked
  // Four words of delay cover three whole words of line skew at any pair of
  // bit offsets, because a lane aligned at offset 0 completes a word one
  // cycle later than a lane at offset 39.
  nr_rx_deskew #(
    .WIDTH       (40),
    .FRAME_START (35),
    .DEPTH       (4)
  ) u_deskew (
    .clk            (clk),
    .rst_n          (rst_n),
    .search         (lanes_locked && !locked_frame),
    .lane0          ({header0_q, plain0}),
    .lane1          ({header1_q, plain1}),
    .lane0_flag     (bad0_q),
    .lane1_flag     (bad1_q),
    .deskewed0      (deskewed0),
    .deskewed1      (deskewed1),
    .deskewed0_flag (deskewed0_bad),
    .deskewed1_flag (deskewed1_bad)
  );

  // Frame lock and CRC check
  nr_rx_frame u_frame (
    .clk          (clk),
    .rst_n        (rst_n),
    .lanes_locked (lanes_locked),
    .lane0        (deskewed0),
    .lane1        (deskewed1),
    .locked       (locked_frame),
    .word_locked  (word_locked),
    .crc_error    (crc_error)
  );

  // Slot parser
  nr_rx_parser u_parser (
    .clk          (clk),
    .rst_n        (rst_n),
    .frame_locked (word_locked),
    .lane0        (deskewed0),
    .lane1        (deskewed1),
    .lane0_bad    (deskewed0_bad),
    .lane1_bad    (deskewed1_bad),
    .slot_valid   (slot_valid),
    .slot         (slot),
    .header_error (header_error)
  );

  assign lane0_locked = locked0;
  assign lane1_locked = locked1;
  assign frame_locked = locked_frame;

endmodule
