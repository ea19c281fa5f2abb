# Top level: timing repair on the routed wires where needed, antennas, fill, and the final
# database, DEF, netlist and parasitics

set ::clock_tree_built 1
source flow/top_kit.tcl
open_routed_top [file dirname $::env(OUT)]/route
report_slacks "routed, before repair:"

# pins over a Liberty limit at slow, from report_check_types
proc violating_pins {kind} {
  sta::redirect_string_begin
  report_check_types -$kind -violators -scenes slow
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc nets_over_limits {} {
  set nets {}
  foreach kind {max_slew max_capacitance} {
    foreach name [violating_pins $kind] {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      if {[llength $net] == 1} {
        dict set nets [get_full_name $net] $net
      }
    }
  }
  return [dict values $nets]
}

proc net_driver {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return $drivers
}

# the standard cell that drives a net, or NULL
proc driver_instance {block net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return NULL
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    return NULL
  }
  return $inst
}

# A repair round costs another pass of the detailed router, so it runs only on a miss. The
# resizer works by sizes and hold buffers alone, because rebuffering builds its trees from
# global routes, which a routed database read back no longer holds complete (RSZ-0074). Nets
# over the slew or capacitance limit, most of them long detours around the banks, first get a
# stronger driver, and where the kit has no stronger size of that function, a buffer beside the
# driver that takes over its loads. The nets of every changed or new cell are routed again.
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set missed [expr {[sta::worst_slack_scene $slow max] < 0 || [sta::worst_slack_scene $slow min] < 0 \
  || [sta::worst_slack_scene $fast min] < 0 || [llength [nets_over_limits]] > 0}]
if {$missed} {
  set before [cell_states $block]
  global_route -start_incremental
  grt::set_congestion_iterations 3

  set upsized 0
  for {set round 0} {$round < 3} {incr round} {
    set changed_round 0
    foreach net [nets_over_limits] {
      set inst [driver_instance $block $net]
      if {$inst eq "NULL"} continue
      set stronger [stronger_cell [[$inst getMaster] getName]]
      if {$stronger eq ""} continue
      replace_cell [get_cells [$inst getName]] $stronger
      incr changed_round
    }
    incr upsized $changed_round
    if {$changed_round == 0} break
  }
  set buffered 0
  foreach net [nets_over_limits] {
    set inst [driver_instance $block $net]
    if {$inst eq "NULL"} continue
    set driver [net_driver $net]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 0} continue
    lassign [[$inst findITerm [get_property $driver lib_pin_name]] getAvgXY] found x y
    incr buffered
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name limit_buffer_$buffered -net_name limit_net_$buffered
  }
  puts "nets over the slew or capacitance limit: $upsized drivers upsized, $buffered buffered"

  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_buffer_removal \
    -skip_pin_swap -skip_gate_cloning
  repair_timing -hold -hold_margin 0.05 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
  detailed_placement
  unroute_changed $block $before
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_finish.rpt
  detailed_route -output_drc $report_dir/repair_route_drc.rpt -verbose 1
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

# Parasitics of every corner, the typical one at the reference rules' nominal values, named
# after the database. The extraction runs last because it drops the router's patches from the
# database, which is already written.
write_corner_spefs [file rootname $::env(OUT)] typ 1
source flow/top_final_report.tcl
