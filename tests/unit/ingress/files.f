// ----------------------------------------------------------------------------
// files.f: sources of the ingress unit testbench
// ----------------------------------------------------------------------------
rtl/common/nr_pkg.sv
rtl/top/nr_ingress_buffer.sv
rtl/top/nr_age_compare.sv
rtl/top/nr_write_arbiter.sv
rtl/top/nr_ingress.sv
tests/unit/ingress/tb_nr_ingress.sv
