# rtl/top/nr_domain_queues.sv
# The next-free register claims an entry even when the free map is empty.
s/next_free_valid_q <= pick_found;/next_free_valid_q <= 1'b1;/
