# Top level placement report: floorplan figures, slow-corner setup with ideal clocks, worst
# paths, picture

source flow/top_kit.tcl
read_top_checkpoint $::env(IN)
estimate_parasitics -placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
proc microns {value} {
  return [ord::dbu_to_microns $value]
}
proc box_area {box} {
  return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

# cells, banks and partitions
set cells 0
set cell_area 0.0
set bank_area 0.0
set partition_area 0.0
set partitions {}
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq "spb_row"} {
    set partition_area [expr {$partition_area + $area}]
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    set bank_area [expr {$bank_area + $area}]
    lappend banks $inst
  } elseif {![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [box_area $core]
set top_area [expr {$core_area - $partition_area}]

# Channels are the gaps between vertically adjacent macros that overlap in x.
proc gap_below {upper instances} {
  set upper_box [$upper getBBox]
  set gap ""
  foreach inst $instances {
    set box [$inst getBBox]
    if {$inst eq $upper || [$box xMax] <= [$upper_box xMin] || [$box xMin] >= [$upper_box xMax]} continue
    if {[$box yMax] > [$upper_box yMin]} continue
    set distance [microns [expr {[$upper_box yMin] - [$box yMax]}]]
    if {$gap eq "" || $distance < $gap} {
      set gap $distance
    }
  }
  return $gap
}

set report [open $::env(OUT) w]
puts $report "Placed $::env(DESIGN), slow corner, ideal clocks, from [file tail $::env(IN)]"
puts $report ""
puts $report [format "%-44s %.2f x %.2f um (1:%.3f)" "die" [microns [$die dx]] [microns [$die dy]] \
  [expr {double([$die dy]) / [$die dx]}]]
puts $report [format "%-44s %.2f x %.2f um (%.0f um2)" "core" [microns [$core dx]] [microns [$core dy]] $core_area]
puts $report [format "%-44s %d, %.0f um2" "partitions" [llength $partitions] $partition_area]
puts $report [format "%-44s %d, %.0f um2" "banks" [llength $banks] $bank_area]
puts $report [format "%-44s %d, %.0f um2" "top cells" $cells $cell_area]
puts $report [format "%-44s %.1f%%" "top utilization (cells and banks over the" \
  [expr {100 * ($cell_area + $bank_area) / $top_area}]]
puts $report [format "%-44s %.0f um2)" "  core outside the partitions," $top_area]

puts $report ""
puts $report "Channels"
foreach upper {u_row0 u_row1 u_row2} lower {u_row1 u_row2 u_row3} {
  set upper_box [[$block findInst $upper] getBBox]
  set lower_box [[$block findInst $lower] getBBox]
  puts $report [format "  %-42s %.2f um" "$upper to $lower" [microns [expr {[$upper_box yMin] - [$lower_box yMax]}]]]
}
set field_bottom ""
foreach bank $banks {
  set y [microns [[$bank getBBox] yMin]]
  if {$field_bottom eq "" || $y < $field_bottom} {
    set field_bottom $y
  }
}
puts $report [format "  %-42s %.2f um" "u_row0 to the lowest banks" \
  [expr {$field_bottom - [microns [[[$block findInst u_row0] getBBox] yMax]]}]]
foreach bank [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $banks] {
  if {[$bank getOrient] ni {R0 MY}} continue
  set gap [gap_below $bank $banks]
  if {$gap ne ""} {
    puts $report [format "  %-42s %.2f um" "pin channel under [string map {\\ {}} [$bank getName]]" $gap]
  }
}

# Port registers from the north edge, and read-data registers from their bank's pin edge
set north_inputs [get_ports {adc_* fit_req_valid fit_req_col* fit_req_index* fit_req_count fit_event_done}]
set north_outputs [get_ports {fit_req_ready fit_rsp_* fit_event_ready}]
set port_registers [concat [get_fanout -flat -only_cells -endpoints_only -from $north_inputs] \
                      [get_fanin -flat -only_cells -startpoints_only -to $north_outputs]]
set deepest 0.0
foreach cell $port_registers {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set deepest [expr {max($deepest, [microns [expr {[$core yMax] - [$box yMin]}]])}]
}
set farthest 0.0
foreach bank $banks {
  set edge [expr {[$bank getOrient] in {R0 MY} ? [[$bank getBBox] yMin] : [[$bank getBBox] yMax]}]
  foreach cell [get_fanout -flat -only_cells -endpoints_only -from [get_pins -of_objects [get_cells [$bank getName]] -filter "direction == output"]] {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set distance [microns [expr {max(abs([$box yMin] - $edge), abs([$box yMax] - $edge))}]]
    set farthest [expr {max($farthest, $distance)}]
  }
}
puts $report ""
puts $report [format "%-44s %d, all within %.2f um of the north edge" "port registers" [llength $port_registers] $deepest]
puts $report [format "%-44s within %.2f um of their bank's pin edge" "read-data registers" $farthest]

# setup at the slow corner
set slow [sta::find_scene slow]
puts $report ""
puts $report [format "%-44s %s ns" "worst setup slack" [sta::format_time [sta::worst_slack_scene $slow max] 3]]
puts $report [format "%-44s %s ns" "total negative setup slack" [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 3]]
puts $report ""
close $report

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end >> $::env(OUT)
report_checks -path_delay max -scenes slow -group_path_count 3 -sort_by_slack -fields {slew capacitance fanout} -digits 3 >> $::env(OUT)

# cells and macros only: at this scale the grid and the pin names hide everything else
save_image -width 600 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Shape Types/Pin Names} false} $::env(IMAGE)
