# Top level global placement with design repair, legalized for the checks that follow

source flow/top_kit.tcl
read_top_checkpoint $::env(IN)

# a buffer at every port that switches, placed with the rest
buffer_ports -inputs -outputs

# Padding of one site on each side of every cell leaves room for the pins on Metal1 and
# Metal2. The port registers and bank cells stay where the floorplan fixed them.
set_placement_padding -global -left 1 -right 1
# The timer reweights the worst nets at five points of the placement's overflow rather than the
# default two. The worst paths run through the pairing unit's multiplexers and the tilt
# correction into the pair and record registers, with about 2.8 of their 7.1 ns in wires and
# repeaters, and only reweighting that often pulls their cells together.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -timing_driven_net_weight_max 5 -timing_driven_net_reweight_overflow {79 64 49 29 20}

# spare cells
source flow/top_spares.tcl
place_top_spares

# The floorplan gives every tied pin its own tie cell, about 7,500 of them, which crowd the bank
# channels. Placed pins within a square of 30 um share one, which leaves about 1,800 tie cells,
# keeps each tie net under about 150 um of wire and never puts more than the kit's fanout of 8
# on one.
share_ties 8 30

# Routed, the top's wires come out up to twice as long as placed, where they detour around the
# crowded spine, and a long net then breaks the slew limit. Repair therefore works to half the
# Liberty slew and two thirds of its capacitance, with a repeater every 400 um at most, as the
# bus plan has it for the spine.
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
strengthen_repeaters 150

# The partition was signed off with a 4x buffer at each input. A net that comes from farther
# than a row's reach gets one beside the partition's pin, so the partition sees the
# transition that it was timed with.
buffer_partition_inputs

set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

save_stage
