# Libraries for a layout stage

set_thread_count $::env(NUM_CORES)

# Read the slow corner alone, or each corner that the stage names with its own libraries
if {[info exists layout_corners]} {
  define_corners {*}$layout_corners
  foreach corner $layout_corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# Read constraints, and stop on any name in them that matches nothing
# Each name lookup is run once more for each pattern alone, since a list with one good pattern hides a bad one and the reader only warns.
proc read_sdc_strict {file} {
  set getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::unmatched_names {}
  foreach getter $getters {
    rename ::$getter ::plain_$getter
    proc ::$getter {args} [string map [list GETTER $getter] {
      set options {}
      set patterns {}
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -glob -- $word {
          -of_objects - -filter - -hsc { lappend options $word [lindex $args [incr index]] }
          -* { lappend options $word }
          default { lappend patterns {*}$word }
        }
      }
      if {"-of_objects" ni $options && "-quiet" ni $options} {
        foreach pattern $patterns {
          if {![llength [::plain_GETTER -quiet {*}$options $pattern]]} {
            lappend ::unmatched_names "GETTER $pattern"
          }
        }
      }
      uplevel 1 [list ::plain_GETTER {*}$args]
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach getter $getters {
    rename ::$getter {}
    rename ::plain_$getter ::$getter
  }
  if {$failed} { error $message }
  if {[llength $::unmatched_names]} {
    error "constraints match nothing: [join $::unmatched_names {, }]"
  }
  puts "Constraints: $file read, every name matched"
}
