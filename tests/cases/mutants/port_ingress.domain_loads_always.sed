# rtl/port/nr_port_ingress.sv
# ig_domain loads the FIFO head in every cycle, not only with a word.
/^      ig_domain <= fifo_entry\[66:64\];$/d
/^    if (send) begin$/i\
    ig_domain <= fifo_entry[66:64];
