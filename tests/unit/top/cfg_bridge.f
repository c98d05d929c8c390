rtl/common/nr_sync.sv
rtl/common/nr_reset_sync.sv
rtl/top/nr_cfg_bridge.sv
tests/unit/top/tb_nr_cfg_bridge.sv
