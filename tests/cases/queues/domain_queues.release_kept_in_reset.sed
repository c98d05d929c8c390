# rtl/top/nr_domain_queues.sv
# rst_n leaves the entry on its way to the free map, which then frees it twice.
/release_queue_q <= '0;/d
