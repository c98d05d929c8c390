# rtl/top/nr_domain_queues.sv
# The reserve test keeps no entry of slack for the write already granted.
s/(admit_length\[o\] <= LENGTH_W'(QUEUE_RESERVE - 2))/(admit_length[o] <= LENGTH_W'(QUEUE_RESERVE - 1))/
