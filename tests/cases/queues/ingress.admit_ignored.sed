# rtl/top/nr_write_arbiter.sv
# Words of queues that are not admitted still request.
s/admitted\[p\]         = |(word_port_select\[p\] & admit);/admitted[p]         = 1'b1;/
