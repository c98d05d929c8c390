// ----------------------------------------------------------------------------
// nr_rx_fifo.sv: receive elastic FIFO, rx_clk to core_clk
// ----------------------------------------------------------------------------
module nr_rx_fifo #(
  parameter int DEPTH = nr_pkg::FIFO_DEPTH
) (
  // rx_clk side
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_valid,
  input  logic [69:0] write_data,
  output logic        write_dropped,
  output logic        reader_alive,

  // core_clk side
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_pop,
  output logic        read_empty,
  output logic [69:0] read_data,
  output logic        writer_alive,

  // Test
  input  logic        scan_en
);

  logic write_space;

  nr_elastic_fifo #(
    .WIDTH (70),
    .DEPTH (DEPTH)
  ) u_fifo (
    .write_clk    (write_clk),
    .write_rst_n  (write_rst_n),
    .write_valid  (write_valid),
    .write_data   (write_data),
    .write_space  (write_space),
    .reader_alive (reader_alive),
    .reads_seen   (),
    .rewind_count (),
    .read_clk     (read_clk),
    .read_rst_n   (read_rst_n),
    .read_pop     (read_pop),
    .read_empty   (read_empty),
    .read_data    (read_data),
    .writer_alive (writer_alive),
    .scan_en      (scan_en)
  );

  // A link cannot be held back. A slot without space is dropped, whether the
  // FIFO is full or the core side is not alive.
  assign write_dropped = write_valid && !write_space;

endmodule
