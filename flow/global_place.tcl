# Global placement with design repair, legalized for the checks that follow

source flow/kit.tcl
read_checkpoint $::env(IN)

# a buffer at every port that switches, placed with the rest
buffer_ports -inputs -outputs

# Feedthrough nets join two ports and no cell, which buffer_ports leaves alone (and on
# which insert_buffer crashes). Each gets one buffer midway between its pins, which drives
# the output port on a new net.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set feedthroughs 0
foreach net [$block getNets] {
  if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] != 2} continue
  set x 0
  set y 0
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set x [expr {$x + $pin_x / 2}]
    set y [expr {$y + $pin_y / 2}]
    if {[$bterm getIoType] eq "OUTPUT"} { set output $bterm }
  }
  set buffer [odb::dbInst_create $block $buffer_master feedthrough_[$output getName]]
  set output_net [odb::dbNet_create $block [$output getName]_feedthrough]
  $output connect $output_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr feedthroughs
}
puts "Buffered $feedthroughs feedthroughs"

# Spread to a little over the core's utilization. Padding of one site on each side of every
# cell leaves room for the pins on Metal1 and Metal2.
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
repair_design

# spare cells, legalized with the rest and held there
source flow/spares.tcl
row_spares
set_placement_padding -global -left 0 -right 0
detailed_placement
hold_spares
check_placement -verbose

save_stage
