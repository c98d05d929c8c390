# rtl/top/nr_domain_queues.sv
# A queue may grow past its cap while shared entries are free.
s/(admit_length\[o\] <= LENGTH_W'(QUEUE_CAP - 2))/(admit_length[o] <= LENGTH_W'(QUEUE_CAP + 4))/
