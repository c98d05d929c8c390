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
rtl/common/nr_sync.sv
rtl/port/nr_crc32_step.sv
rtl/port/nr_scrambler.sv
rtl/port/nr_descrambler.sv
rtl/port/nr_rx_align.sv
rtl/port/nr_rx_deskew.sv
rtl/port/nr_rx_frame.sv
rtl/port/nr_rx_parser.sv
rtl/port/nr_rx_path.sv
rtl/port/nr_tx_path.sv
rtl/port/nr_port.sv
tests/unit/port/tb_port.sv
