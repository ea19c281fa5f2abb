# Top level global routing, with antenna diodes at the partitions' edges and repair on the
# routed parasitics

set ::clock_tree_built 1
source flow/top_kit.tcl
read_top_checkpoint $::env(IN)
set_routing_layers -signal Metal2-$::env(TOP_LAYER) -clock Metal3-$::env(TOP_LAYER)
set report_dir [file dirname $::env(OUT)]
set block [ord::get_db_block]

# The partition's abstract carries no antenna figures, so a net that crosses its edge can
# break the rule in the GDS while check_antennas passes it. A diode therefore goes beside each
# partition input that logic drives, and beside each gate that a partition output drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net iterm} {
  incr ::diodes
  set diode [odb::dbInst_create $::block $::diode_master "partition_antenna_$::diodes"]
  [$diode findITerm A] connect $net
  lassign [$iterm getAvgXY] found x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "spb_row"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      if {![tied $net]} {
        add_diode $net $iterm
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          add_diode $net $load
        }
      }
    }
  }
}
puts "$diodes antenna diodes at the partitions' edges"
detailed_placement
check_placement -verbose
global_connect

# Vertical tracks bind in the bank field. Every wide bus runs north and south through the
# spine (the ADC samples, the points, the banks' read data on its way to the fit port), and
# over the banks only TopMetal1 runs north. With the kit's derating the router kept over 3,000
# gcells of overflow there, nearly all vertical. Metal2 therefore keeps the kit's derating
# only outside the spine, whose width the banks set, and the other layers get a small one. The
# last overflow was horizontal, where the bank channels meet the spine and the grid's via
# stacks under the TopMetal1 straps take Metal3 and Metal5 tracks. A region's adjustment
# compounds with the layer's, so the layer's is cleared for Metal2.
set spine_left 0
set spine_right [[$block getDieArea] xMax]
set centre [expr {$spine_right / 2}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "spb_row"} continue
  set box [$inst getBBox]
  if {[$box xMax] < $centre} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin])}]
  }
}
set left [ord::dbu_to_microns $spine_left]
set right [ord::dbu_to_microns $spine_right]
set width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
puts [format "Spine %.2f to %.2f um" $left $right]
set_global_routing_layer_adjustment Metal2 0
set_global_routing_region_adjustment [list 0 0 $left $height] -layer Metal2 -adjustment 0.65
set_global_routing_region_adjustment [list $right 0 $width $height] -layer Metal2 -adjustment 0.65
set_global_routing_region_adjustment [list $left 0 $right $height] -layer Metal2 -adjustment 0.3
# The router ran the clock trunk around each partition, through the 4.8 um between the core
# and the die's edge on Metal2, at 0.66 ns a partition. The top therefore obstructs Metal2 to
# Metal4 across the whole die beside the partitions, 2 um clear of their pins, so that a net
# crosses a partition on Metal5 or TopMetal1 only.
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "spb_row"} continue
  set box [$inst getBBox]
  set clear [ord::microns_to_dbu 2.0]
  foreach layer {Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$die xMin] [expr {[$box yMin] + $clear}] [$die xMax] [expr {[$box yMax] - $clear}]
  }
}
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0

# About 60 gcells keep an overflow of one or two tracks however long the router works, where
# the channels' wires cross the via stacks of the grid. The router goes on with them after 30
# rounds, and the congestion report lists them for the detailed router, which resolves such
# crossings within the gcell.
pin_access
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $report_dir/congestion.rpt \
  -verbose
estimate_parasitics -global_routing

# Every incremental route after this one spends its rounds on the same few gcells again, single
# threaded (over half an hour inside repair_antennas), so later rounds are cut to three.
grt::set_congestion_iterations 3

report_slacks "before repair:"
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew capacitance fanout} -digits 3 > $report_dir/global_route_paths.txt

# repair, with the moved cells routed again
repair_with_repeaters
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_repair_design.rpt

# Every failing endpoint is repaired here, not only the worst tenth, because the routed
# database can only be resized.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 0.06
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_repair_timing.rpt

# The incremental route moves wires that the hold repair had timed, and hold then misses by
# up to 0.2 ns. So hold is repaired once more on the new routes.
estimate_parasitics -global_routing
report_slacks "after the first repair:"
repair_timing -hold -hold_margin 0.06
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_repair_hold.rpt

# Diodes for the top's own nets go in here, on the global routes, so that detailed routing
# takes them in its own passes. Placed on the routed wires instead, some 400 nets need diodes
# and their rerouting takes an hour. Jumpers are left out, since each one reroutes a long net
# through crowded gcells, and diodes alone reroute only their short stubs. The margin covers
# the difference between global and detailed routes.
set antenna_start [clock seconds]
repair_antennas -diode_only -ratio_margin 30 -iterations 3 -allow_congestion
if {[catch {check_placement -verbose}]} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_antennas.rpt
  check_placement -verbose
}
puts "antenna repair at global route: [expr {[clock seconds] - $antenna_start}] s"
check_antennas

# The diodes and their incremental routes cost about 0.2 ns of setup, which nothing would
# repair before detailed routing. One more repair follows them.
estimate_parasitics -global_routing
report_slacks "after the antenna diodes:"
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 0.06
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_after_diodes.rpt
check_antennas

estimate_parasitics -global_routing
report_repaired
source flow/route_trace.tcl
trace_paths $report_dir/global_route_trace 100 global_route
save_stage
