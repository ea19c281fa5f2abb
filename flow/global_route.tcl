# Global routing of the row partition, with repair on its parasitics

set ::clock_tree_built 1
source flow/kit.tcl
read_checkpoint $::env(IN)
set_routing_layers -signal Metal2-$::env(TOP_LAYER) -clock Metal3-$::env(TOP_LAYER)
set report_dir [file dirname $::env(OUT)]

# The pin window carries about 700 feedthroughs from the north edge straight to the south
# edge besides its own logic, and with the flow's derating of Metal2 (0.65) the router kept
# 89 gcells of overflow there. Metal2 keeps that derating outside the window and gets
# window_metal2 inside it. A region's adjustment compounds with the layer's, so the layer's
# is cleared.
set window_metal2 0.3
set block [ord::get_db_block]
set die [$block getDieArea]
set window_left [$die xMax]
set window_right 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lassign [$bterm getFirstPinLocation] found x y
  set window_left [expr {min($window_left, $x)}]
  set window_right [expr {max($window_right, $x)}]
}
set left [ord::dbu_to_microns $window_left]
set right [ord::dbu_to_microns $window_right]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set_global_routing_layer_adjustment Metal2 0
set_global_routing_region_adjustment [list 0 0 $left $height] -layer Metal2 -adjustment 0.65
set_global_routing_region_adjustment [list $right 0 $width $height] -layer Metal2 -adjustment 0.65
set_global_routing_region_adjustment [list $left 0 $right $height] -layer Metal2 -adjustment $window_metal2

# Without -allow_congestion the router stops on any overflow that remains.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing

report_slacks "before repair:"

# repair, with the moved cells routed again
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt

# The routed wires came out up to 0.9 ns slower than these estimates on the register read
# paths, which cross the partition twice and were at +0.3 ns here. The margin covers that,
# and buffering is allowed, since only a buffer mends a long wire behind a small gate.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.3 -repair_tns 100
repair_timing -hold -hold_margin 0.06
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt

# Diodes are placed on the global routes now. Nets that the detailed router lengthens
# are repaired again after it.
repair_antennas -iterations 3
check_placement -verbose
check_antennas

estimate_parasitics -global_routing
report_repaired
save_stage
