# Lane tile sign-off, 1,200 MHz grade

include = "signoff/valu_lane_1200.limits.toml"
design = "designs/valu_lane_1200.json"

[[mode]]
name = "func"
sdc = ["constraints/grade_1200/valu_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1200/valu_lane_shift.sdc"]

# Port budgets of the tile, from the specification's timing budgets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rf_rdata*"
input_ns = [0.1, 0.54]

[[timing.port]]
name = "bc_in_*"
input_ns = [-0.01, 0.475]

[[timing.port]]
name = "bc_out_*"
output_ns = [0.0, 0.25]

[[timing.port]]
name = "res_data*"
output_ns = [-0.065, 0.54]

[[timing.port]]
name = "core_rst_n"
input_ns = [-0.01, 0.3]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 1.4]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.01, 2.7]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.3]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.01, 0.56]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.25]

[files]
synth = "build/valu_lane_1200/1_synth.v"
def = "build/valu_lane_1200/8_final.def"
gds = "build/valu_lane_1200/8_final.gds"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Each scan chain ends in a latch that is open while core_clk is low, so that the first flop of the next tile holds its bit across the clock skew between tiles."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan flops replace the plain ones after the floorplan and the chains are stitched in the layout, so the RTL's scan outputs are tied low and its scan inputs are unread."
