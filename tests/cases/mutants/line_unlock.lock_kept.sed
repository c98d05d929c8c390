# rtl/port/nr_rx_align.sv
# A locked lane keeps its lock through 16 bad headers in one window.
s/^        locked_q       <= 1'b0;$/        locked_q       <= 1'b1;/
