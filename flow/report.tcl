# Placement report

source flow/kit.tcl
read_checkpoint $::env(IN)
estimate_parasitics -placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set cells 0
set flops 0
set scan_flops 0
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set name [$master getName]
  if {[string match sg13g2_sdf* $name]} { incr scan_flops }
  if {[string match sg13g2_*df* $name]} { incr flops }
  if {[string match sg13g2_*lgcp* $name]} { incr gates }
}

set slow [sta::find_scene slow]
set report [open $::env(OUT) w]
puts $report "Placed $::env(DESIGN), slow corner, ideal clocks, from [file tail $::env(IN)]"
puts $report ""
puts $report [format "%-34s %s" "core" [format "%.2f x %.2f um" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]]
puts $report [format "%-34s %d" "cells" $cells]
puts $report [format "%-34s %d (%d scan)" "flip-flops" $flops $scan_flops]
puts $report [format "%-34s %d" "clock gates" $gates]
puts $report [format "%-34s %.0f um2" "cell area" $cell_area]
puts $report [format "%-34s %.1f%%" "utilization (cells over core)" [expr {100 * $cell_area / $core_area}]]
puts $report [format "%-34s %s ns" "worst setup slack" [sta::format_time [sta::worst_slack_scene $slow max] 3]]
puts $report [format "%-34s %s ns" "total negative setup slack" [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 3]]
close $report

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $::env(OUT)

# pins without their names, which would hide the edges at this scale
save_image -width 1000 -display_option {{Shape Types/Pin Names} false} $::env(IMAGE)
