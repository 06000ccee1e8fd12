# Lane tile: the specification's limits

kind = "block"
kit = "asap7"

# twice the planned 28,000 cells of one tile
cells = 56000

[limits]
# the tile's share of the 2% static drop per rail
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]
