# ----------------------------------------------------------------------------
# nr_port.func.sdc: port partition, functional mode
# ----------------------------------------------------------------------------
# Times in ps, loads in fF.

# ============================================================================
# Clocks
# ============================================================================
create_clock -name core_clk -period 941.0 [get_ports core_clk]
create_clock -name tx_clk   -period 1280.0 [get_ports tx_clk]
create_clock -name rx_clk   -period 1279.8 [get_ports rx_clk]

set_clock_uncertainty -setup 30.0 [get_clocks core_clk]
set_clock_uncertainty -setup 40.0 [get_clocks {tx_clk rx_clk}]
set_clock_uncertainty -hold 8.0 [get_clocks {core_clk tx_clk rx_clk}]

# The receive tree root multiplexer passes rx_clk, not scan_clk
set_case_analysis 0 [get_ports scan_mode]

# Chains are not shifted in this mode
set_case_analysis 0 [get_ports scan_en]

# Only the receive multiplexer reads scan_clk, and it passes rx_clk here.
# The port is held still, so no port delay is needed on it.
set_case_analysis 0 [get_ports scan_clk]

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

# ============================================================================
# rx_clk: receive lanes
# ============================================================================
set outside [at_mean_arrival rx_clk]
set_input_delay {*}$outside -max 576.0 [get_ports {rx_lane0[*] rx_lane1[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {rx_lane0[*] rx_lane1[*]}]

# ============================================================================
# tx_clk: transmit lanes
# ============================================================================
set outside [at_mean_arrival tx_clk]
set_output_delay {*}$outside -max 512.0 [get_ports {tx_lane0[*] tx_lane1[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {tx_lane0[*] tx_lane1[*]}]

# ============================================================================
# core_clk: ingress, egress and port registers
# ============================================================================
# Every core-side signal is registered on both sides of the boundary. Each
# level keeps 40% of the period (376 ps) for its own flop, buffers and wire,
# and gives the other 60% (565 ps) to the outside: the far level's 40%, the
# core_clk skew across the hierarchy (100 ps) and the wire across the channel
# (about 58 ps after 30 ps of setup uncertainty).
set core_outside_delay 565.0
set core_inputs [get_ports {ig_credit eg_valid eg_data eg_domain[*] eg_word[*] reg_req reg_we reg_addr[*] reg_wdata[*]}]
set core_outputs [get_ports {ig_valid ig_word[*] ig_domain[*] ig_port[*] eg_credit eg_alive reg_ack reg_rdata[*]}]

set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $core_outside_delay $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max $core_outside_delay $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# ============================================================================
# Scan inputs and outputs
# ============================================================================
# At the top the chains run from partition to partition: a chain input
# follows the last flop of the previous partition's chain (0 core, 1
# transmit, 2 receive), which switches in this mode too. The flops' scan
# inputs keep their timing checks, so each link is timed as the core-side
# signals are, registered on both sides of the boundary, with 565 ps outside
# against its chain clock's mean arrival. The partition's timing views then
# carry the checks of its scan inputs, and the top times and repairs the
# links between partitions in this mode as well as in shift mode.
foreach {bit clock} {0 core_clk 1 tx_clk 2 rx_clk} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $core_outside_delay [get_ports "scan_in\[$bit\]"]
  set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$bit\]"]
  set_output_delay {*}$outside -max $core_outside_delay [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$bit\]"]
}

# ============================================================================
# Crossings between the asynchronous clocks
# ============================================================================
# Gray pointers, alive levels and counters cross into synchronizers. Each
# path is bounded to 940 ps, under the shortest period of either side, so the
# bits of one Gray word arrive within one source cycle. Hold does not apply
# between unrelated edges.
set crossing_bound 940.0

# Receive FIFO pointers, receive alive level and counters
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# Receive FIFO read pointer and core alive level
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# Transmit FIFO write pointer, storage and core alive level
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]

# Transmit FIFO read pointer, transmit alive level and underrun counter
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# ============================================================================
# Asynchronous resets
# ============================================================================
# rst_n and link_rst_n reach only the clear pins of the reset synchronizers
# and what those drive, and are asserted without a clock. They are bounded
# like a crossing, with no hold check.
set_max_delay $crossing_bound -from [get_ports {rst_n link_rst_n}]
set_false_path -hold -from [get_ports {rst_n link_rst_n}]
