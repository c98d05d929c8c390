# rtl/top/nr_write_arbiter.sv
# The tail passed on is that of the head's input port, not of its queue.
s/head_tail\[p\] = queue_tail\[head_slot\[p\]\[69:67\]\];/head_tail[p] = queue_tail[p];/
