# Top level views: the kit and the SRAMs, and the row partition's abstract and timing models

source flow/kit.tcl
source flow/plan.tcl

# the spine's repeater spacing in the bus plan
set spine_repeater_spacing 800

read_lef $::env(ROW_VIEWS)/spb_row.lef
read_liberty -corner slow $::env(ROW_VIEWS)/spb_row_slow.lib
read_liberty -corner fast $::env(ROW_VIEWS)/spb_row_fast.lib

# A checkpoint as flow/kit.tcl reads it. The scan enable that the partitions hand on is
# left free like scan_en, so that its nets are buffered and shift paths get hold repair.
proc read_top_checkpoint {odb} {
  read_checkpoint $odb

  # Wire capacitance per layer that the global routes need to give the flow's extracted load,
  # at each corner. The kit's correlated values put Metal5 at 0.086 fF/um against the 0.174
  # that the spine's buses carry and have no corner, so repair at global route sized the spine's
  # drivers for about two thirds of their routed load. Fitted on the global route lengths and
  # extracted loads of 19,149 nets of a routed top. The command sets both values at once, so
  # the resistance is repeated, TopMetal1's from its sheet resistance and width.
  foreach {corner scale} {slow 1.12 fast 0.88} {
    foreach {layer resistance capacitance} {
      Metal2 2.53519e-3 1.499e-4
      Metal3 1.54329e-3 1.702e-4
      Metal4 6.31424e-4 1.882e-4
      Metal5 6.84051e-4 1.741e-4
      TopMetal1 1.28e-5 1.336e-4
    } {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }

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

# whether a net reaches an input of a partition
proc partition_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "spb_row"} {
      return 1
    }
  }
  return 0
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

# whether a net reaches an input of a partition
proc partition_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "spb_row"} {
      return 1
    }
  }
  return 0
}

# Nets with a pin on a bank or on a cell beside one. The bank flanks leave only TopMetal1 for
# vertical wires, so repeaters on these nets, legalized into the channels of other banks, drew
# their routes straight over the banks, where over a thousand gcells overflow. A net that
# reaches a partition input belongs to the spine and is never one of these, even where it
# also feeds a cell beside the banks (see spine_partition_nets).
proc bank_nets {} {
  set block [ord::get_db_block]
  set field [bank_field]
  set nets {}
  foreach inst [$block getInsts] {
    if {![beside_banks $inst $field]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![partition_net $net]} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [get_nets [dict keys $nets]]
}

# Buffers and inverters beside the banks whose nets reach no bank and no other logic beside
# the banks: the repeaters of nets that only pass the bank field.
proc passing_repeaters {} {
  set field [bank_field]
  set passing {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    if {![beside_banks $inst $field]} continue
    set local 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach pin [$net getITerms] {
        set other [$pin getInst]
        if {$other eq $inst} continue
        if {[[$other getMaster] isBlock] && [[$other getMaster] getName] ne "spb_row"} {
          set local 1
        } elseif {![regexp {^sg13g2_(buf|inv)_} [[$other getMaster] getName]] && [beside_banks $other $field]} {
          set local 1
        }
      }
    }
    if {!$local} {
      lappend passing $inst
    }
  }
  return $passing
}

# the point nearest to (x, y), in database units, where a cell of the given width stands in
# the spine at least 2 um inside its edges
proc into_spine {x y width} {
  lassign [bank_field] spine_left spine_right
  set margin [ord::microns_to_dbu 2.0]
  set x [expr {max($x, $spine_left + $margin)}]
  set x [expr {min($x, $spine_right - $margin - $width)}]
  return [list $x $y]
}

# Moves each repeater of a passing net from the bank channels to the nearer edge of the spine,
# at the same height, and returns how many moved. Legalized into the bank channels, these
# repeaters made the channels' mouths overflow at global route, and their wires ran over the
# banks on TopMetal1.
proc move_passing_repeaters {} {
  set passing [passing_repeaters]
  foreach inst $passing {
    lassign [$inst getLocation] x y
    $inst setLocation {*}[into_spine $x $y [[$inst getMaster] getWidth]]
  }
  return [llength $passing]
}

# Nets that reach a partition input with a pin on a cell beside the banks, by name.
proc partition_nets_beside_banks {} {
  set field [bank_field]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || ![partition_net $net]} continue
    foreach iterm [$net getITerms] {
      if {[beside_banks [$iterm getInst] $field]} {
        lappend found [$net getName]
        break
      }
    }
  }
  return $found
}

# the output and input of a non-inverting buffer beside the banks that drives a net, or ""
proc buffer_beside_banks {net field} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || ![beside_banks $inst $field]} {
      return ""
    }
    return [list $iterm [$inst findITerm A]]
  }
  return ""
}

# Stops the flow where a net that reaches a partition has a pin beside the banks.
proc check_partition_nets {} {
  set left [partition_nets_beside_banks]
  if {[llength $left] > 0} {
    error "[llength $left] partition nets have a pin beside the banks: [lrange $left 0 9]"
  }
}

# Partition nets take their repeaters in the spine, as the bus plan gives them. Global
# placement's timing repair leaves buffers where their loads pull them: in the bank channels
# for a net that runs from the north band past the bank field to a partition, and beside a
# bank for a reset or select net that also feeds a register there. First the repeaters of
# passing nets move into the spine. A partition net that still has a pin beside the banks then
# gets a buffer in the spine of its own that drives its partition inputs alone, so that the
# partitions' branch is a net of its own, which the repair spaces with repeaters. The branch
# starts before the buffers beside the banks that drive the net, at the height of the first
# driver outside them. A partition net left with a pin beside the banks stops the flow.
proc spine_partition_nets {} {
  set block [ord::get_db_block]
  set field [bank_field]
  set width [[[ord::get_db] findMaster sg13g2_buf_4] getWidth]
  set moved [move_passing_repeaters]
  set count 0
  foreach name [partition_nets_beside_banks] {
    set net [$block findNet $name]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "spb_row"} {
        lappend loads [sta::find_pin [$iterm getName]]
        set first $iterm
      }
    }
    # the net before the buffers beside the banks, and its driver
    set tap $net
    while {[set stage [buffer_beside_banks $tap $field]] ne ""} {
      set tap [[lindex $stage 1] getNet]
    }
    set driver ""
    foreach iterm [$tap getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      error "partition net $name has no driving cell"
    }
    lassign [$driver getAvgXY] found x y
    lassign [into_spine $x $y $width] x y
    incr count
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name partition_branch_$count -net_name partition_branch_$count
    if {$tap ne $net} {
      # the new buffer drives the first partition input; its input moves to the tap
      set branch [$first getNet]
      foreach iterm [$branch getITerms] {
        if {[$iterm isOutputSignal]} {
          set input [[$iterm getInst] findITerm A]
          $input disconnect
          $input connect $tap
        }
      }
    }
  }
  check_partition_nets
  puts "$moved repeaters of passing nets moved into the spine, $count partition branches split from nets beside the banks"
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

# Buffers of 1x to 4x that drive a net longer than min_length um (half its bounding box's
# perimeter) become the kit's 8x buffer. repair_design spaces the spine's repeaters for slew
# and capacitance and leaves mostly 4x and some 1x and 2x buffers there, which take about
# 0.3 ns a segment at slow, 0.1 ns more than an 8x buffer on the same wire. The spine takes
# six or seven segments on its way from the ADC station to u_row0, so it took about 2 ns of
# the 1.1 ns that the bus plan gives station and spine. With repeaters every 800 um and 8x
# buffers on nets over 300 um the samples reach u_row0 1.2 ns after the station's outputs at
# global route, and the top's cells take less area than with 4x buffers every 400 um (run 036,
# trial T2); 8x buffers on every net over 150 um at 400 um took two points more (trial T1).
proc strengthen_repeaters {min_length} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $min_length]
  set strong [lindex [get_lib_cells sg13g2_buf_8] 0]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_buf_(1|2|4)$} [[$inst getMaster] getName]]} continue
    if {[$inst isFixed] || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] <= $limit} continue
    replace_cell [sta::find_instance [$inst getName]] $strong
    incr count
  }
  puts "$count repeaters on wires longer than $min_length um became sg13g2_buf_8"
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
