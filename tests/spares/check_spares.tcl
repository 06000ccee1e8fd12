# Spare cell check

set failures 0
set fault_counts {}
set print_limit 40

proc say {text} {
  puts "spares: $text"
}

# Print one fault and count it
# Only the first faults of a kind are printed, because a layout without its
# clusters can put thousands of cells out of reach.
proc fault {kind detail} {
  incr ::failures
  dict incr ::fault_counts $kind
  if {[dict get $::fault_counts $kind] <= $::print_limit} {
    say "FAILED $kind: $detail"
  }
}

# Close a group of faults with its count, or with ok
proc verdict {kind what} {
  set count [expr {[dict exists $::fault_counts $kind] ? [dict get $::fault_counts $kind] : 0}]
  if {$count == 0} {
    say "$what: ok"
  } elseif {$count > $::print_limit} {
    say "FAILED $kind: [expr {$count - $::print_limit}] more not printed ($count in all)"
  }
}

proc finish {} {
  if {$::failures} {
    say "$::failures fault(s)"
    say "FAIL"
    exit 1
  }
  say "PASS"
  exit 0
}

# Stop a check that cannot run
proc stop {reason} {
  say "FAILED $reason, so nothing can be checked"
  incr ::failures
  finish
}

proc setting {name} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return ""
}

proc um {length} {
  format %.3f [expr {double($length) / 1000}]
}

# Check the settings
foreach name {CHECK_DEF CHECK_LEFS CHECK_LIBS SPARE_RECORD SPARE_LIST SPARE_REACH} {
  if {[setting $name] eq ""} { stop "no $name set" }
}
set reach [setting SPARE_REACH]
if {![string is double -strict $reach] || $reach <= 0} { stop "SPARE_REACH is not a length in um ($reach)" }
set channel_reach [setting SPARE_CHANNEL_REACH]
if {$channel_reach ne "" && (![string is double -strict $channel_reach] || $channel_reach <= 0)} {
  stop "SPARE_CHANNEL_REACH is not a length in um ($channel_reach)"
}

# Read the record
set record_file [setting SPARE_RECORD]
if {![file exists $record_file]} { stop "no record $record_file" }
say "reading the record $record_file"
set channel [open $record_file]
set record_lines [split [read $channel] \n]
close $channel

set orients {N S E W FN FS FE FW}
set clusters {}
set spares {}
set number 0
foreach line $record_lines {
  incr number
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line " "]
  set where "line $number ($line)"
  if {[lsearch -exact $fields ""] >= 0 || [regexp {[\t\r]} $line]} {
    fault record "$where does not parse: fields must be separated by single spaces"
    continue
  }
  switch -- [lindex $fields 0] {
    cluster {
      if {[llength $fields] != 6} {
        fault record "$where does not parse: a cluster line has 6 fields"
        continue
      }
      lassign $fields - name x y kind clock
      if {![regexp {^[A-Za-z0-9_]+$} $name]} {
        fault record "$where: cluster name $name"
      } elseif {![string is double -strict $x] || ![string is double -strict $y]} {
        fault record "$where: cluster position is not in um"
      } elseif {$kind ni {grid fill mouth}} {
        fault record "$where: kind $kind is not grid, fill or mouth"
      } elseif {$clock ni {core_clk fab_clk -}} {
        fault record "$where: clock $clock"
      } elseif {[dict exists $clusters $name]} {
        fault record "$where: cluster $name recorded twice"
      } else {
        dict set clusters $name [dict create x [expr {round($x * 1000)}] y [expr {round($y * 1000)}] kind $kind clock $clock line $number]
      }
    }
    spare {
      if {[llength $fields] != 9} {
        fault record "$where does not parse: a spare line has 9 fields"
        continue
      }
      lassign $fields - name master x y orient cluster role clock
      if {![regexp {^-?[0-9]+$} $x] || ![regexp {^-?[0-9]+$} $y]} {
        fault record "$where: location is not in database units"
      } elseif {$orient ni $orients} {
        fault record "$where: orientation $orient"
      } elseif {$role ni {gate flop tie}} {
        fault record "$where: role $role is not gate, flop or tie"
      } elseif {($role eq "flop" && $clock ni {core_clk fab_clk}) || ($role ne "flop" && $clock ne "-")} {
        fault record "$where: clock $clock for a $role"
      } elseif {[dict exists $spares $name]} {
        fault record "$where: spare $name recorded twice"
      } else {
        dict set spares $name [dict create master $master x $x y $y orient $orient cluster $cluster role $role clock $clock line $number]
      }
    }
    default {
      fault record "$where does not parse: neither a cluster nor a spare"
    }
  }
}
if {![dict size $clusters] || ![dict size $spares]} {
  stop "empty record $record_file ([dict size $clusters] clusters, [dict size $spares] spares)"
}
set kinds {grid 0 fill 0 mouth 0}
dict for {name cluster} $clusters { dict incr kinds [dict get $cluster kind] }
set cluster_counts [join [lmap {kind count} $kinds { list $count $kind }] {, }]
say "[dict size $clusters] clusters ($cluster_counts) and [dict size $spares] spares recorded"

# Read the spares that metal-only ECOs have used
# Each line names the patch gate, the spare, its cell, its place in um and the
# gate's depth, as the ECO stage writes them. A used spare is a gate of the
# record whose inputs and output now carry the patch's nets: it is left out of
# the tie and output checks and of the list of free spares, and its cluster
# still serves the reach with the spares it has left.
set used [dict create]
set used_file [setting SPARE_USED]
if {$used_file ne ""} {
  if {![file exists $used_file]} { stop "no list of used spares $used_file" }
  set channel [open $used_file]
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line " "]
    if {[llength $fields] != 7 || [lindex $fields 0] ne "used"} {
      fault "used spare" "line $number of $used_file ($line) does not parse"
      continue
    }
    lassign $fields - gate name master
    if {![dict exists $spares $name]} {
      fault "used spare" "$name ($gate) is not in the record"
    } elseif {[dict get $spares $name role] ne "gate"} {
      fault "used spare" "$name ($gate) is a [dict get $spares $name role], not a gate"
    } elseif {[dict get $spares $name master] ne $master} {
      fault "used spare" "$name ($gate) is a [dict get $spares $name master] in the record, not a $master"
    } elseif {[dict exists $used $name]} {
      fault "used spare" "$name is used twice"
    } else {
      dict set used $name $gate
    }
  }
  close $channel
  say "[dict size $used] spares used by metal-only ECOs, listed in $used_file"
}

# Check names, clusters and clocks against each other
dict for {name spare} $spares {
  set cluster [dict get $spare cluster]
  set line [dict get $spare line]
  if {![dict exists $clusters $cluster]} {
    fault record "line $line: $name names no recorded cluster $cluster"
    continue
  }
  if {[dict get $spare role] eq "tie"} {
    set pattern "^spare_${cluster}_tie\[0-9\]+\$"
  } else {
    set pattern "^spare_${cluster}_\[0-9\]+\$"
  }
  if {![regexp $pattern $name]} {
    fault record "line $line: $name is not named as a [dict get $spare role] of cluster $cluster"
  }
  set cluster_clock [dict get $clusters $cluster clock]
  if {[dict get $spare role] eq "flop" && [dict get $spare clock] ne $cluster_clock} {
    fault record "line $line: flop $name on [dict get $spare clock] in cluster $cluster of $cluster_clock"
  }
}
verdict record "record parses and agrees with itself"

# Read the layout
# The cell libraries give the sense of each cell on a clock path.
set lefs [setting CHECK_LEFS]
set libs [setting CHECK_LIBS]
set def [setting CHECK_DEF]
foreach file [concat $lefs $libs [list $def]] {
  if {![file exists $file]} { stop "no $file" }
}
foreach lef $lefs {
  say "reading $lef"
  if {[catch {read_lef $lef} message]} { stop "LEF $lef does not read ($message)" }
}
foreach lib $libs {
  say "reading $lib"
  if {[catch {read_liberty $lib} message]} { stop "library $lib does not read ($message)" }
}
say "reading $def"
if {[catch {read_def $def} message]} { stop "DEF $def does not read ($message)" }
set block [ord::get_db_block]
if {$block eq "NULL"} { stop "DEF $def holds no design" }
if {[$block getDbUnitsPerMicron] != 1000} {
  stop "DEF $def has [$block getDbUnitsPerMicron] units per um, and the record 1000"
}
set db [ord::get_db]
say "design [$block getName], [llength [$block getInsts]] instances"

# Map the database orientations to those of DEF
set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}

# Check the masters of the record
dict for {name spare} $spares {
  set master_name [dict get $spare master]
  set master [$db findMaster $master_name]
  set line [dict get $spare line]
  if {$master eq "NULL"} {
    fault record "line $line: master $master_name of $name is in no LEF read"
    continue
  }
  set role [dict get $spare role]
  set is_tie [expr {[$master getType] in {CORE_TIEHIGH CORE_TIELOW} || [string match TIE* $master_name]}]
  set is_flop [regexp {^SDFH} $master_name]
  set is_sequential [regexp {^(SDF|DFF|DLL|DHL|ICG|ASYNC)} $master_name]
  if {($role eq "tie" && !$is_tie) || ($role eq "flop" && !$is_flop) || ($role eq "gate" && ($is_tie || $is_sequential))} {
    fault role "line $line: $name is a $role on master $master_name"
  } elseif {$role eq "tie" && ![string match TIELO* $master_name]} {
    fault "tie cell" "line $line: $name is recorded as $master_name, not a TIELO cell"
  }
}
verdict role "every recorded master fits its role"

# Check that each spare is where the record puts it
say "checking placement of [dict size $spares] spares"
foreach name [lsort [dict keys $spares]] {
  set spare [dict get $spares $name]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fault missing "$name of cluster [dict get $spare cluster] is not in the layout"
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $spare master]} {
    fault resized "$name is $master, recorded [dict get $spare master]"
  }
  lassign [$inst getLocation] x y
  set orient [dict get $def_orient [$inst getOrient]]
  set status [$inst getPlacementStatus]
  if {$x != [dict get $spare x] || $y != [dict get $spare y] || $orient ne [dict get $spare orient]} {
    fault moved "$name at ($x $y) $orient, recorded ([dict get $spare x] [dict get $spare y]) [dict get $spare orient]"
  } elseif {$status ni {FIRM LOCKED}} {
    fault moved "$name is [string tolower $status], not fixed"
  }
}

# Check that every tie in the layout holds its inputs low
foreach name [lsort [dict keys $spares]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [dict get $spares $name role] ne "tie"} continue
  set master [[$inst getMaster] getName]
  if {![string match TIELO* $master]} {
    fault "tie cell" "$name of cluster [dict get $spares $name cluster] is $master in the layout, not a TIELO cell"
  }
}
verdict "tie cell" "every tie is a TIELO cell"
verdict missing "every recorded spare is in the layout"
verdict resized "every spare has its recorded master"
verdict moved "every spare is fixed at its recorded place"

# Find unrecorded spares
set unrecorded 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![dict exists $spares $name]} {
    fault unrecorded "$name ([[$inst getMaster] getName]) is not in the record"
  }
}
verdict unrecorded "every spare_ instance is in the record"

# Connection helpers
proc is_buffer {master} { regexp {^(BUF|HB[0-9]|CKBUF)} $master }
proc is_inverter {master} { regexp {^(INV|CKINV)} $master }

proc signal_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend pins $iterm }
  }
  return $pins
}

proc signal_outputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend pins $iterm }
  }
  return $pins
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Name the driver of a net as {port NAME}, {pin ITERM}, {none} or {open}
proc driver {net} {
  if {$net eq "NULL"} { return {open} }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  return {none}
}

# Follow a pin's net back through buffers and inverters to its source
# Returns {kind what inversions}, kind being port, pin, open or none.
proc trace_back {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$depth < 200} {incr depth} {
    set found [driver $net]
    if {[lindex $found 0] ne "pin"} { return [list {*}$found $inversions] }
    set out [lindex $found 1]
    set inst [$out getInst]
    set master [[$inst getMaster] getName]
    if {![is_buffer $master] && ![is_inverter $master]} { return [list pin $out $inversions] }
    incr inversions [is_inverter $master]
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} { return [list pin $out $inversions] }
    set net [[lindex $inputs 0] getNet]
  }
  return [list none "" $inversions]
}

proc describe {found} {
  lassign $found kind what
  switch -- $kind {
    port { return "port $what" }
    pin { return "[pin_name $what] ([[[$what getInst] getMaster] getName])" }
    open { return "an open pin" }
    default { return "an undriven net" }
  }
}

# Follow a net forward through buffers and inverters to its loads
# Returns a list of {port NAME} and {pin ITERM}.
proc loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {OUTPUT INOUT}} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[is_buffer $master] || [is_inverter $master]} {
        foreach out [signal_outputs [$iterm getInst]] {
          if {[$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      } else {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}

# Tell whether a source or load is a link of a scan chain
# Tiles count as links at the top, because each tile's chains end at a lockup latch.
proc scan_source {found inst} {
  lassign $found kind what
  if {$kind eq "port"} { return [string match {scan_in\[*\]} $what] }
  if {$kind ne "pin"} { return 0 }
  set other [$what getInst]
  set master [[$other getMaster] getName]
  set pin [[$what getMTerm] getName]
  expr {($other ne $inst && [string match SDF* $master] && $pin eq "QN") ||
        ([string match DLL* $master] && $pin eq "Q") ||
        ([[$other getMaster] getType] eq "BLOCK" && [string match {scan_out\[*\]} $pin])}
}

proc scan_load {found inst} {
  lassign $found kind what
  if {$kind eq "port"} { return [string match {scan_out\[*\]} $what] }
  set other [$what getInst]
  set master [[$other getMaster] getName]
  set pin [[$what getMTerm] getName]
  expr {($other ne $inst && [string match SDF* $master] && $pin eq "SI") ||
        ([string match DLL* $master] && $pin eq "D") ||
        ([[$other getMaster] getType] eq "BLOCK" && [string match {scan_in\[*\]} $pin])}
}

proc load_name {found} {
  lassign $found kind what
  if {$kind eq "port"} { return "port $what" }
  return [pin_name $what]
}

# Give the sense from a cell input to an output as 0 (as is), 1 (inverted), none (no arc) or both (not unate)
# The sense comes from the cell's timing arcs, so that every inverting function counts, not only inverters.
set arc_senses {}
proc arc_sense {in out} {
  set key "[[[$in getInst] getMaster] getName] [[$in getMTerm] getName] [[$out getMTerm] getName]"
  if {![dict exists $::arc_senses $key]} {
    set edges [get_timing_edges -from [sta::db_to_sta_pin $in] -to [sta::db_to_sta_pin $out]]
    set senses [lsort -unique [lmap edge $edges { get_property $edge sense }]]
    switch -- $senses {
      positive_unate { set sense 0 }
      negative_unate { set sense 1 }
      {} { set sense none }
      default { set sense both }
    }
    dict set ::arc_senses $key $sense
  }
  dict get $::arc_senses $key
}

# Follow a clock pin back through every cell to its sources, counting the inverting cells
# Returns one {kind what inversions} per path, kind being port, pin (a register or a cell
# without an arc), model (a cell with no library), both (a cell that is not unate), open or none.
proc clock_sources {iterm} {
  set found {}
  set queue [list [list [$iterm getNet] 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    if {[dict exists $seen $item]} continue
    dict set seen $item 1
    if {[dict size $seen] > 5000} {
      lappend found [list none "" 0]
      break
    }
    lassign $item net inversions
    set source [driver $net]
    if {[lindex $source 0] ne "pin"} {
      lappend found [list {*}$source $inversions]
      continue
    }
    set out [lindex $source 1]
    set inst [$out getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [regexp {^(SDF|DFF|DLL|DHL|ASYNC)} [$master getName]]} {
      lappend found [list pin $out $inversions]
      continue
    }
    if {![llength [get_lib_cells -quiet */[$master getName]]]} {
      lappend found [list model $out $inversions]
      continue
    }
    set passed 0
    foreach in [signal_inputs $inst] {
      set sense [arc_sense $in $out]
      if {$sense eq "none"} continue
      incr passed
      if {$sense eq "both"} {
        lappend found [list both $out $inversions]
      } else {
        lappend queue [list [$in getNet] [expr {$inversions + $sense}]]
      }
    }
    if {!$passed} { lappend found [list pin $out $inversions] }
  }
  return $found
}

# List the inversion counts of the paths from a clock port, and the sources that are not that port
proc clock_paths {iterm clock} {
  set counts {}
  set others {}
  foreach path [clock_sources $iterm] {
    lassign $path kind what inversions
    if {$kind eq "port" && $what eq $clock} {
      lappend counts $inversions
    } elseif {$kind in {pin model both}} {
      lappend others "[describe [list pin $what]] after $inversions inverting cells ([dict get {pin source model {no library cell} both {not unate}} $kind])"
    } else {
      lappend others "[describe [list $kind $what]] after $inversions inverting cells"
    }
  }
  list [lsort -unique -integer $counts] $others
}

# Find the first ordinary scan flop of a clock as the reference for its edge
# Returns {instance counts}, or nothing where no flop of the clock is found.
set clock_references {}
proc clock_reference {clock} {
  if {[dict exists $::clock_references $clock]} { return [dict get $::clock_references $clock] }
  set reference {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* $name] || [dict exists $::spares $name]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} continue
    set counts [lindex [clock_paths $pin $clock] 0]
    if {[llength $counts]} {
      set reference [list $inst $counts]
      say "clock reference for $clock: $name, [join $counts { or }] inverting cells from the port"
      break
    }
  }
  dict set ::clock_references $clock $reference
  return $reference
}

# Name the recorded tie cell that drives a pin, or give the reason there is none
proc tie_of {iterm} {
  set net [$iterm getNet]
  set found [driver $net]
  if {[lindex $found 0] eq "open"} { return [list "" "open"] }
  if {[lindex $found 0] ne "pin"} { return [list "" "on [$net getName], driven by [describe $found]"] }
  set inst [[lindex $found 1] getInst]
  set name [$inst getName]
  if {![dict exists $::spares $name] || [dict get $::spares $name role] ne "tie"} {
    return [list "" "on [$net getName], driven by [describe $found]"]
  }
  return [list $name ""]
}

# Check the connections of each spare
say "checking connections"
foreach name [lsort [dict keys $spares]] {
  set spare [dict get $spares $name]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set cluster [dict get $spare cluster]
  set role [dict get $spare role]

  # Check a tie's loads
  if {$role eq "tie"} {
    foreach out [signal_outputs $inst] {
      set net [$out getNet]
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        fault "tie load" "$name drives port [$bterm getName]"
      }
      foreach iterm [$net getITerms] {
        if {$iterm eq $out} continue
        set load [[$iterm getInst] getName]
        if {![dict exists $spares $load] || [dict get $spares $load cluster] ne $cluster || [dict get $spares $load role] eq "tie"} {
          fault "tie load" "$name of cluster $cluster drives [pin_name $iterm]"
        }
      }
    }
    continue
  }

  # Check that a used gate drives the patch
  if {$role eq "gate" && [dict exists $used $name]} {
    set loaded 0
    foreach out [signal_outputs $inst] {
      set net [$out getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set loaded 1 }
    }
    if {!$loaded} {
      fault "used spare" "$name is listed as used by [dict get $used $name], but its output drives nothing"
    }
    continue
  }

  # Check a gate's inputs on its cluster's ties, and its outputs unloaded
  if {$role eq "gate"} {
    foreach iterm [signal_inputs $inst] {
      lassign [tie_of $iterm] tie reason
      if {$tie eq ""} {
        fault "gate input" "[pin_name $iterm] is $reason, not on a tie of cluster $cluster"
      } elseif {[dict get $spares $tie cluster] ne $cluster} {
        fault "gate input" "[pin_name $iterm] is on $tie of cluster [dict get $spares $tie cluster], not of $cluster"
      }
    }
    foreach out [signal_outputs $inst] {
      set net [$out getNet]
      if {$net eq "NULL"} continue
      set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$others} {
        fault "gate output" "[pin_name $out] drives $others other pin(s) on net [$net getName]"
      }
    }
    continue
  }

  # Check a flop's data on its cluster's tie
  set clock [dict get $spare clock]
  set pins_missing [lmap pin {D CLK SE SI QN} { if {[$inst findITerm $pin] ne "NULL"} continue; set pin }]
  if {[llength $pins_missing]} {
    fault "flop data" "$name has no pin $pins_missing"
    continue
  }
  set data [$inst findITerm D]
  lassign [tie_of $data] tie reason
  if {$tie eq ""} {
    fault "flop data" "$name/D is $reason, not on a tie of cluster $cluster"
  } elseif {[dict get $spares $tie cluster] ne $cluster} {
    fault "flop data" "$name/D is on $tie of cluster [dict get $spares $tie cluster], not of $cluster"
  }

  # Check its clock and scan enable back to their ports
  set found [trace_back [$inst findITerm CLK]]
  if {[lrange $found 0 1] ne [list port $clock]} {
    fault "flop clock" "$name/CLK is off the $clock tree, reached [describe $found]"
  } else {

    # Check its clock edge against an ordinary flop of the same clock
    lassign [clock_paths [$inst findITerm CLK] $clock] counts others
    set reference [clock_reference $clock]
    if {![llength $reference]} {
      fault "flop clock edge" "$name: no ordinary scan flop on $clock to compare its clock edge with"
    } else {
      lassign $reference reference_inst reference_counts
      set reference_name [$reference_inst getName]
      set parities [lsort -unique [lmap count $counts { expr {$count % 2} }]]
      set reference_parities [lsort -unique [lmap count $reference_counts { expr {$count % 2} }]]
      if {[llength $others]} {
        fault "flop clock edge" "$name/CLK also reaches [lindex $others 0]"
      } elseif {[llength $reference_parities] != 1} {
        fault "flop clock edge" "reference $reference_name takes $clock on both edges ([join $reference_counts { and }] inverting cells)"
      } elseif {$parities ne $reference_parities} {
        fault "flop clock edge" "$name/CLK takes $clock through [join $counts { and }] inverting cells, $reference_name through [join $reference_counts { and }], so they clock on opposite edges"
      }
    }
  }
  set found [trace_back [$inst findITerm SE]]
  if {[lrange $found 0 1] ne {port scan_en}} {
    fault "flop scan enable" "$name/SE is off scan_en, reached [describe $found]"
  } elseif {[lindex $found 2] % 2} {
    fault "flop scan enable" "$name/SE takes scan_en through [lindex $found 2] inverters"
  }

  # Check its place in a scan chain
  set found [trace_back [$inst findITerm SI]]
  if {![scan_source $found $inst]} {
    fault "flop scan input" "$name/SI is off a scan chain, reached [describe $found]"
  }
  set out [$inst findITerm QN]
  set net [$out getNet]
  if {$net eq "NULL"} {
    fault "flop scan output" "$name/QN is open"
  } else {
    set chain {}
    set other {}
    foreach load [loads $net] {
      if {[scan_load $load $inst]} { lappend chain [load_name $load] } else { lappend other [load_name $load] }
    }
    if {[llength $chain] != 1} {
      fault "flop scan output" "$name/QN reaches [llength $chain] scan inputs ([lrange $chain 0 3]), not one"
    }
    if {[llength $other]} {
      fault "flop scan output" "$name/QN also drives [lrange $other 0 3]"
    }
  }
}
if {$used_file ne ""} {
  verdict "used spare" "every used spare is a gate of the record and drives the patch"
}
verdict "tie load" "every tie drives spares of its own cluster only"
verdict "gate input" "every gate input is on a tie of its cluster"
verdict "gate output" "every gate output is unloaded"
verdict "flop data" "every flop data input is on a tie of its cluster"
verdict "flop clock" "every flop is on the tree of its clock"
verdict "flop clock edge" "every flop clocks on the edge of the ordinary flops of its clock"
verdict "flop scan enable" "every flop scan enable is on scan_en"
verdict "flop scan input" "every flop scan input is driven from a scan chain"
verdict "flop scan output" "every flop output drives one scan chain link and nothing else"

# Find the pair channels between facing register SRAMs
# A channel reaches past both ends of the pair by the depth of its mouths, which the mouth clusters serve too.
set mouth [setting SPARE_CHANNEL_MOUTH]
if {$mouth eq ""} { set mouth 0 }
if {![string is double -strict $mouth] || $mouth < 0} { stop "SPARE_CHANNEL_MOUTH is not a length in um ($mouth)" }
set mouth_dbu [expr {round($mouth * 1000)}]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} { lappend srams $inst }
}
set channels {}
foreach west $srams {
  if {[$west getOrient] ne "MY"} continue
  set west_box [$west getBBox]
  set nearest ""
  foreach east $srams {
    set east_box [$east getBBox]
    if {[$east_box yMin] != [$west_box yMin] || [$east_box xMin] < [$west_box xMax]} continue
    if {$nearest eq "" || [$east_box xMin] < [[$nearest getBBox] xMin]} { set nearest $east }
  }
  if {$nearest eq "" || [$nearest getOrient] ne "R0"} continue
  set box [list [$west_box xMax] [expr {[$west_box yMin] - $mouth_dbu}] [[$nearest getBBox] xMin] [expr {[$west_box yMax] + $mouth_dbu}]]
  lappend channels $box
  say "pair channel [$west getName] to [$nearest getName]: x [um [lindex $box 0]] to [um [lindex $box 2]], y [um [lindex $box 1]] to [um [lindex $box 3]] um"
}
if {![llength $channels]} { say "no pair channel" }

# Gather the cluster centres
set all_centres {}
set mouth_centres {}
dict for {name cluster} $clusters {
  lappend all_centres [list $name [dict get $cluster x] [dict get $cluster y]]
  if {[dict get $cluster kind] eq "mouth"} {
    lappend mouth_centres [list $name [dict get $cluster x] [dict get $cluster y]]
  }
}

# Find the nearest centre to a point as {distance cluster}, in database units
proc nearest {x y centres} {
  set best Inf
  set best_name ""
  foreach centre $centres {
    lassign $centre name cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best} {
      set best $distance
      set best_name $name
    }
  }
  list $best $best_name
}

proc in_channel {x y} {
  foreach box $::channels {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

# Tell a port buffer, a buffer with a port on its input or output net
# A fix at a port is made on the logic behind its buffer, so port buffers need no spare in reach.
proc port_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} { return 1 }
  }
  return 0
}
set port_buffers 0

# Check the reach of every standard cell
set reach_dbu [expr {$reach * 1000}]
set channel_reach_dbu [expr {$channel_reach eq "" ? 0 : $channel_reach * 1000}]
set worst {-1 "" ""}
set worst_channel {-1 "" ""}
set cells 0
set channel_cells 0
say "checking reach of the standard cells, [um $reach_dbu] um[expr {$channel_reach eq "" ? "" : ", [um $channel_reach_dbu] um in the pair channels"}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![$master isCore] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name] || [string match spare_* [$inst getName]]} continue
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set name [$inst getName]
  if {[port_buffer $inst]} {
    incr port_buffers
    continue
  }
  if {[in_channel $x $y]} {
    incr channel_cells
    if {$channel_reach eq ""} {
      fault "channel reach" "$name at ([um $x], [um $y]) um lies in a pair channel, and the level has no channel reach"
      continue
    }
    lassign [nearest $x $y $mouth_centres] distance cluster
    if {$distance > [lindex $worst_channel 0]} { set worst_channel [list $distance $name $cluster] }
    if {$distance > $channel_reach_dbu} {
      set to [expr {$cluster eq "" ? "no mouth cluster" : "[um $distance] um from mouth cluster $cluster"}]
      fault "channel reach" "$name at ([um $x], [um $y]) um in a pair channel is $to"
    }
    continue
  }
  incr cells
  lassign [nearest $x $y $all_centres] distance cluster
  if {$distance > [lindex $worst 0]} { set worst [list $distance $name $cluster] }
  if {$distance > $reach_dbu} {
    fault reach "$name at ([um $x], [um $y]) um is [um $distance] um from the nearest cluster $cluster"
  }
}
say "$cells cells outside the pair channels, $channel_cells inside, $port_buffers port buffers left out"
verdict reach "every cell outside the pair channels within [um $reach_dbu] um of a cluster"
if {[llength $channels]} {
  verdict "channel reach" "every cell in a pair channel within [um $channel_reach_dbu] um of a mouth cluster"
}

# Write the list of spares
set list_file [setting SPARE_LIST]
set rows {}
dict for {name spare} $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [dict exists $used $name]} continue
  lassign [$inst getLocation] x y
  lappend rows [list [dict get $spare cluster] $name [[$inst getMaster] getName] [um $x] [um $y] [dict get $spare role] [dict get $spare clock]]
}
file mkdir [file dirname $list_file]
set channel [open $list_file w]
puts $channel "# instance master x_um y_um cluster role clock"
foreach row [lsort -index 0 -dictionary [lsort -index 1 -dictionary $rows]] {
  lassign $row cluster name master x y role clock
  puts $channel "$name $master $x $y $cluster $role $clock"
}
close $channel
say "list of [llength $rows] free spares written to $list_file[expr {[dict size $used] ? ", [dict size $used] used ones left out" : ""}]"

# Summarize
set masters {}
foreach row $rows { dict incr masters [lindex $row 2] }
foreach master [lsort [dict keys $masters]] {
  say [format "%-24s %5d" $master [dict get $masters $master]]
}
set spread {0 ""}
foreach row $rows {
  lassign $row cluster name master x y
  if {![dict exists $clusters $cluster]} continue
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - [dict get $clusters $cluster x]) + abs(([$box yMin] + [$box yMax]) / 2.0 - [dict get $clusters $cluster y])}]
  if {$distance > [lindex $spread 0]} { set spread [list $distance $name] }
}
say "clusters: $cluster_counts"
if {[lindex $spread 1] ne ""} {
  say "farthest spare from its cluster centre: [um [lindex $spread 0]] um ([lindex $spread 1])"
}
if {[lindex $worst 0] >= 0} {
  say "worst reach [um [lindex $worst 0]] um, limit [um $reach_dbu] um, at [lindex $worst 1] (cluster [lindex $worst 2])"
}
if {[lindex $worst_channel 0] >= 0} {
  say "worst channel reach [um [lindex $worst_channel 0]] um, limit [um $channel_reach_dbu] um, at [lindex $worst_channel 1] (cluster [lindex $worst_channel 2])"
} elseif {[llength $channels]} {
  say "no cell in a pair channel"
}

finish
