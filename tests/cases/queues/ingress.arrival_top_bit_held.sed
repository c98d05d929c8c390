# rtl/top/nr_ingress.sv
# The arrival counter keeps its top bit at 0, so waits wrap after 128 cycles
s/arrival     <= arrival + 1'b1;/arrival     <= {1'b0, 7'(arrival + 1'b1)};/
