rtl/common/nr_pkg.sv
-y rtl/common
-y rtl/port
-y rtl/top
-y sim
+libext+.sv
tests/unit/top/tb_nr_top_registers.sv
