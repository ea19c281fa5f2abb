# Figures of the final top: the top's cells and banks count over the core outside the partitions

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set block [ord::get_db_block]
set core [$block getCoreArea]
set cell_area 0.0
set bank_area 0.0
set partition_area 0.0
set cells 0
set diodes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getName] eq "spb_row"} {
    set partition_area [expr {$partition_area + $area}]
  } elseif {[$master isBlock]} {
    set bank_area [expr {$bank_area + $area}]
  } elseif {![$master isFiller]} {
    if {[$master getType] eq "CORE_ANTENNACELL"} { incr diodes }
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set top_area [expr {$core_area - $partition_area}]

set report [open $::env(REPORT) w]
puts $report "Routed $::env(DESIGN), extracted parasitics (kit reference rules, capacitance x1.12 at slow, x0.88 at fast)"
puts $report ""
puts $report [format "%-38s %d (%d antenna diodes)" "top cells" $cells $diodes]
puts $report [format "%-38s %.0f um2" "top cell area" $cell_area]
puts $report [format "%-38s %.1f%%" "top utilization (cells and banks" [expr {100 * ($cell_area + $bank_area) / $top_area}]]
puts $report [format "%-38s" "  over the core outside the partitions)"]
puts $report [format "%-38s %s ns" "worst setup slack, slow" [sta::format_time [sta::worst_slack_scene $slow max] 3]]
puts $report [format "%-38s %s ns" "total negative setup slack, slow" [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 3]]
puts $report [format "%-38s %s ns" "worst hold slack, slow" [sta::format_time [sta::worst_slack_scene $slow min] 3]]
puts $report [format "%-38s %s ns" "worst hold slack, fast" [sta::format_time [sta::worst_slack_scene $fast min] 3]]
puts $report [format "%-38s slow %.3f ns, fast %.3f ns" "mean clock arrival" [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
close $report
report_final_paths $::env(REPORT)
puts [exec head -14 $::env(REPORT)]
