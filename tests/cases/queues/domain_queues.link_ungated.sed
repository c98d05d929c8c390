# rtl/top/nr_domain_queues.sv
# A write to an empty queue also links its old tail, which may now sit in
# another queue.
s/assign link_write = link_valid_q & |(link_queue_q & queue_several);/assign link_write = link_valid_q;/
