# Top level views: the kit and the SRAMs, and the row partition's abstract and timing models

source flow/kit.tcl
source flow/plan.tcl

# the spine's repeater spacing in the bus plan
set spine_repeater_spacing 400

read_lef $::env(ROW_VIEWS)/spb_row.lef
read_liberty -corner slow $::env(ROW_VIEWS)/spb_row_slow.lib
read_liberty -corner fast $::env(ROW_VIEWS)/spb_row_fast.lib

# A checkpoint as flow/kit.tcl reads it. The scan enable that the partitions hand on is
# left free like scan_en, so that its nets are buffered and shift paths get hold repair.
proc read_top_checkpoint {odb} {
  read_checkpoint $odb
  unset_case_analysis [get_pins u_row*/scan_en_thru]
  set_false_path -setup -through [get_pins u_row*/scan_en_thru]
}

# A buffer beside each partition input whose net comes from more than 40 um away. It drives
# only that pin and sits on the pin's side of the partition edge.
proc buffer_partition_inputs {} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 40]
  set offset [ord::microns_to_dbu 8]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "spb_row"} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver $other }
      }
      if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      lassign [$driver getAvgXY] found driver_x driver_y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
      set y [expr {$y >= [$box yMax] ? $y + $offset : $y - $offset}]
      incr count
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [sta::find_pin [$iterm getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name partition_input_$count -net_name partition_input_$count
    }
  }
  puts "$count partition inputs get a buffer beside their pin"
}

proc tie_net {tie} {
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "tie cell [$tie getName] has no output"
}

# After placement, one tie cell serves up to max_loads placed pins of the same value that lie
# within one square of side um, the kit's fanout limit of 8 at most, and moves to the centre
# of its pins for the legalization that follows. The pins are grouped by where they are, not
# by where global placement left their tie cells: a tie cell with one load is pulled by
# nothing but density, and in run 025 one in the north band served two banks' BIST pins
# 350 um apart (slew 1.107 ns against 0.595 ns at the bank's pin). The other tie cells go.
proc share_ties {max_loads side} {
  set block [ord::get_db_block]
  set size [ord::microns_to_dbu $side]
  set pool {}
  set buckets {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master]} continue
    if {[llength [[tie_net $inst] getBTerms]] > 0} continue
    dict lappend pool $master $inst
    foreach iterm [[tie_net $inst] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      dict lappend buckets [list $master [expr {$x / $size}] [expr {$y / $size}]] [list $iterm $x $y]
    }
  }
  set kept 0
  dict for {key loads} $buckets {
    set master [lindex $key 0]
    for {set first 0} {$first < [llength $loads]} {incr first $max_loads} {
      set group [lrange $loads $first [expr {$first + $max_loads - 1}]]
      set ties [dict get $pool $master]
      if {[llength $ties] == 0} {
        error "share_ties: more groups of $master pins than tie cells"
      }
      set tie [lindex $ties 0]
      dict set pool $master [lrange $ties 1 end]
      incr kept
      set net [tie_net $tie]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load iterm x y
        incr sum_x $x
        incr sum_y $y
        if {[$iterm getNet] ne $net} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      set n [llength $group]
      set width [[$tie getMaster] getWidth]
      set height [[$tie getMaster] getHeight]
      $tie setLocation [expr {$sum_x / $n - $width / 2}] [expr {$sum_y / $n - $height / 2}]
      $tie setPlacementStatus PLACED
    }
  }
  set removed 0
  dict for {master ties} $pool {
    foreach tie $ties {
      set net [tie_net $tie]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          error "share_ties: [$iterm getName] is left on an unused tie cell"
        }
      }
      foreach iterm [$tie getITerms] {
        $iterm disconnect
      }
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $tie
      incr removed
    }
  }
  puts "$removed tie cells removed; $kept serve the tied pins, each at the centre of its pins"
}

# spine edges and the bank field's height, in database units
proc bank_field {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set centre [expr {[$die xMax] / 2}]
  set spine_left 0
  set spine_right [$die xMax]
  set bottom [$die yMax]
  set top 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "spb_row"} continue
    set box [$inst getBBox]
    set bottom [expr {min($bottom, [$box yMin])}]
    set top [expr {max($top, [$box yMax])}]
    if {[$box xMax] < $centre} {
      set spine_left [expr {max($spine_left, [$box xMax])}]
    } else {
      set spine_right [expr {min($spine_right, [$box xMin])}]
    }
  }
  return [list $spine_left $spine_right $bottom $top]
}

# whether a cell stands beside the banks, outside the spine
proc beside_banks {inst field} {
  lassign $field spine_left spine_right bottom top
  lassign [$inst getLocation] x y
  return [expr {($x < $spine_left || $x >= $spine_right) && $y >= $bottom && $y < $top}]
}

# Nets with a pin on a bank or on a cell beside one. The bank flanks leave only TopMetal1 for
# vertical wires, so repeaters on these nets, legalized into the channels of other banks, drew
# their routes straight over the banks (run 018: 1,253 gcells of overflow over the east flank).
proc bank_nets {} {
  set block [ord::get_db_block]
  set field [bank_field]
  set nets {}
  foreach inst [$block getInsts] {
    if {![beside_banks $inst $field]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [get_nets [dict keys $nets]]
}

# Design repair with the bus plan's repeater spacing on every net but the banks' own, which
# repair to the slew and capacitance margins alone.
proc repair_with_repeaters {} {
  set nets [bank_nets]
  set_dont_touch $nets
  repair_design -slew_margin 50 -cap_margin 30 -max_wire_length $::spine_repeater_spacing
  unset_dont_touch $nets
  repair_design -slew_margin 50 -cap_margin 30
}

# the next drive strength of a kit cell's function, or "" where the kit has none
proc stronger_cell {cell} {
  if {![regexp {^(sg13g2_.*)_(\d+)$} $cell -> function strength]} {
    return ""
  }
  set best ""
  foreach candidate [get_lib_cells -quiet ${function}_*] {
    set name [get_name $candidate]
    if {![regexp {_(\d+)$} $name -> size] || $size <= $strength} continue
    if {[lsearch -exact $::dont_use_cells $name] >= 0} continue
    if {$best eq "" || $size < $best_size} {
      set best $name
      set best_size $size
    }
  }
  return $best
}

# A routed top for the finish or an ECO round: the database, its routing layers and the
# parasitics of each corner, from files named PREFIX_CORNER.spef. Sets report_dir and block.
proc open_routed_top {spef_prefix} {
  read_top_checkpoint $::env(IN)
  set_routing_layers -signal Metal2-$::env(TOP_LAYER) -clock Metal3-$::env(TOP_LAYER)
  foreach corner {slow fast} {
    read_spef -corner $corner ${spef_prefix}_$corner.spef
  }
  set ::report_dir [file dirname $::env(OUT)]
  set ::block [ord::get_db_block]
}
