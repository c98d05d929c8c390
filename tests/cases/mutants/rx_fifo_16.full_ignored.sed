# rtl/port/nr_elastic_fifo.sv
# The receive FIFO writes over unread entries when full.
s/(write_position != read_position_limit_q)/(WIDTH == 70 || write_position != read_position_limit_q)/
