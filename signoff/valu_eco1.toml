# Functional ECO 1 sign-off

include = "signoff/valu.limits.toml"
design = "designs/valu_eco1.json"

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
eco = "build/eco1"

[files]
synth = "$eco/1_synth.v"
def = "$eco/8_final.def"
gds = "$eco/8_final.gds"

# Changes against the released routed top

[frozen]
start = "build/valu/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The ECO adds the export hold counter to the routed top of release 1.0.1. The gates of the old cones of the changed registers are removed, and the new counter's flops join leaves of the clock tree, so those cells are excepted. No start cell moves."
# Except list, written by flow/eco/frozen_except.py from the ECO cell report
except = [
  "_20631_", "_20634_", "_20636_", "_20637_", "_20638_", "_20639_",
  "_20640_", "_20641_", "_20642_", "_20643_", "_20669_", "_20670_",
  "_20671_", "_20672_", "_20673_", "_20674_", "_20675_", "_20684_",
  "_20685_", "_20687_", "_20688_", "_20689_", "_20690_", "_20691_",
  "_20692_", "_20693_", "_20694_", "_20695_", "_20696_", "_20697_",
  "_20698_", "_20699_", "_20700_", "_20701_", "_20702_", "_20703_",
  "_20704_", "_20705_", "_20706_", "_20707_", "_20708_", "_20709_",
  "_20710_", "_20711_", "_20712_", "_20713_", "_20714_", "_20715_",
  "_20716_", "_20717_", "_20718_", "_20719_", "_20720_", "_20721_",
  "_20722_", "_20723_", "_20724_", "_20725_", "_20726_", "_20727_",
  "_20728_", "_20729_", "_20730_", "_20731_", "_20732_", "_20733_",
  "_20734_", "_20735_", "_20736_", "_20737_", "_20738_", "_20739_",
  "_20740_", "_20741_", "_20742_", "_20743_", "_20744_", "_20745_",
  "_20746_", "_20747_", "_20748_", "_20749_", "_20750_", "_20751_",
  "_20752_", "_20753_", "_20754_", "_20755_", "_20756_", "_20757_",
  "_20758_", "_20759_", "_20760_", "_20761_", "_20762_", "_20763_",
  "_20764_", "_20765_", "_20766_", "_20767_", "_20768_", "_20769_",
  "_20770_", "_20771_", "_20772_", "_20773_", "_20774_", "_20775_",
  "_20776_", "_20777_", "_20778_", "_20779_", "_20780_", "_20781_",
  "_20782_", "_20783_", "_20784_", "_20785_", "_20786_", "_20787_",
  "_20788_", "_20789_", "_20790_", "_20791_", "_20792_", "_20793_",
  "_20794_", "_20795_", "_20796_", "_20797_", "_20798_", "_20799_",
  "_20800_", "_20801_", "_20802_", "_20803_", "_20804_", "_20805_",
  "_20806_", "_20807_", "_20808_", "_20809_", "_20810_", "_20811_",
  "_20812_", "_20813_", "_20814_", "_20815_", "_20816_", "_20817_",
  "_20818_", "_20819_", "_20820_", "_20821_", "_20822_", "_20823_",
  "_20824_", "_20825_", "_20826_", "_20827_", "_20828_", "_20829_",
  "_20830_", "_20831_", "_20832_", "_20833_", "_20834_", "_20835_",
  "_20836_", "_20837_", "_20838_", "_23461_", "_23463_", "_23464_",
  "_23465_", "_23467_", "_23468_", "_23470_", "_23471_", "_23473_",
  "_23474_", "_24140_", "_24145_", "_24146_", "_24147_", "_24194_",
  "rebuffer13303", "rebuffer13304", "rebuffer13692", "rebuffer3393", "rebuffer3394", "rebuffer3395",
  "rebuffer3397", "rebuffer3398", "rebuffer3399", "rebuffer3450", "u_counters.events[5]$_SDFF_PP0_", "u_counters.export_hold_cycles[0]$_DFF_P_",
  "u_counters.export_hold_cycles[10]$_DFF_P_", "u_counters.export_hold_cycles[11]$_DFF_P_", "u_counters.export_hold_cycles[12]$_DFF_P_", "u_counters.export_hold_cycles[13]$_DFF_P_", "u_counters.export_hold_cycles[14]$_DFF_P_", "u_counters.export_hold_cycles[15]$_DFF_P_",
  "u_counters.export_hold_cycles[16]$_DFF_P_", "u_counters.export_hold_cycles[17]$_DFF_P_", "u_counters.export_hold_cycles[18]$_DFF_P_", "u_counters.export_hold_cycles[19]$_DFF_P_", "u_counters.export_hold_cycles[1]$_DFF_P_", "u_counters.export_hold_cycles[20]$_DFF_P_",
  "u_counters.export_hold_cycles[21]$_DFF_P_", "u_counters.export_hold_cycles[22]$_DFF_P_", "u_counters.export_hold_cycles[23]$_DFF_P_", "u_counters.export_hold_cycles[24]$_DFF_P_", "u_counters.export_hold_cycles[25]$_DFF_P_", "u_counters.export_hold_cycles[26]$_DFF_P_",
  "u_counters.export_hold_cycles[27]$_DFF_P_", "u_counters.export_hold_cycles[28]$_DFF_P_", "u_counters.export_hold_cycles[29]$_DFF_P_", "u_counters.export_hold_cycles[2]$_DFF_P_", "u_counters.export_hold_cycles[30]$_DFF_P_", "u_counters.export_hold_cycles[31]$_DFF_P_",
  "u_counters.export_hold_cycles[3]$_DFF_P_", "u_counters.export_hold_cycles[4]$_DFF_P_", "u_counters.export_hold_cycles[5]$_DFF_P_", "u_counters.export_hold_cycles[6]$_DFF_P_", "u_counters.export_hold_cycles[7]$_DFF_P_", "u_counters.export_hold_cycles[8]$_DFF_P_",
  "u_counters.export_hold_cycles[9]$_DFF_P_",
]
# End of the except list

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
files = ["build/eco1/tb/valu_tb_pkg.sv", "build/eco1/tb/valu_tb.sv", "build/eco1/tb/valu_sram_monitor.sv"]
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
# The specification's ECO section gives each bound and its reason.

[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1500
