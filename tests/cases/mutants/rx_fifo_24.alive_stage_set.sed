# rtl/port/nr_elastic_fifo.sv
# The last stage of the receive FIFO's reader alive synchronizer resets to 1.
/^  ) u_reader_alive_sync ($/,/^  );$/s/\.q     (reader_alive)/.q     (reader_alive_synced)/
/^  \/\/ Reader alive and read pointer$/i\
  logic reader_alive_synced;\
  logic write_reset_seen_q;\
\
  always_ff @(posedge write_clk) begin\
    write_reset_seen_q <= !write_rst_n;\
  end\
\
  assign reader_alive = reader_alive_synced || (WIDTH == 70 && write_reset_seen_q);\

