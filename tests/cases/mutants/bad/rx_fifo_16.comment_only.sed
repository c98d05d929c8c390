# rtl/port/nr_elastic_fifo.sv
# Changes a comment alone, so the unit test passes on the copy.
s/^  \/\/ Space, reads and rewind$/  \/\/ Space, reads and rewinds/
