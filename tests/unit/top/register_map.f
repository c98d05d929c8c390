rtl/common/nr_pkg.sv
rtl/common/nr_route_ram.sv
sim/fakeram7_256x32.sv
rtl/top/nr_route_table.sv
rtl/top/nr_register_map.sv
tests/unit/top/tb_nr_register_map.sv
