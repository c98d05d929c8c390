# rtl/top/nr_write_arbiter.sv
# Heads of queues that are not admitted still request.
s/head_admitted\[p\] = |(head_port_select\[p\] & admit);/head_admitted[p] = 1'b1;/
