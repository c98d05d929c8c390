// ----------------------------------------------------------------------------
// tb_rx_fifo_24.sv: rx elastic FIFO testbench at depth 24
// ----------------------------------------------------------------------------
module tb_rx_fifo_24;

  tb_elastic_fifo #(
    .DEPTH    (24),
    .TRANSMIT (1'b0)
  ) u_bench ();

endmodule
