# Placed tile checks

# Stop on an illegal placement
check_placement -verbose

# Stop on a supply pin off its net
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      puts "Placement: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      incr unconnected
    }
  }
}
if {$unconnected > 0} { error "$unconnected supply pins are not connected" }

# Stop on a grid that leaves cells unfed
check_power_grid -net VDD
check_power_grid -net VSS
puts "Placement: placement legal and every supply pin on the grid"
