# rtl/top/nr_domain_queues.sv
# A queue read in consecutive cycles takes its stale next head.
s/head_after\[o\] *= stale_q\[o\] ? lookup_entry : next_head_q\[o\];/head_after[o] = next_head_q[o];/
