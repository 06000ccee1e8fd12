# Top level: the specification's limits

kind = "block"
kit = "asap7"

# twice the planned 17,000 cells of top logic; the tiles are hardened blocks
cells = 34000

[limits]
# the top's share of the 2% static drop per rail
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 3.75
uncertainty_ns = [0.008, 0.110]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.110]

# Port budgets, functional mode

[[timing.port]]
name = "op_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ex_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.69]
output_ns = [0.0, 1.69]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput: one operation a cycle on a sustained vertex-transform stream

[[goal]]
figure = "bench_ops_per_cycle"
min = 1.0

# Frozen outline: 367.632 x 231.12 um, from the tiles at 58% starting utilization, channels of at most 10 um and the 1.6:1 aspect

[[goal]]
figure = "die_area_um2"
max = 84968.0
