# rtl/top/nr_domain_queues.sv
# A queue's reserve counts the entry read at the last edge as free before it
# reaches the free map.
s/admit_length\[o\] = length_q\[o\] + LENGTH_W'(release_queue_q\[o\]);/admit_length[o] = length_q[o];/
