# Port registers under their pins and bank cells in their channels, placed and fixed
# before global placement

# row pieces that lie in a box, each as {y x_min x_max orientation} in database units
proc row_pieces {x1 y1 x2 y2} {
  set pieces {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y1 || [$box yMax] > $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} continue
    lappend pieces [list [$box yMin] [expr {max([$box xMin], $x1)}] [expr {min([$box xMax], $x2)}] [$row getOrient]]
  }
  return $pieces
}

# Places each cell at the free place nearest to its target, in the rows of a box. Cells go in
# order of target x, and of name where targets share an x, because the timer lists fanin and
# fanout cells in an order that changes from one session to the next. Each row fills from the
# west, so a cell never lands on another. A cell keeps free room beside it, so that the rows
# end at about the given density and ties, buffers and hold delays can still sit next to it.
proc place_near {targets box density} {
  lassign $box x1 y1 x2 y2
  set fronts {}
  foreach piece [row_pieces $x1 $y1 $x2 $y2] {
    lassign $piece y low high orientation
    lappend fronts [list $y $low $high $orientation $low]
  }
  set site [ord::microns_to_dbu $::site_width]
  set half_row [expr {[ord::microns_to_dbu $::row_height] / 2}]
  set order {}
  dict for {inst target} $targets {
    lappend order [list [lindex $target 0] [$inst getName] $inst]
  }
  foreach entry [lsort -integer -index 0 [lsort -index 1 $order]] {
    set inst [lindex $entry 2]
    lassign [dict get $targets $inst] target_x target_y
    set width [[$inst getMaster] getWidth]
    set room [expr {int(ceil($width / $density / $site)) * $site}]
    set best ""
    set index 0
    foreach front $fronts {
      lassign $front y low high orientation next
      set ideal [expr {$low + int(round(($target_x - $width / 2 - $low) / double($site))) * $site}]
      set x [expr {max($next, $ideal)}]
      if {$x + $width <= $high} {
        set cost [expr {abs($x - $ideal) + abs($y + $half_row - $target_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $index $x $y $orientation]
        }
      }
      incr index
    }
    if {$best eq ""} {
      error "register placement: no room for [$inst getName]"
    }
    lassign $best cost index x y orientation
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lset fronts $index 4 [expr {$x + $room}]
  }
}

# Cells without a target of their own (registers behind a mux) take the mean target of the
# neighbours on their nets that have one.
proc fill_targets {targets cells} {
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $cells {
      if {[dict exists $targets $inst]} continue
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && [dict exists $targets $neighbour]} {
            lappend xs [lindex [dict get $targets $neighbour] 0]
            lappend ys [lindex [dict get $targets $neighbour] 1]
          }
        }
      }
      if {[llength $xs] > 0} {
        dict set targets $inst [list [mean $xs] [mean $ys]]
      }
    }
  }
  return $targets
}

proc mean {values} {
  set sum 0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

proc pin_x {bterm} {
  lassign [$bterm getFirstPinLocation] found x y
  return $x
}

# Port registers are the first registers behind the clk-domain inputs of the north edge and
# the last ones before its outputs. Each sits under the pins it serves, so that together they
# form one band along the edge and can later hang on one early branch of the clock tree.
set north_inputs [get_ports {adc_* fit_req_valid fit_req_col* fit_req_index* fit_req_count fit_event_done}]
set north_outputs [get_ports {fit_req_ready fit_rsp_* fit_event_ready}]
set core_top_dbu [ord::microns_to_dbu $core_top]
set port_xs {}
foreach port $north_inputs {
  set x [pin_x [$block findBTerm [get_full_name $port]]]
  foreach cell [get_fanout -flat -only_cells -endpoints_only -from $port] {
    dict lappend port_xs [sta::sta_to_db_inst $cell] $x
  }
}
foreach port $north_outputs {
  set x [pin_x [$block findBTerm [get_full_name $port]]]
  foreach cell [get_fanin -flat -only_cells -startpoints_only -to $port] {
    dict lappend port_xs [sta::sta_to_db_inst $cell] $x
  }
}
set targets {}
dict for {inst xs} $port_xs {
  dict set targets $inst [list [mean $xs] $core_top_dbu]
}

# A band of twice the rows needed is offered, and 40% of the rows that fill is left free for
# the port buffers and the tie cells, which global placement puts beside them.
set band_density 0.6
set band_rows [to_rows [expr {2 * [cell_area [dict keys $targets]] / $band_density / $core_width}]]
set band_bottom [expr {$core_top - $band_rows * $row_height}]
place_near $targets [list [$core xMin] [ord::microns_to_dbu $band_bottom] [$core xMax] $core_top_dbu] $band_density
set low $core_top
foreach inst [dict keys $targets] {
  set low [expr {min($low, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
}
puts [format "Port registers: %d fixed under their pins, down to %.2f um from the north edge" \
  [dict size $targets] [expr {$core_top - $low}]]

# Bank cells face their own bank's pins, on the channel's north side for the upper bank of a
# pair and on its south side for the lower one. Their tie cells are left to global placement.
set placed_cells 0
dict for {pair span} $channels {
  lassign $span channel_bottom channel_top
  foreach {first x1 x2} [list 0 $core_left $spine_left 8 $spine_right $core_right] {
    set targets {}
    set cells {}
    foreach column [list [expr {$first + 2 * $pair}] [expr {$first + 2 * $pair + 1}]] {
      set bank [dict get $bank_by_column $column]
      set pin_y [ord::microns_to_dbu [dict get $pin_edges $column]]
      foreach inst [dict get $channel_cells [$bank getName]] {
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        lappend cells $inst
        set xs {}
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL"} continue
          foreach other [$net getITerms] {
            if {[$other getInst] eq $bank} {
              lappend xs [lindex [$other getAvgXY] 1]
            }
          }
        }
        if {[llength $xs] > 0} {
          dict set targets $inst [list [mean $xs] $pin_y]
        }
      }
    }
    # The channel was sized at the top's utilization with its ties and hold delays, which
    # come later, so the cells placed now are spread to 70% of the rows they use.
    set targets [fill_targets $targets $cells]
    place_near $targets [list [ord::microns_to_dbu $x1] [ord::microns_to_dbu $channel_bottom] \
      [ord::microns_to_dbu $x2] [ord::microns_to_dbu $channel_top]] 0.7
    incr placed_cells [dict size $targets]
  }
}
puts "Bank channels: $placed_cells cells fixed beside their banks' pins"
