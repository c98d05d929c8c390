# Elazig-NR port partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 27000                  # ceiling: twice the corrected 13,303 cells at FIFO_DEPTH 24

[limits]
ir_drop_pct = 0.5              # this level's share of the 3% per rail, from its measured 0.32%; the top keeps 2.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.94            # longest bound on a crossing: one core_clk period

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
name = "rx_clk"
modes = ["func"]
period_ns = 1.2798             # 781.25 MHz + 100 ppm
uncertainty_ns = [0.008, 0.040]

# Scan shift: scan_clk drives every tree
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Outline at the stated utilization, 58% of the final standard-cell area
# (3,324 um2 in the first full pass) over the core, plus 5% for the estimate
[[goal]]
figure = "die_area_um2"
max = 6400.0
