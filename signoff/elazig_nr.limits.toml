# Elazig-NR top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 164000                 # ceiling: twice the top's own 81,941 cells synthesized at RTL freeze (shared queues in)

[limits]
ir_drop_pct = 2.5              # this level's share of the 3% per rail; the partition's own drop is 0.32%, so it keeps 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.94            # longest bound on a crossing or an asynchronous input

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "p*_rx_clk"
modes = ["func"]
period_ns = 1.2798             # 781.25 MHz + 100 ppm
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Scan shift: scan_clk drives every tree
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Link lanes, counted from the mean clock arrival at the port registers
[[timing.port]]
name = ["p*_rx_lane0", "p*_rx_lane1"]
modes = ["func"]
input_ns = [0.0, 0.576]
against = "mean"

[[timing.port]]
name = ["p*_tx_lane0", "p*_tx_lane1"]
modes = ["func"]
output_ns = [0.0, 0.512]
against = "mean"

# Register port
[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr", "cfg_wdata"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["cfg_ack", "cfg_rdata"]
modes = ["func"]
output_ns = [0.0, 5.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Macro power assumed by the specification
[power]
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeram7_256x32 = 2.0

# Sustained throughput of the workload run
[[goal]]
figure = "bench_egress_gbps"
min = 400.0

# Throughput with every link sending bursts for one output port at a time
[[goal]]
figure = "bench_burst_egress_gbps"
min = 400.0

# Outline at the stated utilization, 52% of final standard-cell and SRAM area
# over the spine, partitions at 58%: about 239 x 427 um projected with the
# top at 15,604 um2 of synthesized cells, plus 5% for the estimate
[[goal]]
figure = "die_area_um2"
max = 107000.0
