# Top level design repair after global placement, legalized for the checks that follow

source flow/top_kit.tcl
read_top_checkpoint $::env(IN)

# Routed, the top's wires come out up to twice as long as placed, where they detour around the
# crowded spine, and a long net then breaks the slew limit. Repair therefore works to half the
# Liberty slew and two thirds of its capacitance, with a repeater every 800 um at most on the
# spine's nets.
estimate_parasitics -placement
repair_with_repeaters

# Repeaters of nets that only pass the bank field are legalized into the bank channels, whose
# mouths then overflow at global route, and their wires run over the banks on TopMetal1. Each
# buffer or inverter beside the banks whose nets reach no bank and no other logic beside the
# banks moves to the nearer edge of the spine, at the same height.
set field [bank_field]
lassign $field spine_left spine_right
set passing {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
  if {![beside_banks $inst $field]} continue
  set local 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach pin [$net getITerms] {
      set other [$pin getInst]
      if {$other eq $inst} continue
      if {[[$other getMaster] isBlock] && [[$other getMaster] getName] ne "spb_row"} {
        set local 1
      } elseif {![regexp {^sg13g2_(buf|inv)_} [[$other getMaster] getName]] && [beside_banks $other $field]} {
        set local 1
      }
    }
  }
  if {!$local} {
    lappend passing $inst
  }
}
set margin [ord::microns_to_dbu 2.0]
foreach inst $passing {
  lassign [$inst getLocation] x y
  if {$x < $spine_left} {
    $inst setLocation [expr {$spine_left + $margin}] $y
  } else {
    $inst setLocation [expr {$spine_right - $margin - [[$inst getMaster] getWidth]}] $y
  }
}
puts "[llength $passing] repeaters of passing nets moved from the bank channels into the spine"

# repeaters of long wires at 8x
strengthen_repeaters 300

# The partition was signed off with a 4x buffer at each input. A net that comes from farther
# than a row's reach gets one beside the partition's pin, so the partition sees the
# transition that it was timed with.
buffer_partition_inputs

set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

save_stage
