# rtl/port/nr_elastic_fifo.sv
# The transmit FIFO's reader leaves bit 4 of the write pointer out of the
# compare that makes the writer ready (partition mutant 27).
s/<= writer_alive && (writer_ready_q || write_code_sync == FIRST_CODE);/<= writer_alive \&\& (writer_ready_q || {write_code_sync[5], write_code_sync[4] \&\& WIDTH != 68, write_code_sync[3:0]} == FIRST_CODE);/
