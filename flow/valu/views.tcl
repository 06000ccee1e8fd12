# Top hand-off views
# One session writes one view: a timing model at one corner (with the
# abstract at SS), or the constraints of one mode. With several corners loaded,
# a fast model would get slow clock-to-output times.

set kind $::env(VIEW_KIND)
set out $::env(HANDOFF_DIR)
set_thread_count $::env(NUM_CORES)
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VALU_RESULTS)/8_final.odb
set ::clock_tree_built 1

if {$kind eq "model"} {
  # The model's constraints are the functional ones less the driving cells,
  # which the model would count into every arc.
  set corner $::env(VIEW_CORNER)
  read_sdc $out/model_sdc/valu_func.sdc
  read_spef $::env(VALU_RESULTS)/8_final.spef
  puts "Views: timing model at $corner"
  write_timing_model -library_name valu_$corner -cell_name valu $out/valu_$corner.lib
  if {$corner eq "SS"} {
    puts "Views: abstract"
    write_abstract_lef -bloat_occupied_layers $out/valu.lef
  }
} elseif {$kind eq "sdc"} {
  # The constraints of one mode, with the port references resolved to the
  # layout's registers, so that the file reads without the project's helpers.
  set mode $::env(VIEW_MODE)
  read_sdc constraints/valu_$mode.sdc
  read_spef $::env(VALU_RESULTS)/8_final.spef
  puts "Views: constraints of mode $mode"
  write_sdc -digits 4 $out/valu_$mode.sdc
} else {
  error "Views: unknown kind $kind"
}
