# rtl/port/nr_port.sv
# Matches no line, so the copy equals the RTL.
s/\.source_alive (core_alive)/.source_alive (1'b0)/
