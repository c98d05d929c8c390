# ----------------------------------------------------------------------------
# elazig_nr.func.sdc: top level, functional mode
# ----------------------------------------------------------------------------
# Times in ps, loads in fF.

# ============================================================================
# Clocks
# ============================================================================
set ports {0 1 2 3 4 5 6 7}

create_clock -name core_clk -period 941.0 [get_ports core_clk]
create_clock -name tx_clk   -period 1280.0 [get_ports tx_clk]
create_clock -name cfg_clk  -period 10000.0 [get_ports cfg_clk]
foreach port $ports {
  create_clock -name p${port}_rx_clk -period 1279.8 [get_ports p${port}_rx_clk]
}

set_clock_uncertainty -setup 30.0 [get_clocks core_clk]
set_clock_uncertainty -setup 40.0 [get_clocks {tx_clk cfg_clk p*_rx_clk}]
set_clock_uncertainty -hold 8.0 [all_clocks]

# The root multiplexers, and the partitions' receive multiplexers, pass the
# functional clocks
set_case_analysis 0 [get_ports scan_mode]

# Chains are not shifted in this mode, and their inputs are held
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

# Only the multiplexers read scan_clk, and they pass the functional clocks
# here. The port is held still, so no port delay is needed on it.
set_case_analysis 0 [get_ports scan_clk]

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

# ============================================================================
# pN_rx_clk: receive lanes
# ============================================================================
foreach port $ports {
  set outside [at_mean_arrival p${port}_rx_clk]
  set lanes [get_ports "p${port}_rx_lane0[*] p${port}_rx_lane1[*]"]
  set_input_delay {*}$outside -max 576.0 $lanes
  set_input_delay {*}$outside -min 0.0 $lanes
}

# ============================================================================
# tx_clk: transmit lanes
# ============================================================================
set outside [at_mean_arrival tx_clk]
set lanes [get_ports {p*_tx_lane0[*] p*_tx_lane1[*]}]
set_output_delay {*}$outside -max 512.0 $lanes
set_output_delay {*}$outside -min 0.0 $lanes

# ============================================================================
# cfg_clk: register port
# ============================================================================
set outside [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$outside -max 5000.0 $cfg_inputs
set_input_delay {*}$outside -min 0.0 $cfg_inputs
set_output_delay {*}$outside -max 5000.0 $cfg_outputs
set_output_delay {*}$outside -min 0.0 $cfg_outputs

# ============================================================================
# Scan outputs
# ============================================================================
# Scan outputs are held low by scan_mode in this mode, so they carry no
# budget.

# ============================================================================
# Crossings between the asynchronous clocks
# ============================================================================
# The register bridge's request and acknowledge levels cross into
# synchronizers, and its address and data cross as held payload. Each path is
# bounded to 940 ps, under the core period, with no hold check. The link
# clocks cross only inside the partitions, whose own constraints bound them.
set crossing_bound 940.0

# Request level, address, write flag and data into the core
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Acknowledge level and read data back to the register port
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# ============================================================================
# Asynchronous resets
# ============================================================================
set resets [get_ports {rst_n cfg_rst_n p*_link_rst_n}]

# rst_n, cfg_rst_n and the link resets reach only the clear pins of the
# reset synchronizers, here and in the partitions, and what those drive.
# They are bounded like a crossing, with no hold check.
set_max_delay $crossing_bound -from $resets
set_false_path -hold -from $resets
