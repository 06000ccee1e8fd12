# Top scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }

# Replace each flop by the scan flop of the same drive and Vt
# The reset synchronizers keep their flops with an asynchronous reset, which have no scan twin. The scan input stays open until the chains are stitched after global placement.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $name]} {
    incr kept
    continue
  }
  if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_(\w+)$} $name -> edge drive vt]} continue
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { error "no scan twin for $name" }

  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Check that only the synchronizers keep plain flops
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF} $name] && ![string match DFFASRHQN* $name]} { error "[$inst getName] is still a plain flop" }
}
puts "Scan swap: $swapped flops replaced by scan flops, $kept reset synchronizer flops kept"
