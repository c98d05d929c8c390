# rtl/top/nr_egress_port.sv
# A queue whose last entry is granted is requested again in the next cycle.
s/words\[domain\]     = granted\[domain\] ? queue_several\[domain\] : queue_nonempty\[domain\];/words[domain]     = queue_nonempty[domain];/
