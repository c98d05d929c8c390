rtl/common/nr_pkg.sv
rtl/common/nr_reset_sync.sv
rtl/common/nr_clock_mux.sv
rtl/common/nr_clock_gate.sv
sim/ICGx1_ASAP7_75t_R.sv
rtl/port/nr_gray_to_binary.sv
rtl/port/nr_fifo_pointer.sv
rtl/port/nr_elastic_fifo.sv
rtl/port/nr_rx_fifo.sv
rtl/port/nr_tx_fifo.sv
rtl/port/nr_event_counter.sv
rtl/port/nr_gray_crossing.sv
rtl/port/nr_port_ingress.sv
rtl/port/nr_port_regs.sv
tests/unit/port/model/nr_sync.sv
tests/unit/port/tb_elastic_fifo.sv
tests/unit/port/tb_rx_fifo_16.sv
tests/unit/port/tb_rx_fifo_24.sv
tests/unit/port/tb_tx_fifo_16.sv
tests/unit/port/tb_tx_fifo_24.sv
tests/unit/port/tb_port_regs.sv
tests/unit/port/tb_port_ingress.sv
tests/unit/port/tb_tx_fifo_restart.sv
