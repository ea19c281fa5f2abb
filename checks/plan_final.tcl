# Utilization, channels and outline of a level's final database

read_db $::env(IN)
set level $::env(DESIGN)
set block [ord::get_db_block]
set failures {}
set report [open $::env(OUT) w]

proc say {text} {
  puts $text
  puts $::report $text
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box_area {box} {
  return [expr {[um [$box dx]] * [um [$box dy]]}]
}

switch $level {
  spb_row { set utilization_target 54.0 }
  spb_top { set utilization_target 52.0 }
  default {
    say "PLAN FINAL FAIL: no targets for $level"
    exit 1
  }
}
set utilization_tolerance 2.0
set channel_limit 30.0
set aspect_target 2.3
set aspect_tolerance 0.01

# Utilization: cells over the core without fill, decap or taps. At the top the
# banks count as cells and the partitions leave the core.
set core [$block getCoreArea]
set core_area [box_area $core]
set cell_area 0.0
set cell_count 0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[$master getName] eq "spb_row"} {
    lappend partitions $inst
    set outline [$inst getBBox]
    set core_area [expr {$core_area - [um [$outline getDX]] * [um [$outline getDY]]}]
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr cell_count
}
set utilization [expr {100.0 * $cell_area / $core_area}]
say [format "utilization %.2f%%: %d cells and macros of %.1f um2 over %.1f um2 of core" \
  $utilization $cell_count $cell_area $core_area]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  lappend failures [format "utilization %.2f%% is more than %.0f points from %.0f%%" \
    $utilization $utilization_tolerance $utilization_target]
} else {
  say [format "PLAN FINAL PASS: utilization %.2f%% within %.0f points of %.0f%%" \
    $utilization $utilization_tolerance $utilization_target]
}

# Channels between the stacked partitions, south to north
if {$level eq "spb_top"} {
  if {[llength $partitions] != 4} {
    lappend failures "[llength $partitions] instances of spb_row, not 4"
  }
  set stack [lsort -command {apply {{a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
  }}} $partitions]
  set widest 0.0
  for {set i 1} {$i < [llength $stack]} {incr i} {
    set below [lindex $stack [expr {$i - 1}]]
    set above [lindex $stack $i]
    set channel [um [expr {[[$above getBBox] yMin] - [[$below getBBox] yMax]}]]
    say [format "channel between %s and %s: %.2f um" [$below getName] [$above getName] $channel]
    if {$channel < 0 || $channel > $channel_limit} {
      lappend failures [format "channel between %s and %s is %.2f um, not 0 to %.0f um" \
        [$below getName] [$above getName] $channel $channel_limit]
    }
    set widest [expr {max($widest, $channel)}]
  }
  if {[llength $stack] > 1 && $widest <= $channel_limit} {
    say [format "PLAN FINAL PASS: channels at most %.2f um, limit %.0f um" $widest $channel_limit]
  }
} else {
  say "channels: $level holds no partition"
}

# Outline, north the short edge
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$height / $width}]
say [format "outline %.2f by %.2f um, 1:%.4f" $width $height $aspect]
if {$level eq "spb_top"} {
  if {abs($aspect - $aspect_target) > $aspect_tolerance} {
    lappend failures [format "outline is 1:%.4f, not 1:%.1f with north the short edge" $aspect $aspect_target]
  } else {
    say [format "PLAN FINAL PASS: outline 1:%.4f with north the short edge" $aspect]
  }
} else {
  say "the outline of $level is set by the top's core width and is not held to 1:$aspect_target"
}

foreach failure $failures {
  say "PLAN FINAL FAIL: $failure"
}
close $report
exit [expr {[llength $failures] > 0}]
