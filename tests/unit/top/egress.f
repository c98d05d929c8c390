rtl/common/nr_pkg.sv
rtl/common/nr_domain_ram.sv
rtl/common/nr_route_ram.sv
sim/fakeregfile_128x64.sv
sim/fakeram7_256x32.sv
rtl/top/nr_domain_queues.sv
rtl/top/nr_read_arbiter.sv
rtl/top/nr_egress_port.sv
rtl/top/nr_egress.sv
rtl/top/nr_route_table.sv
tests/unit/top/tb_nr_egress.sv
