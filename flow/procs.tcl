# Steps that the row and the top run alike

proc report_slacks {title} {
  puts $title
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
}

# synthesized netlist, without ABC's buffers, which repair puts back only where placed wires
# need them
proc read_netlist {netlist design} {
  read_verilog $netlist
  link_design $design
  set_wire_models
  set_dont_use $::dont_use_cells
  read_sdc $::env(SDC)

  set buffers_before [llength [get_cells -filter "ref_name =~ sg13g2_buf_*" *]]
  remove_buffers
  set buffers_after [llength [get_cells -filter "ref_name =~ sg13g2_buf_*" *]]
  puts "Removed [expr {$buffers_before - $buffers_after}] of $buffers_before buffers from synthesis"
}

# IHP's scan_replace crashes once the power grid is in, so the scan flip-flops are swapped in
# at the floorplan. The scan data pins stay open until the chains are stitched.
proc replace_scan_cells {scan_enable} {
  scan_replace
  foreach inst [[ord::get_db_block] getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable ne "NULL" && [$enable getNet] eq "NULL"} {
      $enable connect $scan_enable
    }
  }
}

# one tie cell for each load, placed later beside it
proc split_ties {} {
  set cell_library [get_name [get_property [lindex [get_lib_cells sg13g2_tielo] 0] library]]
  repair_tie_fanout -separation 2 $cell_library/sg13g2_tielo/L_LO
  repair_tie_fanout -separation 2 $cell_library/sg13g2_tiehi/L_HI
}

proc tie_net {tie} {
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "tie cell [$tie getName] has no output"
}

# After placement (at both levels), tied pins of the same value share a tie cell within one
# square of side um,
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
    # held tie cells (the spare clusters' own, once held in place) keep their pins
    if {[$inst isFixed]} continue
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

# Tracks follow the cells' grid of 0.48 um across and 0.42 um along on Metal1 to Metal5, and
# the kit's own pitches above. The tech LEF's defaults miss the cell pins and slow the router.
proc make_cell_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# no TopMetal1 strap in the clock lane over the partitions
proc check_clock_lane {block centre} {
  set lane_left [expr {$centre - $::clock_lane_width / 2}]
  set lane_right [expr {$centre + $::clock_lane_width / 2}]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
        set left [ord::dbu_to_microns [$box xMin]]
        set right [ord::dbu_to_microns [$box xMax]]
        if {$left < $lane_right && $right > $lane_left} {
          error "power grid: a $net_name strap at $left to $right um lies in the clock lane ($lane_left to $lane_right um)"
        }
      }
    }
  }
  puts [format "Clock lane %.2f to %.2f um is clear of TopMetal1" $lane_left $lane_right]
}

proc save_stage {} {
  global_connect
  report_design_area
  write_db $::env(OUT)
}

proc report_repaired {} {
  report_slacks "after repair:"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Parasitics of the routed wires at every corner. Extraction drops the router's patches from
# the database, so it runs once that is written. The kit's reference rules are nominal, and the
# slow and fast corners scale their capacitance by 1.12 and 0.88, the spread of the kit's
# other rule sets.
proc write_corner_spefs {prefix nominal_name {read 0}} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef ${prefix}_$nominal_name.spef
  set handle [open ${prefix}_$nominal_name.spef]
  set nominal [read $handle]
  close $handle
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set handle [open ${prefix}_$corner.spef w]
    puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $handle
    if {$read} {
      read_spef -corner $corner ${prefix}_$corner.spef
    }
  }
}

proc detail_route_stage {report_dir} {
  if {![grt::have_routes]} {
    error "detailed routing: $::env(IN) has no global routes"
  }
  detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $report_dir/route_maze.log \
    -drc_report_iter_step 5 -verbose 1
  check_antennas -report_file $report_dir/route_antennas.rpt
  report_design_area
  write_db $::env(OUT)
  write_corner_spefs $report_dir/route nominal
}

# master, location and orientation of every cell, to find what a repair changed
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# The nets of every new, resized or moved cell lose their wires, so the router takes them again.
proc unroute_changed {block before} {
  set changed 0
  set nets {}
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "repair changed $changed cells, [dict size $nets] nets are routed again"
}

# Each round places diodes where the routed wires still break the rule and routes again.
proc antenna_rounds {report_dir args} {
  set rounds 0
  while {[check_antennas] > 0 && $rounds < 3} {
    repair_antennas {*}$args
    check_placement -verbose
    detailed_route -output_drc $report_dir/antenna_route_drc.rpt -verbose 1
    incr rounds
  }
  check_antennas -report_file $report_dir/final_antennas.rpt
}

# plain fill, since the kit's decap cells break M1.b
proc fill_rows {} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
}

proc write_finals {} {
  write_db $::env(OUT)
  write_def $::env(DEF)
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(NETLIST)
}

proc report_final_paths {report} {
  report_clock_latency -scenes slow -digits 3 >> $report
  report_clock_latency -scenes fast -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $report
  report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3 >> $report
}

proc report_after_tree {} {
  puts [format "mean clock arrival: slow %.3f ns, fast %.3f ns" [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
  report_clock_latency -scenes slow -digits 3
  report_clock_latency -scenes fast -digits 3
  report_slacks "after the tree:"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
