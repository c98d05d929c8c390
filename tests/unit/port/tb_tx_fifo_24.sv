// ----------------------------------------------------------------------------
// tb_tx_fifo_24.sv: tx elastic FIFO testbench at depth 24
// ----------------------------------------------------------------------------
module tb_tx_fifo_24;

  tb_elastic_fifo #(
    .DEPTH    (24),
    .TRANSMIT (1'b1)
  ) u_bench ();

endmodule
