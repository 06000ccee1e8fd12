# Top hand-off views

set kind $::env(VIEW_KIND)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set_thread_count $::env(NUM_CORES)

# Read one corner's libraries
# A session holds a single corner, because with several loaded the fast model
# gets the slow clock-to-output times.
if {$kind ne "abstract"} {
  set corner $::env(VIEW_CORNER)
  foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
  }
}
read_db $::env(VALU_RESULTS)/8_final.odb
set ::clock_tree_built 1

# Read the OBS section of an abstract, as a dict from layer to shape lines
proc obstructions {file} {
  set channel [open $file]
  set shapes {}
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq "OBS"} {
      set inside 1
    } elseif {$inside && [string trim $line] eq "END"} {
      break
    } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      dict set shapes $layer {}
    } elseif {$inside} {
      dict lappend shapes $layer [string trim $line]
    }
  }
  close $channel
  return $shapes
}

if {$kind eq "abstract"} {
  # Write the abstract twice, once with every used layer closed and once with
  # the real shapes
  puts "Views: abstract"
  write_abstract_lef -bloat_occupied_layers $work/valu_occupied.lef
  write_abstract_lef -bloat_factor 0 $work/valu_shapes.lef
  set occupied [obstructions $work/valu_occupied.lef]
  set real [obstructions $work/valu_shapes.lef]

  # Collect the supply pin shapes on M9
  set supply_shapes {}
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend supply_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  # Keep the real shapes on M7 to M9
  # The GPU's texture-return buses run over the block on every third M7
  # track, which the block leaves free, so M7 is obstructed only where the
  # block has metal. M8 keeps its straps, and on M9 the supply pins stand for
  # the straps, so only other M9 metal is obstructed there.
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set layers {}
  dict for {layer lines} $occupied {
    if {$layer ni {M7 M8 M9}} {
      dict set layers $layer $lines
      continue
    }
    set kept {}
    foreach line [expr {[dict exists $real $layer] ? [dict get $real $layer] : {}}] {
      if {$layer eq "M9" && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $units)} }]
        if {$box in $supply_shapes} continue
      }
      lappend kept $line
    }
    if {[llength $kept]} { dict set layers $layer $kept }
    puts "Views: [llength $kept] $layer obstructions"
  }

  # Write the abstract with the new OBS section
  set input [open $work/valu_occupied.lef]
  set output [open $out/valu.lef w]
  while {[gets $input line] >= 0} {
    if {[string trim $line] ne "OBS"} {
      puts $output $line
      continue
    }
    puts $output $line
    dict for {layer lines} $layers {
      puts $output "    LAYER $layer ;"
      foreach shape $lines {
        puts $output "     $shape"
      }
    }
    while {[gets $input line] >= 0 && [string trim $line] ne "END"} {}
    puts $output $line
  }
  close $input
  close $output

} elseif {$kind eq "extract"} {
  # Extract the routed top at this corner
  # The kit has one set of extraction rules, so both corners get the same
  # wires. Every mode's model at this corner reads this one file.
  puts "Views: extraction at $corner"
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/valu_$corner.spef

} elseif {$kind eq "model"} {
  # Read the mode's constraints and the corner's parasitics
  # The model's constraints are the mode's own less the driving cells, which
  # the model would count into every arc.
  set mode $::env(VIEW_MODE)
  set name valu_${mode}_$corner
  read_sdc $work/model_sdc/valu_$mode.sdc
  read_spef $out/valu_$corner.spef

  # Write the timing model
  puts "Views: timing model of mode $mode at $corner"
  write_timing_model -library_name $name -cell_name valu $work/${name}_written.lib

  # Find the design's derates
  write_sdc -digits 4 $work/model_${mode}_${corner}_resolved.sdc
  set derates {}
  set channel [open $work/model_${mode}_${corner}_resolved.sdc]
  while {[gets $channel line] >= 0} {
    if {[regexp {^set_timing_derate (-early|-late) ([0-9.]+)$} $line -> side factor]} {
      dict set derates [string trimleft $side -] $factor
    } elseif {[regexp {^set_timing_derate (-cell_delay|-net_delay) (-early|-late) ([0-9.]+)$} $line]} {
      error "Views: cell and wire derates differ, which one factor on the model's delays can't follow"
    }
  }
  close $channel
  if {[dict size $derates] != 2} { error "Views: no early and late derate of the whole design found" }
  puts "Views: derates [dict get $derates early] early and [dict get $derates late] late"

  # Derate the model's delay tables
  # The model writer applies the derates to the setup and hold checks but not
  # to the delays from the clock pins and through the block, which then came
  # out about 5% short of flat timing. Scale those tables, early ones (in the
  # groups with an sdf_cond, and the minimum clock tree path) by the early
  # derate and the rest by the late one, so that every arc of the model
  # carries the block's variation as sign-off timed it.
  set input [open $work/${name}_written.lib]
  set output [open $out/$name.lib w]
  set delay_kinds {rising_edge falling_edge combinational combinational_rise combinational_fall min_clock_tree_path max_clock_tree_path}
  set kind ""
  set early 0
  set table 0
  set scaled 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set kind ""
      set early 0
    } elseif {[regexp {^\s*timing_type\s*:\s*"?([a-z_]+)"?} $line -> kind]} {
      if {$kind eq "min_clock_tree_path"} { set early 1 }
    } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
      set early 1
    } elseif {[regexp {^\s*cell_(rise|fall)\s*\(} $line] && $kind in $delay_kinds} {
      set table 1
      set factor [dict get $derates [expr {$early ? "early" : "late"}]]
      incr scaled
    } elseif {$table && [regexp {^\s*\}} $line]} {
      set table 0
    } elseif {$table && [regexp {index_} $line]} {
      error "Views: a delay table of the model has its own index, which would be scaled too"
    } elseif {$table} {
      set number {-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?}
      set line [subst -novariables -nobackslashes [regsub -all -- $number $line "\[format %.3f \[expr {& * $factor}\]\]"]]
    }
    puts $output $line
  }
  close $input
  close $output
  puts "Views: $scaled delay tables derated"

} elseif {$kind eq "sdc"} {
  # Resolve the mode's constraints on the routed top
  set mode $::env(VIEW_MODE)
  read_sdc $::env(VIEW_SDC_FOLDER)/valu_$mode.sdc
  read_spef $out/valu_$corner.spef
  set resolved $work/valu_${mode}_${corner}_resolved.sdc
  write_sdc -digits 4 $resolved
  puts "Views: constraints of mode $mode at $corner"

  # Refer the port delays to the clock ports
  # Each port delay counts from the clock arrival at a reference register
  # inside the block, which a parent that holds the timing model can't name.
  # The delay takes that register's arrival at this corner instead, late for
  # an input's max and an output's min, early for the other two, as the timer
  # takes them. For an output the block's own timing also credits the clock
  # path that the launching register shares with the reference register,
  # which no parent can, so these output delays are the tighter. The
  # derates stay out, since they name the block's own cells
  # and are already in the model's arcs. The current_design line stays out
  # too, so that the file also loads on a parent with the block's ports.
  set input [open $resolved]
  set output [open $out/valu_${mode}_$corner.sdc w]
  set references {}
  set dropped 0
  while {[gets $input line] >= 0} {
    if {[string match "set_timing_derate *" $line]} {
      incr dropped
      continue
    }
    if {[string match "current_design *" $line]} continue
    if {[regexp {^set_(input|output)_delay (\S+) (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $line -> direction delay head pin tail]} {
      if {![dict exists $references $pin]} {
        set clock_pin [get_pins $pin]
        dict set references $pin [list [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise]]
        puts "Views: reference $pin at [format {%.2f to %.2f ps} {*}[dict get $references $pin]]"
      }
      lassign [dict get $references $pin] early late
      set side [expr {[string match "*-max*" $head] ? "max" : "min"}]
      switch -- $direction,$side {
        input,max { set delay [expr {$delay + $late}] }
        input,min { set delay [expr {$delay + $early}] }
        output,max { set delay [expr {$delay - $early}] }
        output,min { set delay [expr {$delay - $late}] }
      }
      set line "set_${direction}_delay [format %.4f $delay] $head$tail"
    }
    puts $output $line
  }
  close $input
  close $output
  puts "Views: [dict size $references] reference registers, $dropped derates left out"

} else {
  error "Views: unknown kind $kind"
}
