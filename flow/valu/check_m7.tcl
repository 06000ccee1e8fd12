# Free M7 tracks

# Every third M7 track, at x = 0.144 + 0.192k um, belongs to the GPU's buses overhead. Fail if any supply strap, via or pin of the block covers one.
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
set blocked 0
set shapes 0

proc covers_free_track {x_min x_max} {
  # The free track's wire spans 16 nm either side of its centre.
  set first [expr {int(ceil(($x_min - 16 - 144) / 192.0))}]
  set last [expr {int(floor(($x_max + 16 - 144) / 192.0))}]
  expr {$last >= $first}
}

proc note_shape {name x_min x_max} {
  incr ::shapes
  if {[covers_free_track $x_min $x_max]} {
    if {$::blocked < 5} { puts "M7 check: $name covers a free track between x = $x_min and $x_max nm" }
    incr ::blocked
  }
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach via_box [$box getViaBoxes] {
          if {[$via_box getTechLayer] eq $m7} { note_shape "[$net getName] via" [$via_box xMin] [$via_box xMax] }
        }
      } elseif {[$box getTechLayer] eq $m7} {
        note_shape "[$net getName] strap" [$box xMin] [$box xMax]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} { note_shape "pin [$bterm getName]" [$box xMin] [$box xMax] }
    }
  }
}
if {$blocked} { error "M7 check: $blocked of $shapes M7 shapes cover a free track" }
puts "M7 check: none of $shapes M7 shapes covers a free track"
