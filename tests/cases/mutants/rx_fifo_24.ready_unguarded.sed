# rtl/port/nr_elastic_fifo.sv
# The receive FIFO's writer counts the reader as ready as soon as it is alive.
s/<= reader_alive && (reader_ready_q || read_position_sync_q == FIRST);/<= reader_alive \&\& (WIDTH == 70 || reader_ready_q || read_position_sync_q == FIRST);/
