# rtl/top/nr_egress_port.sv
# A queue that holds one word counts as empty at its next slot, which then goes idle
# while the word waits.
s/words\[domain\]     = granted\[domain\] ? queue_several\[domain\] : queue_nonempty\[domain\];/words[domain]     = queue_several[domain];/
