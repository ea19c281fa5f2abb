# Timing repair on the routed wires, antennas, fill, and the final database, DEF and netlist

set ::clock_tree_built 1
source flow/kit.tcl
read_checkpoint $::env(IN)
set report_dir [file dirname $::env(OUT)]
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $report_dir/route_$corner.spef
}
report_slacks "routed, before repair:"

# Only resizing and hold buffers, so that every change shows as a new, resized or moved cell.
# The nets of those cells lose their wires and are routed again.
set before [cell_states $block]
global_route -start_incremental
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_buffer_removal \
  -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 0.05 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
detailed_placement
unroute_changed $block $before
global_route -end_incremental -congestion_report_file $report_dir/congestion_finish.rpt
detailed_route -output_drc $report_dir/repair_route_drc.rpt -verbose 1

antenna_rounds $report_dir
fill_rows
write_finals

# Figures on extracted wires. The extraction runs last because it drops the router's patches
# from the database, which is already written.
write_corner_spefs $report_dir/final nominal 1

set block [ord::get_db_block]
set core [$block getCoreArea]
set cell_area 0.0
set cells 0
set diodes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  if {[$master getType] eq "CORE_ANTENNACELL"} { incr diodes }
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set report [open $::env(REPORT) w]
puts $report "Routed $::env(DESIGN), extracted parasitics (kit reference rules, capacitance x1.12 at slow, x0.88 at fast)"
puts $report ""
puts $report [format "%-34s %d (%d antenna diodes)" "cells" $cells $diodes]
puts $report [format "%-34s %.0f um2" "cell area" $cell_area]
puts $report [format "%-34s %.1f%%" "utilization (cells over core)" [expr {100 * $cell_area / $core_area}]]
puts $report [format "%-34s %s ns" "worst setup slack, slow" [sta::format_time [sta::worst_slack_scene $slow max] 3]]
puts $report [format "%-34s %s ns" "total negative setup slack, slow" [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 3]]
puts $report [format "%-34s %s ns" "worst hold slack, slow" [sta::format_time [sta::worst_slack_scene $slow min] 3]]
puts $report [format "%-34s %s ns" "worst hold slack, fast" [sta::format_time [sta::worst_slack_scene $fast min] 3]]
puts $report [format "%-34s slow %.3f ns, fast %.3f ns" "mean clock arrival" [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
close $report
report_final_paths $::env(REPORT)
puts [exec head -12 $::env(REPORT)]
