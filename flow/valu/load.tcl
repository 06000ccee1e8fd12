# Libraries for a top layout stage

set_thread_count $::env(NUM_CORES)

# Read the slow corner alone, or both corners with their own views
if {[info exists ::env(VALU_CORNERS)]} {
  set layout_corners $::env(VALU_CORNERS)
  define_corners {*}$layout_corners
  foreach corner $layout_corners {
    foreach lib $::env(VALU_[string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $::env(LIB_FILES) $::env(VALU_MACRO_LIB)] {
    read_liberty $lib
  }
}

