# Spare cell clusters of the top

source flow/spares.tcl

# cells and banks over the core outside the partitions, in percent
proc top_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set free [expr {double([$core dx]) * [$core dy]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getName] eq "spb_row"} {
      set free [expr {$free - $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      set used [expr {$used + $area}]
    }
  }
  return [expr {100.0 * $used / $free}]
}

# Channel mouths: the spine's end of every channel between two banks of a flank, 100 um into
# the spine and 20 um beyond the channel's rows, in database units {x1 y1 x2 y2}.
proc bank_channel_mouths {} {
  set block [ord::get_db_block]
  lassign [bank_field] spine_left spine_right
  set depth [ord::microns_to_dbu 100]
  set margin [ord::microns_to_dbu 20]
  set die_right [[$block getDieArea] xMax]
  set flanks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "spb_row"} continue
    set box [$inst getBBox]
    dict lappend flanks [expr {[$box xMax] <= $spine_left ? "west" : "east"}] [list [$box yMin] [$box yMax]]
  }
  set mouths {}
  dict for {flank spans} $flanks {
    set spans [lsort -integer -index 0 $spans]
    for {set index 1} {$index < [llength $spans]} {incr index} {
      set below [lindex $spans [expr {$index - 1}] 1]
      set above [lindex $spans $index 0]
      if {$above - $below < $margin} continue
      if {$flank eq "west"} {
        lappend mouths [list 0 [expr {$below - $margin}] [expr {$spine_left + $depth}] [expr {$above + $margin}]]
      } else {
        lappend mouths [list [expr {$spine_right - $depth}] [expr {$below - $margin}] $die_right [expr {$above + $margin}]]
      }
    }
  }
  return $mouths
}

# About 1% of the synthesized cells, in clusters of the cells that spare_cluster makes. One
# cluster stands beside each bank in the spine, a third of the spine's width in from its edge
# and so clear of the channel mouths. The others go to the squares of about 150 um in the north
# band that hold the most cells of the fit port, pairing, register front end (u_cfg.u_sc) and
# master, top registers, event control and ADC station, the densest square of each unit first.
# The front end's cluster stands among its registers and takes sc_clk. Any other cluster takes
# sc_clk when most of the eight flip-flops nearest to it do, clk otherwise. Call right after
# global placement, so that legalization takes the clusters with the rest.
proc place_top_spares {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign [bank_field] spine_left spine_right field_bottom field_top
  set utilization_before [top_utilization]

  # cluster count, from the synthesis report beside the stage's database
  set report [file join [file dirname $::env(OUT)] synth_report.txt]
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {![regexp -line {^all cells\s+(\d+)} $text -> cells]} {
    error "spares: $report gives no count of all cells"
  }
  set cluster_cells [expr {[llength $::spare_cells] / 2}]
  set count [expr {max(1, int(round(0.01 * $cells / $cluster_cells)))}]

  # beside the banks in the spine
  set sites {}
  set spine_width [expr {$spine_right - $spine_left}]
  set bank_rows {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "spb_row"} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $spine_left} {
      lappend bank_rows [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set side 1
  foreach y [lsort -integer $bank_rows] {
    if {[llength $sites] >= $count} break
    lappend sites [list [expr {$spine_left + $side * $spine_width / 3}] $y spine]
    set side [expr {3 - $side}]
  }

  # the north band's busiest squares
  set units {u_fit_port u_pair u_cfg.u_sc u_cfg u_regs u_event_ctrl u_adc_station}
  set band_height [expr {[$core yMax] - $field_top}]
  set pitch [ord::microns_to_dbu 150]
  set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
  set rows [expr {max(1, round(double($band_height) / $pitch))}]
  set square_width [expr {[$core dx] / $columns}]
  set square_height [expr {$band_height / $rows}]
  set squares {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {$y < $field_top || [[$inst getMaster] isBlock]} continue
    set unit [lindex [split [$inst getName] .] 0]
    if {[string match u_cfg.u_sc.* [$inst getName]]} {
      set unit u_cfg.u_sc
    }
    if {$unit ni $units} continue
    set key [list [expr {min($columns - 1, ($x - [$core xMin]) / $square_width)}] \
                  [expr {min($rows - 1, ($y - $field_top) / $square_height)}]]
    dict lappend squares $key [list $x $y $unit]
  }
  set taken {}
  foreach unit $units {
    set best ""
    dict for {key members} $squares {
      set own [llength [lsearch -all -index 2 $members $unit]]
      if {$own > 0 && ($best eq "" || $own > $best_count) && ![dict exists $taken $key]} {
        set best $key
        set best_count $own
      }
    }
    if {$best ne ""} {
      dict set taken $best $unit
    }
  }
  set busiest [lsort -integer -decreasing -stride 2 -index 1 \
    [concat {*}[lmap key [dict keys $squares] {list $key [llength [dict get $squares $key]]}]]]
  foreach {key size} $busiest {
    if {[dict size $taken] + [llength $sites] >= $count} break
    if {![dict exists $taken $key]} {
      dict set taken $key ""
    }
  }
  # the register front end's cluster stands among the sc_clk registers
  set control {}
  set control_x 0
  set control_y 0
  foreach cell [all_registers -clock sc_clk] {
    set inst [sta::sta_to_db_inst $cell]
    dict set control $inst 1
    lassign [$inst getLocation] x y
    incr control_x $x
    incr control_y $y
  }
  dict for {key unit} $taken {
    if {$unit eq "u_cfg.u_sc" && [dict size $control] > 0} {
      lappend sites [list [expr {$control_x / [dict size $control]}] [expr {$control_y / [dict size $control]}] $unit]
      continue
    }
    set members [dict get $squares $key]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    if {$unit eq ""} {
      set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing \
        [concat {*}[lmap name $units {list $name [llength [lsearch -all -index 2 $members $name]]}]]] 0]
    }
    lappend sites [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $unit]
  }

  # no cluster in a channel mouth
  set mouths [bank_channel_mouths]
  foreach site $sites {
    lassign $site x y
    foreach mouth $mouths {
      lassign $mouth x1 y1 x2 y2
      if {$x + [ord::microns_to_dbu 30] > $x1 && $x < $x2 && $y + [ord::microns_to_dbu 15] > $y1 && $y < $y2} {
        error "spares: a cluster at [ord::dbu_to_microns $x], [ord::dbu_to_microns $y] um falls in a bank channel's mouth"
      }
    }
  }

  # clocks by the nearest flip-flops
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y [dict exists $control $inst]]
  }
  set clock [[$block findBTerm clk] getNet]
  set control_clock [[$block findBTerm sc_clk] getNet]
  set scan_enable [[[$block findInst u_row0] findITerm scan_en_thru] getNet]
  set number 0
  foreach site $sites {
    lassign $site x y unit
    set nearest {}
    foreach flop $flops {
      lassign $flop flop_x flop_y on_control
      lappend nearest [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $on_control]
    }
    set votes 0
    foreach flop [lrange [lsort -integer -index 0 $nearest] 0 7] {
      incr votes [lindex $flop 1]
    }
    set net [expr {$votes > 4 || $unit eq "u_cfg.u_sc" ? $control_clock : $clock}]
    spare_cluster "top_$number" $x $y $net $scan_enable
    puts [format "spare cluster top_%d at (%.0f, %.0f) um, %s, clock %s" $number \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $unit [$net getName]]
    incr number
  }
  puts [format "%d spare clusters for %d synthesized cells; top utilization %.2f%% before them, %.2f%% with them" \
    $number $cells $utilization_before [top_utilization]]
}
