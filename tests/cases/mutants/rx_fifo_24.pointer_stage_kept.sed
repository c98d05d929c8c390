# rtl/port/nr_elastic_fifo.sv
# The first stage of the receive FIFO's read pointer synchronizer keeps
# its value through a write side reset.
/^  \/\/ Reader alive and read pointer$/i\
  logic [5:0] read_code_held;\
\
  always_ff @(posedge write_clk) begin\
    if (write_rst_n) begin\
      read_code_held <= read_code;\
    end\
  end\

/^  ) u_reader_alive_sync ($/,/^  ) u_read_pointer_sync ($/s/\.STAGES      (3),/.STAGES      (WIDTH == 70 ? 2 : 3),/
s/^    \.d     (read_code),$/    .d     (WIDTH == 70 ? read_code_held : read_code),/
