# Top synthesis

set_thread_count $::env(NUM_CORES)

# Read the slow libraries, then the macros
# The standard cells come first, because the first library sets the time unit.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(VALU_MACRO_LIB) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(VALU_MACRO_LEF)] {
  read_lef $lef
}

# Bar cells that the layout can't use
set_dont_use $::env(VALU_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep registers as written
# Sign-off pairs registers with the RTL by name, and the scan swap needs each flop to hold its own value.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Read the design
# The tile's RTL stays out: its timing model stands for it.
read_rtl -top valu {*}$::env(VALU_VERILOG)
link_design

# Keep the instantiated clock gates
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}
puts "Clock gates kept: [llength $clock_gates]"

# Constrain and build
read_sdc -read_dir /opt/signoff $::env(VALU_SDC)
synthesize

# Count the top logic
# The tiles and SRAMs are macros, and everything else is the top's own logic.
set macro_cells {valu_lane fakeram7_64x256 fakeram_256x128}
set macros 0
set logic 0
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] in $macro_cells} {
    incr macros
  } else {
    incr logic
  }
}
puts "Top logic cells: $logic, macros: $macros"

# Report and write
set reports $::env(VALU_REPORTS)
report_results
report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
set channel [open $reports/synth_counts.rpt w]
puts $channel "top_logic_cells $logic"
puts $channel "macros $macros"
close $channel
write_netlist $::env(VALU_RESULTS)/1_synth.v
