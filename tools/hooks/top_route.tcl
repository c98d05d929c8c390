# ----------------------------------------------------------------------------
# top_route.tcl: router layers of the clock trunks
# ----------------------------------------------------------------------------
# The trunks from the west end to the middle of the spine, and the nets from
# there to the pair buffers at the partition rows, run on the two upper
# signal layers, whose wires are the least resistive.
set_net_routing -layers M6-M7 [get_nets {tx_clk_input* tx_clk_centre* core_clk_partitions* core_clk_centre*
  scan_clk_partitions* scan_clk_centre*}]
