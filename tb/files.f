rtl/common/nr_pkg.sv
rtl/common/nr_sync.sv
rtl/common/nr_reset_sync.sv
rtl/common/nr_clock_mux.sv
rtl/common/nr_clock_gate.sv
rtl/common/nr_domain_ram.sv
rtl/common/nr_route_ram.sv
rtl/port/nr_crc32_step.sv
rtl/port/nr_descrambler.sv
rtl/port/nr_scrambler.sv
rtl/port/nr_rx_align.sv
rtl/port/nr_rx_deskew.sv
rtl/port/nr_rx_frame.sv
rtl/port/nr_rx_parser.sv
rtl/port/nr_rx_path.sv
rtl/port/nr_tx_path.sv
rtl/port/nr_fifo_pointer.sv
rtl/port/nr_gray_to_binary.sv
rtl/port/nr_gray_crossing.sv
rtl/port/nr_event_counter.sv
rtl/port/nr_elastic_fifo.sv
rtl/port/nr_rx_fifo.sv
rtl/port/nr_tx_fifo.sv
rtl/port/nr_port_ingress.sv
rtl/port/nr_port_regs.sv
rtl/port/nr_port.sv
rtl/top/nr_age_compare.sv
rtl/top/nr_ingress_buffer.sv
rtl/top/nr_write_arbiter.sv
rtl/top/nr_ingress.sv
rtl/top/nr_domain_queues.sv
rtl/top/nr_read_arbiter.sv
rtl/top/nr_route_table.sv
rtl/top/nr_egress_port.sv
rtl/top/nr_egress.sv
rtl/top/nr_cfg_bridge.sv
rtl/top/nr_register_map.sv
rtl/top/elazig_nr.sv
sim/ICGx1_ASAP7_75t_R.sv
sim/fakeram7_256x32.sv
sim/fakeregfile_128x64.sv
tb/nr_tb_cfg.sv
tb/nr_tb_scoreboard.sv
tb/nr_tb_encoder.sv
tb/nr_tb_decoder.sv
tb/nr_tb_buffer_marker.sv
tb/nr_tb_queue_check.sv
tb/elazig_nr_tb.sv
