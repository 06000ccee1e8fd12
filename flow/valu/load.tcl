# Libraries for a top layout stage

set_thread_count $::env(NUM_CORES)

foreach lib [concat $::env(LIB_FILES) $::env(VALU_MACRO_LIB)] {
  read_liberty $lib
}
