# rtl/top/nr_egress_port.sv
# A queue that holds one word counts as empty at its next slot, which then goes idle
# while the word waits.
s/nonempty_next\[domain\] = grant\[domain\] ? queue_several\[domain\] : queue_nonempty\[domain\];/nonempty_next[domain] = queue_several[domain];/
