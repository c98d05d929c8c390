create_clock -name core_clk -period 941.0 [get_ports core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
