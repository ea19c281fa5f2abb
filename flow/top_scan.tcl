# Scan chains of the top's own flip-flops, between u_row0's scan_out and scan_ret_in

source flow/top_kit.tcl
source flow/top_groups.tcl
source flow/spares.tcl
read_top_checkpoint $::env(IN)

set block [ord::get_db_block]
set row_height [ord::microns_to_dbu 3.78]
set chains 4

# the spare cells keep their legalized places from here on
hold_spares

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::block "[$inst getName]_scan"]
  }
  return [$iterm getNet]
}

# A flip-flop has a reset when its RESET_B is driven by logic, not by a tie cell.
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Synchronizers stay out of the chains: both stages of every reset synchronizer, and the first
# stage of every spb_sync with the flip-flop that its output loads. They load their own D
# input while shifting, so they keep synchronizing in both modes.
set synchronizers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set name [$inst getName]
  if {[string match *u_reset_sync.stages* $name]} {
    dict set synchronizers $inst 1
  } elseif {[string match *_sync.stage1* $name]} {
    dict set synchronizers $inst 1
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D"} {
        dict set synchronizers [$iterm getInst] 1
      }
    }
  }
}
dict for {inst value} $synchronizers {
  [$inst findITerm SCD] connect [[$inst findITerm D] getNet]
  puts "[$inst getName] is left out of the chains"
}

# the rest by clock, and on clk by the clock tree's groups
set control_flops {}
foreach cell [all_registers -clock sc_clk] {
  set inst [sta::sta_to_db_inst $cell]
  if {![dict exists $synchronizers $inst]} {
    dict set control_flops $inst 1
  }
}
set members [dict get [clock_groups] members]
set by_group {}
set main_count 0
set spare_count 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [dict exists $synchronizers $inst]} continue
  if {[spare_cell $inst]} {
    incr spare_count
  }
  if {[dict exists $control_flops $inst]} continue
  if {![dict exists $members $inst]} {
    error "scan: [$inst getName] is on neither clk nor sc_clk"
  }
  lassign [centre $inst] x y
  dict lappend by_group [dict get $members $inst] [list $x $y $inst]
  incr main_count
}
set control_count [dict size $control_flops]
puts "$main_count flip-flops on clk, $control_count on sc_clk, $spare_count of them spares,\
  [dict size $synchronizers] synchronizer stages left out"
dict for {group flops} $by_group {
  puts [format "  %-24s %5d flip-flops" $group [llength $flops]]
}

# Chains are the same length to within one. The sc_clk segment goes at the end of chain 0,
# whose strip holds the register front end at the west end of the north band, so that chain
# takes fewer clk flip-flops.
set total [expr {$main_count + $control_count}]
set room {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {($chain + 1) * $total / $chains - $chain * $total / $chains}]
  if {$chain == 0} {
    set length [expr {$length - $control_count}]
  }
  lappend room $length
}

# Chain strips run from west to east. A small group goes whole to the chain whose strip holds
# its middle, and a large one is cut by x into a slice for every chain. The largest group comes
# last and fills each chain to its length.
set all_x [lsort -integer [concat {*}[lmap {group flops} $by_group {lmap flop $flops {lindex $flop 0}}]]]
set strip_edges {}
set first 0
foreach length [lrange $room 0 end-1] {
  incr first $length
  lappend strip_edges [lindex $all_x [expr {$first - 1}]]
}
set small_limit [expr {[tcl::mathfunc::min {*}$room] / 10}]
set segments {}
set large {}
dict for {group flops} $by_group {
  if {[llength $flops] >= $small_limit} {
    lappend large [list [llength $flops] $group]
    continue
  }
  set middle [expr {[tcl::mathfunc::max {*}[lmap flop $flops {lindex $flop 0}]] / 2 +
                    [tcl::mathfunc::min {*}[lmap flop $flops {lindex $flop 0}]] / 2}]
  set chain 0
  while {$chain < $chains - 1 && $middle > [lindex $strip_edges $chain]} {
    incr chain
  }
  dict lappend segments $chain [list $group $flops]
  lset room $chain [expr {[lindex $room $chain] - [llength $flops]}]
}
foreach entry [lsort -integer -index 0 $large] {
  set group [lindex $entry 1]
  set flops [lsort -integer -index 0 [dict get $by_group $group]]
  set count [llength $flops]
  set free [expr [join $room +]]
  set taken 0
  set start 0
  set shares {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    incr taken [lindex $room $chain]
    set end [expr {$chain == $chains - 1 ? $count : int(round(double($count) * $taken / $free))}]
    lappend shares [expr {$end - $start}]
    set start $end
  }
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set share [lindex $shares $chain]
    if {$share > 0} {
      dict lappend segments $chain [list $group [lrange $flops $start [expr {$start + $share - 1}]]]
    }
    lset room $chain [expr {[lindex $room $chain] - $share}]
    incr start $share
  }
}
if {[lsearch -not -exact $room 0] >= 0} {
  error "scan: the groups did not fill the chains evenly, $room flip-flops left over"
}

# Orders flip-flops through bands of 8 rows, crossing each band in turn, from the south or
# from the north, and starting eastward or westward.
proc serpentine {flops northward eastward} {
  set band_height [expr {8 * $::row_height}]
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 1] / $band_height}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$northward} {
    set keys [lreverse $keys]
  }
  set ordered {}
  foreach key $keys {
    set members [lsort -integer -index 0 [dict get $bands $key]]
    if {!$eastward} {
      set members [lreverse $members]
    }
    lappend ordered {*}$members
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc wire_length {ordered} {
  set length 0
  for {set index 1} {$index < [llength $ordered]} {incr index} {
    incr length [distance [lindex $ordered [expr {$index - 1}]] [lindex $ordered $index]]
  }
  return $length
}

# The order of a chain's segments and the way through each one, of least wire from the entry
# back to the exit, by an exact search over the segments (a chain has about eight). The chain
# starts in a group that the partitions' clock is balanced to (the plain registers or those
# behind the clock gates), so the step in from u_row0 needs no latch. Chains that end at u_row0
# end in a segment with a reset.
proc order_segments {segments entry exit end_needs_reset} {
  set count [llength $segments]
  set ways {}
  for {set index 0} {$index < $count} {incr index} {
    set flops [lindex $segments $index 1]
    set options {}
    foreach {northward eastward} {1 1 1 0 0 1 0 0} {
      set ordered [serpentine $flops $northward $eastward]
      lappend options [list $ordered [wire_length $ordered]]
    }
    lappend ways $options
    set with_reset($index) 0
    foreach flop $flops {
      if {[has_reset [lindex $flop 2]]} {
        set with_reset($index) 1
        break
      }
    }
  }
  set starts [concat [lsearch -all -index 0 $segments clock_registers] [lsearch -all -index 0 $segments clock_gates]]
  if {[llength $starts] == 0} {
    error "scan: a chain has no flip-flop on the partitions' clock balance"
  }

  # cost(mask,last,way) is the least wire of a path from the entry through the segments in
  # mask, ending with segment last crossed the given way
  foreach start $starts {
    foreach way {0 1 2 3} {
      lassign [lindex $ways $start $way] ordered length
      set cost([expr {1 << $start}],$start,$way) [expr {[distance $entry [lindex $ordered 0]] + $length}]
      set from([expr {1 << $start}],$start,$way) ""
    }
  }
  for {set mask 1} {$mask < (1 << $count)} {incr mask} {
    for {set last 0} {$last < $count} {incr last} {
      foreach way {0 1 2 3} {
        if {![info exists cost($mask,$last,$way)]} continue
        set exit_point [lindex $ways $last $way 0 end]
        for {set next 0} {$next < $count} {incr next} {
          if {$mask & (1 << $next)} continue
          set next_mask [expr {$mask | (1 << $next)}]
          foreach next_way {0 1 2 3} {
            lassign [lindex $ways $next $next_way] ordered length
            set value [expr {$cost($mask,$last,$way) + [distance $exit_point [lindex $ordered 0]] + $length}]
            if {![info exists cost($next_mask,$next,$next_way)] || $value < $cost($next_mask,$next,$next_way)} {
              set cost($next_mask,$next,$next_way) $value
              set from($next_mask,$next,$next_way) [list $mask $last $way]
            }
          }
        }
      }
    }
  }
  set full [expr {(1 << $count) - 1}]
  set best ""
  for {set last 0} {$last < $count} {incr last} {
    if {$end_needs_reset && !$with_reset($last)} continue
    foreach way {0 1 2 3} {
      if {![info exists cost($full,$last,$way)]} continue
      set value [expr {$cost($full,$last,$way) + [distance [lindex $ways $last $way 0 end] $exit]}]
      if {$best eq "" || $value < $best} {
        set best $value
        set state [list $full $last $way]
      }
    }
  }
  if {$best eq ""} {
    error "scan: no order of a chain's segments ends on a flip-flop with a reset"
  }
  set ordered {}
  while {$state ne ""} {
    lassign $state mask last way
    set ordered [linsert $ordered 0 [list [lindex $segments $last 0] [lmap flop [lindex $ways $last $way 0] {lindex $flop 2}]]]
    set state $from($mask,$last,$way)
  }
  return $ordered
}

# A lock-up latch, open while the clock of the flip-flop before it is low, so that the next
# group takes that flip-flop's bit half a cycle late, whichever group's clock comes first. Its
# reset is tied off. It stands beside that flip-flop, which it shares a clock leaf with.
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
proc lockup_latch_after {feeder data chain number} {
  set lockup [odb::dbInst_create $::block $::lockup_master scan_lockup_${chain}_$number]
  set tie [odb::dbInst_create $::block $::tie_master scan_tie_${chain}_$number]
  set tie_net [odb::dbNet_create $::block scan_high_${chain}_$number]
  [$tie findITerm L_HI] connect $tie_net
  [$lockup findITerm RESET_B] connect $tie_net
  [$lockup findITerm GATE_N] connect [[$feeder findITerm CLK] getNet]
  [$lockup findITerm D] connect $data
  lassign [$feeder getLocation] x y
  foreach inst [list $lockup $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $lockup
}

# Each chain enters and leaves the top at u_row0's north edge, and crosses each of its groups
# once.
set row0 [$block findInst u_row0]
set order_file [open $::env(CHAINS) w]
puts $order_file "# chain position instance (position 0 is next to u_row0's scan_out)"
set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [[$row0 findITerm "scan_out\[$chain\]"] getAvgXY] found pins_x pins_y
  set entry_point [list $pins_x $pins_y]
  if {$chain == 0} {
    set control_x 0
    set control_y 0
    foreach inst [dict keys $control_flops] {
      lassign [centre $inst] x y
      incr control_x $x
      incr control_y $y
    }
    set exit_point [list [expr {$control_x / $control_count}] [expr {$control_y / $control_count}]]
  } else {
    set exit_point $entry_point
  }
  set ordered [order_segments [dict get $segments $chain] $entry_point $exit_point [expr {$chain != 0}]]

  # Scan_out is read in func mode too, so the chain ends on a flip-flop with a reset, which
  # is known from reset on. The nearest one to the end of the last segment is moved there.
  if {$chain != 0} {
    set last_flops [lindex $ordered end 1]
    for {set index [expr {[llength $last_flops] - 1}]} {$index >= 0} {incr index -1} {
      if {[has_reset [lindex $last_flops $index]]} break
    }
    set last [lindex $last_flops $index]
    lset ordered end 1 [concat [lreplace $last_flops $index $index] [list $last]]
  }

  # the chain's own part of u_row0's return path comes apart from its scan_out
  set previous [[$row0 findITerm "scan_out\[$chain\]"] getNet]
  set return_pin [$row0 findITerm "scan_ret_in\[$chain\]"]
  $return_pin disconnect

  set position 0
  set flop_count 0
  set crossings 0
  set feeder ""
  set path {}
  foreach segment $ordered {
    lassign $segment group flops
    if {$feeder ne ""} {
      set lockup [lockup_latch_after $feeder $previous $chain [incr crossings]]
      set previous [output_net $lockup Q]
      puts $order_file "$chain $position [$lockup getName]"
      incr position
    }
    lappend path "$group [llength $flops]"
    foreach inst $flops {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst Q]
      puts $order_file "$chain $position [$inst getName]"
      incr position
      incr flop_count
    }
    set feeder [lindex $flops end]
  }
  set last $feeder

  # The sc_clk flip-flops in order of distance from the lock-up latch, and ending on one that
  # has a reset.
  if {$chain == 0} {
    set lockup [lockup_latch_after $feeder $previous $chain [incr crossings]]
    set previous [output_net $lockup Q]
    puts $order_file "$chain $position [$lockup getName]"
    incr position
    lassign [centre $feeder] x y
    set segment {}
    foreach inst [dict keys $control_flops] {
      lassign [centre $inst] flop_x flop_y
      lappend segment [list [expr {abs($flop_x - $x) + abs($flop_y - $y) + [has_reset $inst] * 1000000000}] $inst]
    }
    foreach entry [lsort -integer -index 0 $segment] {
      set inst [lindex $entry 1]
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst Q]
      puts $order_file "$chain $position [$inst getName]"
      incr position
      incr flop_count
    }
    lappend path "sc_clk [llength $segment]"
    set last [lindex $segment end 1]
  }
  $return_pin connect $previous
  incr latches $crossings

  lassign [centre $last] x y
  puts [format "chain %d: %d flip-flops, %d lock-up latches, ends on %s at (%.0f, %.0f) um" $chain $flop_count \
    $crossings [$last getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  puts "  groups in order: [join $path {, }]"
}
close $order_file
puts "$latches lock-up latches in the four chains"

# the lock-up latches and their ties need legal places
detailed_placement
check_placement -verbose
global_connect

write_db $::env(OUT)
