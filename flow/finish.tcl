# Antennas, fill, and the final database, DEF and netlist of the row partition

set ::clock_tree_built 1
source flow/kit.tcl
read_checkpoint $::env(IN)
set report_dir [file dirname $::env(OUT)]

# Each round places diodes where the routed wires still break the rule and routes again.
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  repair_antennas -iterations 3
  check_placement -verbose
  detailed_route -output_drc $report_dir/antenna_route_drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $report_dir/final_antennas.rpt

# plain fill, since the kit's decap cells break M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

write_db $::env(OUT)
write_def $::env(DEF)
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(NETLIST)

# Figures on extracted wires. The extraction runs last because it drops the router's patches
# from the database, which is already written.
set rules_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
foreach {corner rules} {slow max fast min} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules_dir/ihp-sg13g2.$rules.magic.rules
  write_spef $report_dir/final_$corner.spef
}
read_spef -corner slow $report_dir/final_slow.spef
read_spef -corner fast $report_dir/final_fast.spef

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
puts $report "Routed $::env(DESIGN), extracted parasitics (kit rules, maximum at slow, minimum at fast)"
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
report_clock_latency -scenes slow -digits 3 >> $::env(REPORT)
report_clock_latency -scenes fast -digits 3 >> $::env(REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT)
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $::env(REPORT)
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3 >> $::env(REPORT)
puts [exec head -12 $::env(REPORT)]
