# Tile synthesis

set_thread_count $::env(NUM_CORES)

# Read the slow libraries and the cell views
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}

# Bar cells that the layout can't use
# The scan flops are barred too, since they replace the plain ones after the floorplan.
set_dont_use [concat $::env(DONT_USE_CELLS) SDF*]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep registers as written
# Sign-off pairs registers with the RTL by name, and the scan swap needs each flop to hold its own value.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $setting
}
read_rtl -top $::env(DESIGN_NAME) {*}$parameters {*}$::env(VERILOG_FILES)
link_design

# Keep the instantiated clock gates
# A gate whose enable is constant would otherwise be removed.
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
  set lib_cell [get_property $cell liberty_cell]
  if {[llength $lib_cell] && [string match ICG* [get_name $lib_cell]]} {
    lappend clock_gates $cell
  }
}
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}
puts "Synthesis: [llength $clock_gates] clock gates kept"

# Constrain and build
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
synthesize -stages $::env(RESULTS_DIR)/1_synth_stages

# Report and write
report_results
report_results > $::env(REPORTS_DIR)/synth_results.rpt
report_cell_usage > $::env(REPORTS_DIR)/synth_cells.rpt
write_netlist $::env(RESULTS_DIR)/1_synth.v
