// ----------------------------------------------------------------------------
// tb_tx_fifo_16.sv: tx elastic FIFO testbench at depth 16
// ----------------------------------------------------------------------------
module tb_tx_fifo_16;

  tb_elastic_fifo #(
    .DEPTH    (16),
    .TRANSMIT (1'b1)
  ) u_bench ();

endmodule
