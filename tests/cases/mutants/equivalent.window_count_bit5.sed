# rtl/port/nr_rx_align.sv
# Bit 5 of the window count's next value is inverted, the hold included.
/^    if (!rst_n) begin$/i\
    window_count_q <= window_count_q ^ 6'd32;
s/window_count_q <= '0;/window_count_q <= 6'd32;/
s/window_count_q <= window_count_q + 6'd1;/window_count_q <= (window_count_q + 6'd1) ^ 6'd32;/
