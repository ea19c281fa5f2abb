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

proc tie_net {tie} {
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "tie cell [$tie getName] has no output"
}

# After placement, tied pins of the same value share a tie cell within one square of side um,
# and each tie cell moves to the centre of its pins for the legalization that follows. The pins
# are grouped by where they are, not by where global placement left their tie cells, since a
# tie cell with one load is pulled by nothing but density and can end up far from it (one in
# the north band once served two banks' BIST pins 350 um apart). The other tie cells go.
#
# The timer skips constant nets, so the load is summed here. A group starts at the westernmost
# pin left and takes the pin nearest its centre, up to max_loads, while the pins' capacitance at
# slow and a wire allowance stay within the tie cell's max_capacitance at slow. A partition pin
# brings the partition's own net, about 90 fF at u_row3's unused point inputs, so one tie cell
# serves three of them at most. The allowance is the star from the centre to each pin plus
# 10 um for legalization, at the signal wire's capacitance times the slow extraction's 1.12,
# and doubled because routes come out up to twice as long as placed.
proc share_ties {max_loads side} {
  set block [ord::get_db_block]
  set size [ord::microns_to_dbu $side]
  set slow [sta::find_scene slow]
  set wire_per_dbu [expr {[est::wire_signal_capacitance $slow] * 1.12 * 2 * 1e-6 / [ord::microns_to_dbu 1]}]
  set stub [ord::microns_to_dbu 10]
  if {$wire_per_dbu <= 0} {
    error "share_ties: no wire model is set"
  }

  # max_capacitance of each tie cell at slow, or the library's default
  set liberty_path $::cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  set handle [open $liberty_path]
  set liberty [read $handle]
  close $handle
  if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} $liberty]
      || ![regexp {default_max_capacitance\s*:\s*([0-9.eE+-]+)} $liberty -> default]} {
    error "share_ties: $liberty_path gives no default_max_capacitance in pF"
  }
  set limits {}
  foreach master {sg13g2_tielo sg13g2_tiehi} {
    set start [string first "cell ($master)" $liberty]
    if {$start < 0} {
      error "share_ties: $liberty_path has no $master"
    }
    set body [string range $liberty $start [string first "cell (" $liberty [expr {$start + 1}]]]
    set limit $default
    regexp {max_capacitance\s*:\s*([0-9.eE+-]+)} $body -> limit
    dict set limits $master [expr {$limit * 1e-12}]
  }

  # tied pins by value and square, with their capacitance at slow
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
      set cell [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]]
      set port [expr {$cell eq "NULL" ? "NULL" : [$cell find_liberty_port [[$iterm getMTerm] getName]]}]
      if {$port eq "NULL"} {
        error "share_ties: no Liberty pin for [$iterm getName]"
      }
      dict lappend buckets [list $master [expr {$x / $size}] [expr {$y / $size}]] \
        [list $iterm $x $y [$port capacitance $slow max]]
    }
  }

  # groups within the fanout and capacitance limits
  set kept 0
  set worst 0.0
  set worst_net ""
  dict for {key loads} $buckets {
    set master [lindex $key 0]
    set limit [dict get $limits $master]
    set loads [lsort -integer -index 1 $loads]
    while {[llength $loads] > 0} {
      set group [lrange $loads 0 0]
      set loads [lrange $loads 1 end]
      lassign [lindex $group 0] iterm sum_x sum_y pins
      set load [expr {$pins + $stub * $wire_per_dbu}]
      while {[llength $group] < $max_loads && [llength $loads] > 0} {
        set n [llength $group]
        set best -1
        set index 0
        foreach candidate $loads {
          lassign $candidate iterm x y
          set distance [expr {abs($x * $n - $sum_x) + abs($y * $n - $sum_y)}]
          if {$best < 0 || $distance < $nearest} {
            set best $index
            set nearest $distance
          }
          incr index
        }
        set candidate [lindex $loads $best]
        lassign $candidate iterm x y capacitance
        set centre_x [expr {($sum_x + $x) / ($n + 1)}]
        set centre_y [expr {($sum_y + $y) / ($n + 1)}]
        set star $stub
        foreach member [concat $group [list $candidate]] {
          lassign $member iterm member_x member_y
          set star [expr {$star + abs($member_x - $centre_x) + abs($member_y - $centre_y)}]
        }
        set trial [expr {$pins + $capacitance + $star * $wire_per_dbu}]
        if {$trial > $limit} break
        lappend group $candidate
        set loads [lreplace $loads $best $best]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set pins [expr {$pins + $capacitance}]
        set load $trial
      }

      set ties [dict get $pool $master]
      if {[llength $ties] == 0} {
        error "share_ties: more groups of $master pins than tie cells"
      }
      set tie [lindex $ties 0]
      dict set pool $master [lrange $ties 1 end]
      incr kept
      set net [tie_net $tie]
      foreach member $group {
        set iterm [lindex $member 0]
        if {[$iterm getNet] ne $net} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      if {$load > $limit} {
        puts [format "share_ties: %s alone is estimated at %.1f fF against %.0f fF" \
          [[lindex $group 0 0] getName] [expr {$load * 1e15}] [expr {$limit * 1e15}]]
      }
      if {$load > $worst} {
        set worst $load
        set worst_net "[$net getName] ([llength $group] loads)"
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
  puts [format "The heaviest tie net is %s, estimated at %.1f fF at slow" $worst_net [expr {$worst * 1e15}]]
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
# their routes straight over the banks, where over a thousand gcells overflow.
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
