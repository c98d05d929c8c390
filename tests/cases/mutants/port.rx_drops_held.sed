# rtl/port/nr_port.sv
# The core copy of RX_DROPS never loads.
/u_rx_drops_crossing (/,/);/s/\.source_alive (rx_alive)/.source_alive (1'b0)/
