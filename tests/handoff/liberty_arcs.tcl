# Boundary arcs of the top, flat or from its timing model

set check liberty
set side $::env(ARC_SIDE)
set table $::env(ARC_TABLE)

# Load the flat top, or the model in a parent
# The flat top is read with the block's own constraints, so its derates and
# SRAM scaling stand as at sign-off. The parent reads the hand-off constraints,
# which carry no derates, since those are already in the model's arcs.
if {$side eq "flat"} {
  source [file join [file dirname [info script]] .. targets flat_read.tcl]
} else {
  source [file join [file dirname [info script]] parent.tcl]
  set corner $::env(FLAT_CORNER)
  set_thread_count $::env(NUM_CORES)
  need $::env(MODEL_LIB) "timing model"
  need $::env(MODEL_SDC) "hand-off constraints"
  puts "$check: model $::env(MODEL_LIB) in a parent at the $corner corner"
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  read_liberty $::env(MODEL_LIB)
  write_parent $::env(MODEL_NETLIST) $::env(ARC_WORK)/valu_parent.v
  read_verilog $::env(ARC_WORK)/valu_parent.v
  link_design valu_parent
  read_sdc $::env(MODEL_SDC)
}
set_propagated_clock [all_clocks]

# Time in picoseconds from the timer's seconds
proc ps {seconds} {
  expr {$seconds * 1e12}
}

# Get the capture clock's arrival at the end of a path
# Paths under set_max_delay -ignore_clock_latency carry no clock delay, so the
# arrival is read at the register's clock pin, or at the model's clock pin.
proc capture_delay {path_end min_max} {
  set delay [ps [$path_end target_clk_delay]]
  if {$delay != 0.0 || ![$path_end is_path_delay]} { return $delay }
  set property [expr {$min_max eq "max" ? "arrival_min_rise" : "arrival_max_rise"}]
  if {$::side eq "model"} {
    set source [get_full_name [get_property [$path_end target_clk] sources]]
    return [get_property [get_pins u_valu/$source] $property]
  }
  set cell [get_cells -of_objects [get_property $path_end endpoint]]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} { return [get_property $pin $property] }
  }
  return $delay
}

# Measure the setup or hold arcs of an input, one for each capture clock, as
# seen from that clock's port: the data delay into the block and its check,
# less the capture clock's delay, or the other way round for hold
# Paths through to outputs are left to the outputs' arcs. Several paths of
# each group are searched, because a path through to an output can hide a
# check in the same group.
proc input_arcs {port min_max} {
  set arcs {}
  foreach path_end [find_timing_paths -from $port -path_delay $min_max -group_path_count 10] {
    if {[get_full_name [get_property $path_end endpoint]] in $::output_names || [$path_end target_clk] eq "NULL"} continue
    set start [[[$path_end path] start_path] arrival]
    set data [ps [expr {[$path_end data_arrival_time] - $start}]]
    set check [ps [$path_end margin]]
    set capture [capture_delay $path_end $min_max]
    set arc [expr {$min_max eq "max" ? $data + $check - $capture : $capture + $check - $data}]
    keep_worst arcs [get_name [$path_end target_clk]] $arc max
  }
  return $arcs
}

# Measure the delays to an output, from each launching clock's edge, or from
# an input through logic
# Several paths of each output are searched, because a reset gate's path can
# hide the clocked one in the same group.
proc output_arcs {port min_max} {
  set arcs {}
  foreach path_end [find_timing_paths -to $port -path_delay $min_max -group_path_count 10 -endpoint_path_count 10 -unique_paths_to_endpoint] {
    if {[$path_end source_clk] ne "NULL"} {
      keep_worst arcs [get_name [$path_end source_clk]] [ps [$path_end data_arrival_time]] $min_max
    } else {
      set start [[[$path_end path] start_path] arrival]
      set from [get_full_name [[[$path_end path] start_path] pin]]
      keep_worst arcs $from [ps [expr {[$path_end data_arrival_time] - $start}]] $min_max
    }
  }
  return $arcs
}

# Keep the larger or smaller of two arcs under one key
proc keep_worst {name key value min_max} {
  upvar 1 $name arcs
  if {![dict exists $arcs $key] || ($min_max eq "max" ? $value > [dict get $arcs $key] : $value < [dict get $arcs $key])} {
    dict set arcs $key $value
  }
}

# Measure each clock's insertion delay, earliest and latest
# The flat top takes the clock pins of its flops and latches, the model its clock tree paths, which count the scan lockup latches too.
proc insertion {clock} {
  if {$::side eq "model"} {
    with_output_to_variable text { report_clock_latency -clock $clock -include_internal_latency }
    if {![regexp {rise -> rise\s.*?\n\s*(-?[0-9.]+)\s+network latency[^\n]*\n\s+(-?[0-9.]+)\s+network latency} $text -> early late]} {
      return {}
    }
    return [list $early $late]
  }
  set early {}
  set late {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  if {![llength $early]} { return {} }
  list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

# Write every arc to the table
set channel [open $table w]
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set clock_ports [lmap clock $clocks { get_full_name [get_property [get_clocks $clock] sources] }]
set output_names [lmap port [all_outputs] { get_full_name $port }]
set measured 0
foreach clock $clocks {
  lassign [insertion $clock] early late
  puts $channel "insertion_min $clock $clock [expr {$early eq "" ? "none" : $early}]"
  puts $channel "insertion_max $clock $clock [expr {$late eq "" ? "none" : $late}]"
}
foreach port [lsort [lmap port [all_inputs] { get_full_name $port }]] {
  if {$port in $clock_ports} continue
  foreach {kind min_max} {setup max hold min} {
    dict for {clock arc} [input_arcs [get_ports $port] $min_max] {
      puts $channel "$kind $port $clock $arc"
      incr measured
    }
  }
}
foreach port [lsort [lmap port [all_outputs] { get_full_name $port }]] {
  foreach {kind min_max} {output_max max output_min min} {
    dict for {from arc} [output_arcs [get_ports $port] $min_max] {
      puts $channel "[expr {$from in $clocks ? $kind : [string map {output through} $kind]}] $port $from $arc"
      incr measured
    }
  }
}
close $channel
puts "$check: $measured port arcs of the $side top at $corner written to $table"
result [expr {$measured > 0}] "port arcs found"

# Check that each of the mode's own ports has arcs of both kinds
set mode_ports [expr {[info exists ::env(ARC_PORTS)] ? $::env(ARC_PORTS) : {}}]
if {[llength $mode_ports]} {
  set channel [open $table]
  set rows [split [string trim [read $channel]] \n]
  close $channel
  foreach pattern $mode_ports {
    set ports [get_ports -quiet $pattern]
    set kinds {setup hold}
    if {[llength $ports] && [get_property [lindex $ports 0] direction] eq "output"} { set kinds {output_max output_min} }
    set counts {}
    foreach kind $kinds {
      dict set counts $kind 0
    }
    foreach row $rows {
      lassign $row kind port
      if {[dict exists $counts $kind] && [string match $pattern $port]} { dict incr counts $kind }
    }
    puts "$check: $pattern: [llength $ports] ports, [join [lmap kind $kinds { format "%d %s" [dict get $counts $kind] $kind }] { and }] arcs"
    result [expr {[llength $ports] && [tcl::mathfunc::min {*}[dict values $counts]] > 0}] "$pattern arcs of both kinds"
  }
}

# Compare the model's arcs with the flat ones
if {$side eq "model"} {
  set tolerance $::env(ARC_TOLERANCE_PS)
  need $::env(ARC_REFERENCE) "flat arcs"
  proc read_arcs {file} {
    set arcs {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      lassign $line kind port clock value
      dict set arcs "$kind $port $clock" $value
    }
    close $channel
    return $arcs
  }
  set flat [read_arcs $::env(ARC_REFERENCE)]
  set model [read_arcs $table]

  # Compare by kind, and keep the worst difference of each
  set missing {}
  set outside {}
  set worst {}
  set compared {}
  set named_count {}
  set named_worst {}
  foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
    lassign $key kind port clock
    if {![dict exists $flat $key] || ![dict exists $model $key] || "none" in [list [dict get $flat $key] [dict get $model $key]]} {
      lappend missing $key
      continue
    }
    set difference [expr {[dict get $model $key] - [dict get $flat $key]}]
    if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
      dict set worst $kind [list $difference $port $clock [dict get $flat $key] [dict get $model $key]]
    }
    dict incr compared $kind
    foreach pattern $mode_ports {
      if {![string match $pattern $port]} continue
      dict incr named_count $pattern
      if {![dict exists $named_worst $pattern] || abs($difference) > abs([lindex [dict get $named_worst $pattern] 0])} {
        dict set named_worst $pattern [list $difference $kind $port $clock]
      }
    }
    if {abs($difference) > $tolerance} { lappend outside [format "%s %s %+.1f ps" $kind $port $difference] }
  }
  puts [format "%s: %-14s %6s %9s %9s %8s  %s" $check kind arcs flat_ps model_ps diff_ps "worst port"]
  foreach kind {setup hold output_max output_min through_max through_min insertion_min insertion_max} {
    if {![dict exists $worst $kind]} {
      puts [format "%s: %-14s %6d" $check $kind 0]
      continue
    }
    lassign [dict get $worst $kind] difference port clock flat_value model_value
    puts [format "%s: %-14s %6d %9.1f %9.1f %+8.1f  %s (%s)" $check $kind [dict get $compared $kind] $flat_value $model_value $difference $port $clock]
  }
  if {[llength $mode_ports]} {
    puts [format "%s: %-14s %6s %8s  %s" $check ports arcs diff_ps "worst arc"]
  }
  foreach pattern $mode_ports {
    if {![dict exists $named_worst $pattern]} {
      puts [format "%s: %-14s %6d" $check $pattern 0]
      continue
    }
    lassign [dict get $named_worst $pattern] difference kind port clock
    puts [format "%s: %-14s %6d %+8.1f  %s %s (%s)" $check $pattern [dict get $named_count $pattern] $difference $kind $port $clock]
  }
  result [expr {![llength $missing]}] "every arc in both the model and the flat top" "([llength $missing]: [lrange $missing 0 4])"
  result [expr {![llength $outside]}] [format "every arc within %.1f ps of flat timing" $tolerance] "([llength $outside]: [lrange $outside 0 4])"
}

finish
