# Functional ECO 2 sign-off, base grade

include = "signoff/valu.limits.toml"
design = "designs/valu_eco2.json"

# The top reads eight tiles flat in its layout checks, so every tool gets three times its usual time.
patience = 3

# Modes

[[mode]]
name = "func"
sdc = ["constraints/valu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/valu_shift.sdc"]

# Layout

[vars]
eco = "build/eco2"

[files]
synth = "$eco/1_synth.v"
def = "$eco/8_final.def"
gds = "$eco/8_final.gds"

# Changes against the released routed top

[frozen]
start = "build/eco1/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The ECO adds the gates that class a booked uniform write to the entry read under SB_HOLD to the routed top of release 1.1. No start cell moves or changes size, and no flop is added."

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

# Supply sources
# The GPU's grid feeds the block's M9 straps at points on a 50 um grid. The
# straps of each net stand 6.25 um apart, so every eighth one is fed, at 50 um
# steps along it.

[power]
sources.VDD = [
  ["M9", 10.285, 15.56], ["M9", 60.285, 15.56], ["M9", 110.285, 15.56], ["M9", 160.285, 15.56], ["M9", 210.285, 15.56], ["M9", 260.285, 15.56], ["M9", 310.285, 15.56], ["M9", 360.285, 15.56],
  ["M9", 10.285, 65.56], ["M9", 60.285, 65.56], ["M9", 110.285, 65.56], ["M9", 160.285, 65.56], ["M9", 210.285, 65.56], ["M9", 260.285, 65.56], ["M9", 310.285, 65.56], ["M9", 360.285, 65.56],
  ["M9", 10.285, 115.56], ["M9", 60.285, 115.56], ["M9", 110.285, 115.56], ["M9", 160.285, 115.56], ["M9", 210.285, 115.56], ["M9", 260.285, 115.56], ["M9", 310.285, 115.56], ["M9", 360.285, 115.56],
  ["M9", 10.285, 165.56], ["M9", 60.285, 165.56], ["M9", 110.285, 165.56], ["M9", 160.285, 165.56], ["M9", 210.285, 165.56], ["M9", 260.285, 165.56], ["M9", 310.285, 165.56], ["M9", 360.285, 165.56],
  ["M9", 10.285, 215.56], ["M9", 60.285, 215.56], ["M9", 110.285, 215.56], ["M9", 160.285, 215.56], ["M9", 210.285, 215.56], ["M9", 260.285, 215.56], ["M9", 310.285, 215.56], ["M9", 360.285, 215.56],
]
sources.VSS = [
  ["M9", 7.16, 15.56], ["M9", 57.16, 15.56], ["M9", 107.16, 15.56], ["M9", 157.16, 15.56], ["M9", 207.16, 15.56], ["M9", 257.16, 15.56], ["M9", 307.16, 15.56], ["M9", 357.16, 15.56],
  ["M9", 7.16, 65.56], ["M9", 57.16, 65.56], ["M9", 107.16, 65.56], ["M9", 157.16, 65.56], ["M9", 207.16, 65.56], ["M9", 257.16, 65.56], ["M9", 307.16, 65.56], ["M9", 357.16, 65.56],
  ["M9", 7.16, 115.56], ["M9", 57.16, 115.56], ["M9", 107.16, 115.56], ["M9", 157.16, 115.56], ["M9", 207.16, 115.56], ["M9", 257.16, 115.56], ["M9", 307.16, 115.56], ["M9", 357.16, 115.56],
  ["M9", 7.16, 165.56], ["M9", 57.16, 165.56], ["M9", 107.16, 165.56], ["M9", 157.16, 165.56], ["M9", 207.16, 165.56], ["M9", 257.16, 165.56], ["M9", 307.16, 165.56], ["M9", 357.16, 165.56],
  ["M9", 7.16, 215.56], ["M9", 57.16, 215.56], ["M9", 107.16, 215.56], ["M9", 157.16, 215.56], ["M9", 207.16, 215.56], ["M9", 257.16, 215.56], ["M9", 307.16, 215.56], ["M9", 357.16, 215.56],
]

# Extra bench: the main bench with the SRAM access monitor bound in
# The monitor's probes sit in the SRAM models and read their enable, write
# enable and row pins, which the main bench may not reach. It checks each
# access against the requests that book it by the specification's slot rules,
# so it sees an SRAM enabled on an edge that no request booked, which changes
# no output. It counts for coverage and mutants, and not at a release.

[[extra_bench]]
top = "valu_tb"
files = ["build/eco2/tb/valu_tb_pkg.sv", "build/eco2/tb/valu_tb.sv", "build/eco2/tb/valu_sram_monitor.sv"]
plusargs = [
  "+test=workload",
  "+test=random +seed=1",
  "+test=random +seed=2",
  "+test=export_hold",
  "+test=float",
  "+test=directed",
  "+test=reset_core",
  "+test=reset_fab",
  "+test=reset_both",
  "+test=reset_core +seed=2",
  "+test=reset_both +seed=2",
  "+test=reset_sweep",
]

# Macros

[[macro]]
name = "valu_lane"
lef = "build/valu_lane/views/valu_lane.lef"
gds = "build/valu_lane/views/valu_lane.gds"
lib = { slow = "build/valu_lane/views/valu_lane_SS.lib", typical = "build/valu_lane/views/valu_lane_TT.lib", fast = "build/valu_lane/views/valu_lane_FF.lib" }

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

# Inputs left unread

[[allow]]
what = "unread_input"
names = ["op_data[8]", "op_data[9]", "op_data[10]", "op_data[11]", "op_data[12]", "op_data[13]", "op_data[14]", "op_data[15]", "op_data[16]"]
reason = "Bits 16 to 8 of an operation are reserved and ignored, as the specification's operation format states."

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "The slave treats SEQ and NONSEQ alike, so only ahb_htrans[1] tells an active transfer from IDLE or BUSY."

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[1]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "Every writable register bit is bit 0 (COUNT_EN and the counter clear), so ahb_hwdata[31:1] are ignored, as the interface guide's register table states."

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

# Insertion delay
# The mean clock arrival at the port registers, at SS, may lie within 50 ps of the specification's 595 ps.

[[goal]]
figure = "clock_latency_ns"
min = 0.545
max = 0.645

# ECO figures
# The specification's section Functional ECO 2 gives each bound and its reason.

[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150
