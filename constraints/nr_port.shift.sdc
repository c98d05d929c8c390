# ----------------------------------------------------------------------------
# nr_port.shift.sdc: port partition, scan shift mode
# ----------------------------------------------------------------------------
# Times in ps, loads in fF.

# ============================================================================
# Clock
# ============================================================================
# scan_clk drives every tree. The top's root multiplexers deliver it on the
# core_clk and tx_clk pins, and the partition's own multiplexer puts it on
# the receive tree.
create_clock -name scan_clk -period 10000.0 [get_ports {scan_clk core_clk tx_clk}]

set_clock_uncertainty -setup 40.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# The receive tree root multiplexer passes scan_clk
set_case_analysis 1 [get_ports scan_mode]

# Only the receive multiplexer reads rx_clk, and it passes scan_clk here.
# The port is held still, so no port delay is needed on it.
set_case_analysis 0 [get_ports rx_clk]

# ============================================================================
# Variation
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ============================================================================
# Port drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# ============================================================================
# scan_clk: chains
# ============================================================================
# The tester and the top launch scan_en and scan_in from scan_clk and take
# scan_out half a period later.
set scan_outside_delay 5000.0
set_input_delay {*}$outside -max $scan_outside_delay [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_outside_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# ============================================================================
# scan_clk: functional ports
# ============================================================================
# Every flop on a port path shifts too, and its D pin keeps a hold check.
# The budgets are those of the functional mode, now on scan_clk.
set_input_delay {*}$outside -max 576.0 [get_ports {rx_lane0[*] rx_lane1[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {rx_lane0[*] rx_lane1[*]}]
set_output_delay {*}$outside -max 512.0 [get_ports {tx_lane0[*] tx_lane1[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {tx_lane0[*] tx_lane1[*]}]

set core_outside_delay 565.0
set core_inputs [get_ports {ig_credit eg_valid eg_data eg_domain[*] eg_word[*] reg_req reg_we reg_addr[*] reg_wdata[*]}]
set core_outputs [get_ports {ig_valid ig_word[*] ig_domain[*] ig_port[*] eg_credit eg_alive reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -max $core_outside_delay $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max $core_outside_delay $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# ============================================================================
# Asynchronous resets
# ============================================================================
# rst_n and link_rst_n reach only the clear pins of the reset synchronizers
# and what those drive. They keep the functional mode's bound, with no hold
# check.
set_max_delay 940.0 -from [get_ports {rst_n link_rst_n}]
set_false_path -hold -from [get_ports {rst_n link_rst_n}]
