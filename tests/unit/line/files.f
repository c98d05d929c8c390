rtl/port/nr_crc32_step.sv
rtl/port/nr_scrambler.sv
rtl/port/nr_descrambler.sv
rtl/port/nr_rx_align.sv
rtl/port/nr_rx_deskew.sv
rtl/port/nr_rx_frame.sv
rtl/port/nr_rx_parser.sv
rtl/port/nr_rx_path.sv
rtl/port/nr_tx_path.sv
tests/unit/line/tb_line.sv
