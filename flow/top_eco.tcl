# Top level: ECO repair on the routed wires, antennas, fill, and the final database, DEF,
# netlist and parasitics

set ::clock_tree_built 1
source flow/top_kit.tcl
open_routed_top [file rootname $::env(IN)]
report_slacks "routed, before the ECO:"
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end \
  > [file rootname $::env(OUT)]_before.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end \
  >> [file rootname $::env(OUT)]_before.txt

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set missed [expr {[sta::worst_slack_scene $slow max] < 0 || [sta::worst_slack_scene $slow min] < 0 \
  || [sta::worst_slack_scene $fast min] < 0 || $limits > 0}]
puts "ECO: $limits pins over the slew or capacitance limit, [expr {$missed ? {a round follows} : {nothing to do}}]"

# output pins on the data paths of every endpoint within the margin, at slow
proc violating_path_drivers {margin} {
  set drivers {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $margin -scenes slow] {
    set start [get_full_name [get_property $path_end startpoint]]
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] eq "output"} {
        dict set drivers [get_full_name $pin] $pin
      }
      if {[get_full_name $pin] eq $start} break
    }
  }
  return [dict values $drivers]
}

# A repair by sizes alone read about 0.4 ns better than its routes in run 022, and its worst paths were long nets of the pairing datapath driven
# by gates of size 1 or 2, for which the kit has no larger size. Such a driver gets a buffer
# beside it that takes over its loads, when the net's extracted load is over 30 fF per unit of
# drive strength. A buffer, inverter or flip-flop over 12 fF per unit gets the next size.
proc strengthen_drivers {margin} {
  set block [ord::get_db_block]
  set slow [sta::find_scene slow]
  set upsized 0
  set buffered 0
  foreach pin [violating_path_drivers $margin] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set cell [[$inst getMaster] getName]
    if {![regexp {_(\d+)$} $cell -> strength]} continue
    set load [sta::Net_capacitance $net $slow max]
    if {[regexp {^sg13g2_(buf|inv|sdfrbpq)_} $cell]} {
      set stronger [stronger_cell $cell]
      if {$load > 12e-15 * $strength && $stronger ne ""} {
        replace_cell [get_cells [$inst getName]] $stronger
        incr upsized
      }
    } elseif {$load > 30e-15 * $strength} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
      incr buffered
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_buffer_$buffered -net_name eco_net_$buffered
    }
  }
  puts "weak drivers on violating paths: $upsized upsized, $buffered buffered"
}

# The resizer sizes and swaps pins, on the extracted wires of every net it leaves alone and on
# estimates for the nets it changes. It can't rebuffer or clone, since both build on global
# routes, which a routed database read back holds only in part (RSZ-0074). repair_design mends
# slew and capacitance only, because its default wire length would buffer the banks' nets,
# which run unbuffered from global placement on.
if {$missed} {
  remove_fillers
  set before [cell_states $block]
  global_route -start_incremental
  grt::set_congestion_iterations 3

  strengthen_drivers 0.05
  repair_design -max_wire_length 10000
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -skip_buffering \
    -skip_gate_cloning
  repair_timing -hold -hold_margin 0.05 -skip_buffer_removal
  report_repaired

  # Only new and resized cells move, so the others keep their wires.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # With its neighbours locked, the legalizer can leave an upsized cell on top of a new one
  # (DPL-0005, seen on run 023's routed top). A second pass with every cell free moves only
  # what still overlaps, and the nets of whatever moved are routed again below.
  if {[catch {check_placement -verbose}]} {
    detailed_placement
    check_placement -verbose
  }
  unroute_changed $block $before

  global_route -end_incremental -allow_congestion -congestion_report_file [file rootname $::env(OUT)]_congestion.rpt
  detailed_route -output_drc [file rootname $::env(OUT)]_route_drc.rpt -verbose 1
}

# Each round places diodes where the routed wires still break the rule and routes again.
# Jumpers are left out, because each one reroutes a long net through the gcells that kept their
# overflow, and that incremental route did not end at global routing.
grt::set_congestion_iterations 3
antenna_rounds $report_dir -iterations 3 -diode_only -allow_congestion
fill_rows

# The obstructions beside the partitions steered routing only. They have no layer in the GDS,
# so they leave the database before it is written.
set die [$block getDieArea]
set obstructions 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
    odb::dbObstruction_destroy $obstruction
    incr obstructions
  }
}
puts "$obstructions routing obstructions removed"

write_finals
write_corner_spefs [file rootname $::env(OUT)] typ 1
source flow/top_final_report.tcl
