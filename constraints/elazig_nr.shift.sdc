# ----------------------------------------------------------------------------
# elazig_nr.shift.sdc: top level, scan shift mode
# ----------------------------------------------------------------------------
# Times in ps, loads in fF.

# ============================================================================
# Clock
# ============================================================================
# scan_clk drives every tree: through the root multiplexers of core_clk,
# tx_clk and cfg_clk, and through each partition's receive multiplexer.
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

set_clock_uncertainty -setup 40.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# Every multiplexer passes scan_clk
set_case_analysis 1 [get_ports scan_mode]

# Only the multiplexers read the functional clocks, and they pass scan_clk
# here. The ports are held still, so no port delay is needed on them.
set_case_analysis 0 [get_ports {core_clk tx_clk cfg_clk p*_rx_clk}]

# ============================================================================
# Variation
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]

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
# The tester launches scan_en and scan_in from scan_clk and takes scan_out
# half a period later.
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
set rx_lanes [get_ports {p*_rx_lane0[*] p*_rx_lane1[*]}]
set tx_lanes [get_ports {p*_tx_lane0[*] p*_tx_lane1[*]}]
set_input_delay {*}$outside -max 576.0 $rx_lanes
set_input_delay {*}$outside -min 0.0 $rx_lanes
set_output_delay {*}$outside -max 512.0 $tx_lanes
set_output_delay {*}$outside -min 0.0 $tx_lanes

set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$outside -max 5000.0 $cfg_inputs
set_input_delay {*}$outside -min 0.0 $cfg_inputs
set_output_delay {*}$outside -max 5000.0 $cfg_outputs
set_output_delay {*}$outside -min 0.0 $cfg_outputs

# ============================================================================
# Asynchronous resets
# ============================================================================
set resets [get_ports {rst_n cfg_rst_n p*_link_rst_n}]

# The resets keep the functional mode's bound, with no hold check
set_max_delay 940.0 -from $resets
set_false_path -hold -from $resets
