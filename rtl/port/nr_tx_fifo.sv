// ----------------------------------------------------------------------------
// nr_tx_fifo.sv: transmit elastic FIFO with egress credit return
// ----------------------------------------------------------------------------
module nr_tx_fifo #(
  parameter int DEPTH = nr_pkg::FIFO_DEPTH
) (
  // core_clk side
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_valid,
  input  logic [67:0] write_data,
  output logic        write_dropped,
  output logic        credit,
  output logic        reader_alive,

  // tx_clk side
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_pop,
  output logic        read_empty,
  output logic [67:0] read_data,
  output logic        writer_alive,

  // Test
  input  logic        scan_en
);

  logic       write_space;
  logic [6:0] reads_seen;
  logic [6:0] rewind_count;
  logic [6:0] credit_add_q;
  logic [6:0] credit_count_q;
  logic       credit_pending;

  nr_elastic_fifo #(
    .WIDTH (68),
    .DEPTH (DEPTH)
  ) u_fifo (
    .write_clk    (write_clk),
    .write_rst_n  (write_rst_n),
    .write_valid  (write_valid),
    .write_data   (write_data),
    .write_space  (write_space),
    .reader_alive (reader_alive),
    .reads_seen   (reads_seen),
    .rewind_count (rewind_count),
    .read_clk     (read_clk),
    .read_rst_n   (read_rst_n),
    .read_pop     (read_pop),
    .read_empty   (read_empty),
    .read_data    (read_data),
    .writer_alive (writer_alive),
    .scan_en      (scan_en)
  );

  // Slots offered while the tx side is not usable are dropped with credit to
  // keep the egress schedule running through a retrain.
  assign write_dropped = write_valid && !write_space;

  // Credits owed to the top
  // Every written slot is returned once: as a read seen through the pointer
  // sync, or in the bulk count of outstanding entries when the reader drops.
  // The sum of new credits is registered first to keep both adders short.
  assign credit_pending = credit_count_q != '0;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      credit_add_q   <= '0;
      credit_count_q <= '0;
      credit         <= 1'b0;
    end else begin
      credit_add_q   <= reads_seen + rewind_count + 7'(write_dropped);
      credit_count_q <= credit_count_q - 7'(credit_pending) + credit_add_q;
      credit         <= credit_pending;
    end
  end

endmodule
