rtl/common/nr_pkg.sv
rtl/top/nr_domain_queues.sv
tests/unit/top/tb_nr_domain_queues.sv
