# Lane tile, 1,200 MHz grade: the specification's limits

kind = "block"
kit = "asap7"

# twice the tile's corrected size of 13,100 cells
cells = 26200

[limits]
# the tile's share of the 2% static drop per rail
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# 1,200 MHz, the LPDDR5X-9600 command clock, as 833 ps: the period is rounded down to the picosecond
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# Frozen outline of the tile, the same as the 1,066.67 MHz grade

[[goal]]
figure = "die_area_um2"
max = 3449.0
