# Track budget of the bank field: nets that cross the spine and the bank channels against free tracks

read_db $::env(TRACK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Signal layers of the top, each with the share of its free tracks that global routing may
# fill. The shares follow the derating in flow/top_global_route.tcl, Metal2 as in the spine.
set usable_share {Metal2 0.70 Metal3 0.95 Metal4 0.95 Metal5 0.95 TopMetal1 1.00}
set layers [dict keys $usable_share]

# Over the banks global routing leaves far fewer Metal5 tracks than the bank grid does (0 to
# 3 a gcell, where 5 to 11 are free), so they count at 0.15.
set bank_share {Metal2 0.70 Metal3 0.95 Metal4 0.95 Metal5 0.15 TopMetal1 1.00}

# Global routing overflows at a channel filled to 0.90 of these tracks, so a cut may use 0.85
# of them.
set fill_limit 0.85

# A cut is one gcell of the global router wide (15 Metal2 pitches).
set band [ord::microns_to_dbu 7.2]

# banks and their pin edges
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "spb_row" || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set pins_y {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lappend pins_y [lindex [$iterm getAvgXY] 2]
  }
  set pins_north [expr {[tcl::mathop::+ {*}$pins_y] / [llength $pins_y] > ([$box yMin] + [$box yMax]) / 2}]
  regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> column
  set flank [expr {[$box xMax] < $centre ? "W" : "E"}]
  lappend banks [list $flank [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pins_north $column]
}
if {[llength $banks] == 0} {
  puts "TRACK BUDGET FAIL: no placed bank in $::env(TRACK_DB)"
  exit 1
}

# Spine and field. A bank pair is a bank with its pins on its north edge and the next bank
# above it on the same flank with its pins on its south edge. Its region runs from the
# lower bank's south edge to the upper bank's north edge, channel and banks together.
set spine_left [tcl::mathfunc::max {*}[lmap bank $banks {expr {[lindex $bank 0] eq "W" ? [lindex $bank 3] : 0}}]]
set spine_right [tcl::mathfunc::min {*}[lmap bank $banks {expr {[lindex $bank 0] eq "E" ? [lindex $bank 1] : [$die xMax]}}]]
set field_bottom [tcl::mathfunc::min {*}[lmap bank $banks {lindex $bank 2}]]
set field_top [tcl::mathfunc::max {*}[lmap bank $banks {lindex $bank 4}]]
set pairs {}
foreach flank {W E} {
  set column_banks [lsort -integer -index 2 [lsearch -all -inline -index 0 $banks $flank]]
  set flank_pairs {}
  foreach lower [lrange $column_banks 0 end-1] upper [lrange $column_banks 1 end] {
    if {![lindex $lower 5] || [lindex $upper 5]} continue
    lassign $lower -> x1 y1 x2 channel_bottom
    set mouth [expr {$flank eq "W" ? $x2 : $x1}]
    lappend flank_pairs [list $x1 $y1 $x2 [lindex $upper 4] $mouth $channel_bottom [lindex $upper 2] \
      "[lindex $upper 6], [lindex $lower 6]"]
  }
  set number 0
  foreach pair [lsort -integer -decreasing -index 1 $flank_pairs] {
    lappend pairs [list $flank$number {*}$pair]
    incr number
  }
}
puts [format "Spine %.2f to %.2f um, field %.2f to %.2f um, %d bank pairs" [um $spine_left] [um $spine_right] \
  [um $field_bottom] [um $field_top] [llength $pairs]]

# Pin positions of every signal net. On a floorplan most cells are not placed yet. Their pins
# count as outside every bank pair, where that logic will be placed, and play no part in the
# field cuts. Tie cells wait outside the core until they are placed beside their loads, so
# they are left out.
set core [$block getCoreArea]
set spans {}
set pair_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set points {}
  set unplaced 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      lappend points [lrange [$iterm getAvgXY] 1 2]
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= [$core xMin] && $x <= [$core xMax] && $y >= [$core yMin] && $y <= [$core yMax]} {
      lappend points [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend points [list $x $y]
    }
  }
  if {[llength $points] + $unplaced < 2 || [llength $points] == 0} continue
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  lappend spans [list [lindex $ys 0] [lindex $ys end]]

  # Per pair, the pins nearest to and farthest from the mouth. A pin outside the pair counts
  # as in front of the mouth.
  set reach {}
  foreach point $points {
    lassign $point x y
    set found -1
    set index 0
    foreach pair $pairs {
      lassign $pair name x1 y1 x2 y2 mouth
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set found $index
        break
      }
      incr index
    }
    if {$found < 0} continue
    set depth [expr {abs($x - $mouth)}]
    if {[dict exists $reach $found]} {
      lassign [dict get $reach $found] near far count
      dict set reach $found [list [expr {min($near, $depth)}] [expr {max($far, $depth)}] [incr count]]
    } else {
      dict set reach $found [list $depth $depth 1]
    }
  }
  dict for {index depths} $reach {
    lassign $depths near far count
    if {$count < [llength $points] || $unplaced > 0} {
      set near -1
    }
    dict lappend pair_nets $index [list $near $far]
  }
}

# Blockages on the signal layers over the field: the supply nets' wires and vias, the
# banks' obstructions and supply pins, and the block's own routing obstructions
set blockages [dict create]
foreach layer $layers {
  dict set blockages $layer {}
}
set field_x1 [$die xMin]
set field_x2 [$die xMax]
set field_y1 [expr {$field_bottom - $band}]
set field_y2 [expr {$field_top + $band}]
proc add_blockage {layer x1 y1 x2 y2} {
  if {![dict exists $::blockages $layer]} return
  if {$x2 <= $::field_x1 || $x1 >= $::field_x2 || $y2 <= $::field_y1 || $y1 >= $::field_y2} return
  dict lappend ::blockages $layer [list $x1 $y1 $x2 $y2]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        add_blockage [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        add_blockage [[$shape getTechLayer] getName] [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
          [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![$inst isPlaced]} continue
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  set box [$inst getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  foreach shape $shapes {
    set layer [$shape getTechLayer]
    if {$layer eq "NULL"} continue
    set x1 [$shape xMin]
    set y1 [$shape yMin]
    set x2 [$shape xMax]
    set y2 [$shape yMax]
    switch $orient {
      R0 {}
      MX {lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2}
      MY {lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2}
      R180 {
        lassign [list [expr {$width - $x2}] [expr {$width - $x1}] [expr {$height - $y2}] [expr {$height - $y1}]] x1 x2 y1 y2
      }
      default {
        puts "TRACK BUDGET FAIL: [$inst getName] is placed $orient, which this check does not read"
        exit 1
      }
    }
    add_blockage [$layer getName] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}] \
      [expr {[$box xMin] + $x2}] [expr {[$box yMin] + $y2}]
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  add_blockage [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Free tracks of a layer across a cut. A track is lost where a blockage within the cut comes
# closer than the layer's spacing to a wire of minimum width on it.
proc free_tracks {layer_name cut_x1 cut_y1 cut_x2 cut_y2} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set coordinates [$grid getGridY]
    lassign [list 1 3 $cut_y1 $cut_y2] low high from to
  } else {
    set coordinates [$grid getGridX]
    lassign [list 0 2 $cut_x1 $cut_x2] low high from to
  }
  set intervals {}
  foreach rect [dict get $::blockages $layer_name] {
    lassign $rect x1 y1 x2 y2
    if {$x2 <= $cut_x1 || $x1 >= $cut_x2 || $y2 <= $cut_y1 || $y1 >= $cut_y2} continue
    lappend intervals [list [expr {[lindex $rect $low] - $clearance}] [expr {[lindex $rect $high] + $clearance}]]
  }
  set intervals [lsort -integer -index 0 $intervals]
  set free 0
  set next 0
  set reach -1
  foreach coordinate $coordinates {
    if {$coordinate < $from || $coordinate >= $to} continue
    while {$next < [llength $intervals] && [lindex $intervals $next 0] < $coordinate} {
      set reach [expr {max($reach, [lindex $intervals $next 1])}]
      incr next
    }
    if {$coordinate >= $reach} {
      incr free
    }
  }
  return $free
}

# Supply across a cut in one direction: free tracks per layer in the open part (spine or
# channel), the tracks over the banks, and the usable sum of both
proc cut_supply {direction open bank_parts} {
  set supply {}
  set usable 0.0
  set over_banks 0
  foreach layer $::layers {
    if {[[$::tech findLayer $layer] getDirection] ne $direction} continue
    set tracks [free_tracks $layer {*}$open]
    dict set supply $layer $tracks
    set usable [expr {$usable + $tracks * [dict get $::usable_share $layer]}]
    foreach part $bank_parts {
      set tracks [free_tracks $layer {*}$part]
      incr over_banks $tracks
      set usable [expr {$usable + $tracks * [dict get $::bank_share $layer]}]
    }
  }
  dict set supply banks $over_banks
  dict set supply usable [expr {int(floor($usable * $::fill_limit))}]
  return $supply
}

# one line of the table, and the verdict on it
set failures {}
proc report_cut {name position demand supply} {
  set cells {}
  foreach layer [concat $::layers banks] {
    lappend cells [expr {[dict exists $supply $layer] ? [dict get $supply $layer] : "--"}]
  }
  set usable [dict get $supply usable]
  set ratio [expr {double($demand) / max($usable, 1)}]
  set verdict [expr {$demand > $usable ? "FAIL" : "pass"}]
  puts [format "%-18s %-18s %5d %6s %6s %6s %6s %9s %6s %6d %5.2f  %s" $name $position $demand {*}$cells \
    $usable $ratio $verdict]
  if {$demand > $usable} {
    lappend ::failures "$name needs $demand tracks at $position um, $usable usable"
  }
}

puts ""
puts "Track budget of $::env(TRACK_DB), cuts of [format %.1f [um $band]] um"
puts [format "%-18s %-18s %5s %6s %6s %6s %6s %9s %6s %6s %5s" cut "position (um)" nets {*}$layers banks \
  usable ratio]

# Field, across every bank row at its middle: the spine, and TopMetal1 over the banks
foreach level [lsort -integer -decreasing -unique [lmap bank $banks {lindex $bank 2}]] {
  set row_banks [lsearch -all -inline -index 2 $banks $level]
  set middle [expr {($level + [lindex $row_banks 0 4]) / 2}]
  set y1 [expr {$middle - $band / 2}]
  set y2 [expr {$middle + $band / 2}]
  set demand 0
  foreach span $spans {
    if {[lindex $span 0] < $y1 && [lindex $span 1] > $y2} {
      incr demand
    }
  }
  set supply [cut_supply VERTICAL [list $spine_left $y1 $spine_right $y2] \
    [list [list [$core xMin] $y1 $spine_left $y2] [list $spine_right $y1 [$core xMax] $y2]]]
  set columns [join [lsort -integer [lmap bank $row_banks {lindex $bank 6}]] ", "]
  report_cut "field, banks $columns" [format "y %.1f-%.1f" [um $y1] [um $y2]] $demand $supply
}

# Bank pairs, cut by cut from the mouth: the channel, and Metal5 over both banks
set index 0
foreach pair $pairs {
  lassign $pair name x1 y1 x2 y2 mouth channel_bottom channel_top columns
  set nets [expr {[dict exists $pair_nets $index] ? [dict get $pair_nets $index] : {}}]
  set worst {}
  set worst_ratio -1.0
  for {set near 0} {$near + $band <= $x2 - $x1} {incr near $band} {
    set far [expr {$near + $band}]
    set demand 0
    foreach depths $nets {
      if {[lindex $depths 0] < $near && [lindex $depths 1] > $far} {
        incr demand
      }
    }
    if {[string index $name 0] eq "E"} {
      lassign [list [expr {$mouth + $near}] [expr {$mouth + $far}]] cut_x1 cut_x2
    } else {
      lassign [list [expr {$mouth - $far}] [expr {$mouth - $near}]] cut_x1 cut_x2
    }
    set supply [cut_supply HORIZONTAL [list $cut_x1 $channel_bottom $cut_x2 $channel_top] \
      [list [list $cut_x1 $y1 $cut_x2 $channel_bottom] [list $cut_x1 $channel_top $cut_x2 $y2]]]
    set ratio [expr {double($demand) / max([dict get $supply usable], 1)}]
    if {$ratio > $worst_ratio} {
      set worst_ratio $ratio
      set worst [list $cut_x1 $cut_x2 $demand $supply]
    }
  }
  lassign $worst cut_x1 cut_x2 demand supply
  report_cut "$name, banks $columns" [format "x %.1f-%.1f" [um $cut_x1] [um $cut_x2]] $demand $supply
  incr index
}

puts ""
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "TRACK BUDGET FAIL: $failure"
  }
  exit 1
}
puts "TRACK BUDGET PASS"
