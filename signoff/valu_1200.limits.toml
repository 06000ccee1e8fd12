# Top level, 1,200 MHz grade: the specification's limits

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
# core_clk: 1,200 MHz, the LPDDR5X-9600 command clock, as 833 ps: the period is rounded down to the picosecond
# fab_clk: the fabric keeps 266.67 MHz

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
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
# The core ports keep their share of the period (40% for the operation port,
# 50.1% for the register-load and export ports), rounded up to the picosecond.
# The AHB-Lite port keeps its budget on the unchanged fabric clock.

[[timing.port]]
name = "op_*"
modes = ["func"]
input_ns = [0.0, 0.334]
output_ns = [0.0, 0.334]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.418]
output_ns = [0.0, 0.418]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ex_*"
modes = ["func"]
input_ns = [0.0, 0.418]
output_ns = [0.0, 0.418]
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

# Frozen outline of the top, the same as the 1,066.67 MHz grade

[[goal]]
figure = "die_area_um2"
max = 84968.0

# Power at TT on the workload: 109.2 mW of the 1,066.67 MHz grade scaled to
# 1,200 MHz (122.9 mW), and 5% for the faster cells, their sizes and the hold
# buffers that they need

[[goal]]
figure = "power_mw"
max = 129.0
