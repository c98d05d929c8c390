// ----------------------------------------------------------------------------
// nr_elastic_fifo.sv: two-clock FIFO with alive levels and rewind
// ----------------------------------------------------------------------------
module nr_elastic_fifo #(
  parameter int WIDTH = 70,
  parameter int DEPTH = nr_pkg::FIFO_DEPTH
) (
  // Write side
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_space,
  output logic             reader_alive,
  output logic [6:0]       reads_seen,
  output logic [6:0]       rewind_count,

  // Read side
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_pop,
  output logic             read_empty,
  output logic [WIDTH-1:0] read_data,
  output logic             writer_alive,

  // Test
  input  logic             scan_en
);

  localparam logic [5:0] FIRST      = 6'(32 - DEPTH);
  localparam logic [5:0] FIRST_CODE = FIRST ^ (FIRST >> 1);
  localparam logic [6:0] SPAN       = 7'(2 * DEPTH);

  // Entries between two positions, modulo 2*DEPTH
  function automatic logic [6:0] distance(input logic [5:0] ahead, input logic [5:0] behind);
    logic [6:0] difference;
    difference = {1'b0, ahead} - {1'b0, behind};
    if (ahead < behind) begin
      difference = difference + SPAN;
    end
    return difference;
  endfunction

  logic [5:0]       write_position;
  logic [DEPTH-1:0] write_select;
  logic [5:0]       write_code;
  logic             write_advance;
  logic [DEPTH-1:0] read_select;
  logic [5:0]       read_code;
  logic             read_advance;

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic [WIDTH-1:0] entry_data [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_write;
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    assign entry_write = write_advance && write_select[entry];

    nr_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_data;
    end

    assign entry_data[entry] = entry_q;
  end

  // Read multiplexer
  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      read_data = read_data | (entry_data[entry] & {WIDTH{read_select[entry]}});
    end
  end

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [5:0] read_code_sync;
  logic [5:0] read_position_decoded;
  logic [5:0] read_position_sync_q;
  logic [5:0] read_position_counted_q;
  logic [5:0] read_position_limit_q;
  logic [5:0] read_position_limit;
  logic       reader_ready_q;
  logic       reader_usable;
  logic [6:0] occupancy;

  // Reader alive and read pointer
  nr_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_reader_alive_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_rst_n),
    .q     (reader_alive)
  );

  nr_sync #(
    .WIDTH       (6),
    .STAGES      (3),
    .RESET_VALUE (FIRST_CODE)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_code),
    .q     (read_code_sync)
  );

  nr_gray_to_binary #(
    .WIDTH (6)
  ) u_read_pointer_decode (
    .gray   (read_code_sync),
    .binary (read_position_decoded)
  );

  // The reader counts as usable only once its rewound pointer has been seen.
  // A reader whose clock was stopped in reset can show alive a cycle before
  // its cleared pointer arrives, and the old pointer must not count as reads.
  // The local reset is included because flops of a clock stopped in reset
  // keep their old state until the first edge.
  assign reader_usable = reader_ready_q && reader_alive && write_rst_n;

  // The write position that means full is kept in a register to leave only
  // an equality compare before the write enable. A read position of 32 or
  // more lies in the upper half of the range and its limit wraps down.
  assign read_position_limit = read_position_sync_q[5] ? read_position_sync_q - 6'(DEPTH) : read_position_sync_q + 6'(DEPTH);

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      reader_ready_q          <= 1'b0;
      read_position_sync_q    <= FIRST;
      read_position_counted_q <= FIRST;
      read_position_limit_q   <= FIRST + 6'(DEPTH);
    end else begin
      reader_ready_q          <= reader_alive && (reader_ready_q || read_position_sync_q == FIRST);
      read_position_sync_q    <= read_position_decoded;
      read_position_counted_q <= reader_usable ? read_position_sync_q : FIRST;
      read_position_limit_q   <= reader_usable ? read_position_limit : FIRST + 6'(DEPTH);
    end
  end

  // Space, reads and rewind
  assign occupancy     = distance(write_position, read_position_counted_q);
  assign write_space   = reader_usable && (write_position != read_position_limit_q);
  assign write_advance = write_valid && write_space;
  assign reads_seen    = reader_usable ? distance(read_position_sync_q, read_position_counted_q) : '0;
  assign rewind_count  = (reader_ready_q && !reader_alive) ? occupancy : '0;

  nr_fifo_pointer #(
    .DEPTH (DEPTH)
  ) u_write_pointer (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .rewind   (!reader_usable),
    .advance  (write_advance),
    .position (write_position),
    .select   (write_select),
    .code     (write_code)
  );

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic [5:0] write_code_sync;
  logic       writer_ready_q;
  logic       writer_usable;

  // Writer alive and write pointer
  nr_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_writer_alive_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_rst_n),
    .q     (writer_alive)
  );

  nr_sync #(
    .WIDTH       (6),
    .STAGES      (3),
    .RESET_VALUE (FIRST_CODE)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_code),
    .q     (write_code_sync)
  );

  // The writer counts as usable only once its rewound pointer has been seen,
  // for the same reason as on the write side.
  assign writer_usable = writer_ready_q && writer_alive && read_rst_n;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      writer_ready_q <= 1'b0;
    end else begin
      writer_ready_q <= writer_alive && (writer_ready_q || write_code_sync == FIRST_CODE);
    end
  end

  // Empty and pop
  assign read_empty   = !writer_usable || (write_code_sync == read_code);
  assign read_advance = read_pop && !read_empty;

  nr_fifo_pointer #(
    .DEPTH (DEPTH)
  ) u_read_pointer (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .rewind   (!writer_usable),
    .advance  (read_advance),
    .position (),
    .select   (read_select),
    .code     (read_code)
  );

endmodule
