# rtl/port/nr_rx_frame.sv
# Bit 0 of the frame start match count is inverted at every edge out of reset.
s/^      match_q    <= match_next;$/      match_q    <= match_next ^ 2'b01;/
