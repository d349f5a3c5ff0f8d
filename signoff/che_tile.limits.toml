# Tile limits from the requirements

kind = "block"
kit = "asap7"

# Twice the estimate of 28,000 cells
cells = 56000

# The 2.5% per rail is shared; the top keeps 2.1%
[limits]
ir_drop_pct = 0.4

# Tiles use M1 to M5 only, so the top can route M6 and M7 over them
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Core clock, 1228.8 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.025]

# Scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]
