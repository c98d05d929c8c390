# rtl/top/nr_egress_port.sv
# The data flag of the slot at the buffer's write position is cleared in every cycle, not only when a slot is
# taken there, so with the buffer full the first slot loses its returned word while it waits for a credit.
/needs no flag of its own/,/data_q\[last_q\] <= 1'b0;/s/^    if (take) begin$/    if (1'b1) begin/
