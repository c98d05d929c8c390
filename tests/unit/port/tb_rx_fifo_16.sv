// ----------------------------------------------------------------------------
// tb_rx_fifo_16.sv: rx elastic FIFO testbench at depth 16
// ----------------------------------------------------------------------------
module tb_rx_fifo_16;

  tb_elastic_fifo #(
    .DEPTH    (16),
    .TRANSMIT (1'b0)
  ) u_bench ();

endmodule
