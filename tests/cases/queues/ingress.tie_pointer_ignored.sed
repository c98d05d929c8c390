# rtl/top/nr_write_arbiter.sv
# Full ties go to the lower port, whatever the round-robin pointer
s/beats\[p\]\[q\] = (tie_behind\[p\] | ~tie_behind\[q\]) ?/beats[p][q] = 1'b1 ?/
