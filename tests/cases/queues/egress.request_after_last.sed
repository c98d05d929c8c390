# rtl/top/nr_egress_port.sv
# A queue whose last entry is granted is requested again in the next cycle.
s/nonempty_next\[domain\] = grant\[domain\] ? queue_several\[domain\] : queue_nonempty\[domain\];/nonempty_next[domain] = queue_nonempty[domain];/
