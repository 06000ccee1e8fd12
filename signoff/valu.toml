# Top level sign-off

include = "signoff/valu.limits.toml"
design = "designs/valu.json"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/valu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/valu_shift.sdc"]

# Layout

[files]
synth = "build/valu/1_synth.v"
def = "build/valu/6_final.def"
gds = "build/valu/6_final.gds"

# Port budgets in shift mode and of the ports that the specification leaves out
# The functional ports keep their functional budgets in shift mode. Scan ports take a fifth of the core_clk period of each mode.

[[timing.port]]
name = "op_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ld_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ex_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.69]
output_ns = [0.0, 1.69]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1875]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1875]
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 1.0]
load_ff = 4.0

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx4_ASAP7_75t_R"

# Macros

[[macro]]
name = "valu_lane"
lef = "build/valu/lane_views/valu_lane.lef"
gds = "build/valu_lane/6_final.gds"
lib = { slow = "build/valu/lane_views/valu_lane_SS.lib", typical = "build/valu/lane_views/valu_lane_TT.lib", fast = "build/valu/lane_views/valu_lane_FF.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops and all chains are stitched in the layout"

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_counters.acknowledge", "u_core_reset_sync.reset_n_out"]
reason = "the register request, its acknowledge and the core reset seen as STATUS.CORE_RESET each cross through a two-stage valu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_index", "u_ahb_slave.request_write", "u_ahb_slave.request_bit", "u_counters.response"]
reason = "the request's index, write and data bit are held from before the request rises until its acknowledge returns, and the response from before the acknowledge rises until the next request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each reset port is asserted asynchronously and released through a valu_reset_sync in its own domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers are no scan flops and have no bypass, so shift sees the same reset paths as functional mode"
