# Shared procedures of the target checks

set failures 0

# Print one item and count it when it fails
proc result {ok what {detail ""}} {
  if {$ok} {
    puts "$::check: $what: ok"
  } else {
    puts [string trimright "$::check: $what: FAILED $detail"]
    incr ::failures
  }
}

# Print the verdict and leave with its status
proc finish {} {
  if {$::failures} {
    puts "$::check: $::failures item(s) failed"
    puts "$::check: FAIL"
    exit 1
  }
  puts "$::check: PASS"
  exit 0
}

# Stop at a missing input, which fails the check
proc need {file what} {
  if {$file eq "" || ![file exists $file]} {
    puts "$::check: no $what[expr {$file eq "" ? "" : " ($file)"}], so nothing can be checked"
    puts "$::check: FAIL"
    exit 1
  }
}

# Read a layout from a database, or from a DEF with the LEFs of TARGET_LEFS
proc read_layout {file} {
  need $file "layout"
  puts "$::check: reading $file"
  if {[file extension $file] eq ".odb"} {
    read_db $file
  } else {
    foreach lef $::env(TARGET_LEFS) {
      read_lef $lef
    }
    read_def $file
  }
  return [ord::get_db_block]
}

proc um {length} {
  format %.3f [expr {double($length) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Find the tiles by their master, as a dict from lane index to instance
proc find_tiles {block} {
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "valu_lane" && [regexp {^u_lane(\d)$} [$inst getName] -> lane]} {
      dict set tiles $lane $inst
    }
  }
  return $tiles
}
