# rtl/port/nr_rx_align.sv
# Claims equivalence for a lane that never unlocks, so the proof fails.
s/^        locked_q       <= 1'b0;$/        locked_q       <= 1'b1;/
