# ----------------------------------------------------------------------------
# check_flat.tcl: flat view of the top and its partitions
# ----------------------------------------------------------------------------
source flow/common/stage.tcl

set_thread_count 4
set started [clock seconds]
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set partitions {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}

# ============================================================================
# Design
# ============================================================================
read_corner_libraries $corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach memory {fakeregfile_128x64 fakeram7_256x32} {
  read_liberty $lib_dir/$memory.lib
}
read_verilog $::env(CHECK_PARTITION_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design elazig_nr

# ============================================================================
# Parasitics
# ============================================================================
read_spef $::env(CHECK_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(CHECK_PARTITION_SPEF)
}
puts "check flat: design and parasitics read after [expr {[clock seconds] - $started}] s"

# ============================================================================
# Constraints
# ============================================================================
# The trees are built and the parasitics read before the constraints, so the
# port budgets take the mean arrival over the flattened registers, the lane
# registers inside the partitions included.
set ::clock_tree_built 1
read_sdc constraints/elazig_nr.$mode.sdc
set_propagated_clock [all_clocks]
puts "check flat: constraints read after [expr {[clock seconds] - $started}] s"

# The top's constraints leave the link clocks' crossings to the partition's
# own, which bound each at 940 ps with no hold check. The same bounds are
# set here on the top's clock names.
if {$mode eq "func"} {
  foreach link {tx_clk p0_rx_clk p1_rx_clk p2_rx_clk p3_rx_clk p4_rx_clk p5_rx_clk p6_rx_clk p7_rx_clk} {
    set_max_delay 940.0 -ignore_clock_latency -from [get_clocks $link] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks $link] -to [get_clocks core_clk]
    set_max_delay 940.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $link]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $link]
  }
}

foreach task $::env(CHECK_TASKS) {
  source $task
}
