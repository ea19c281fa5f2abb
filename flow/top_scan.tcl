# Scan chains of the top's own flip-flops, between u_row0's scan_out and scan_ret_in

source flow/top_kit.tcl
read_top_checkpoint $::env(IN)

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [ord::microns_to_dbu 3.78]
set chains 4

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

# the rest by clock
set control_flops {}
foreach cell [all_registers -clock sc_clk] {
  set inst [sta::sta_to_db_inst $cell]
  if {![dict exists $synchronizers $inst]} {
    dict set control_flops $inst 1
  }
}
set main_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [dict exists $synchronizers $inst] || [dict exists $control_flops $inst]} continue
  lassign [centre $inst] x y
  lappend main_flops [list $x $y $inst]
}
foreach cell [all_registers -clock clk -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  dict set on_main_clock $inst 1
}
foreach flop $main_flops {
  if {![dict exists $on_main_clock [lindex $flop 2]]} {
    error "scan: [[lindex $flop 2] getName] is on neither clk nor sc_clk"
  }
}
puts "[llength $main_flops] flip-flops on clk, [dict size $control_flops] on sc_clk, [dict size $synchronizers] synchronizer stages left out"

# Orders flip-flops through bands of band_rows rows, crossing each band in turn, from the south
# or from the north.
proc serpentine {flops northward} {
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
  set eastward 1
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

# The sc_clk segment goes at the end of chain 0, whose strip holds the register front end at
# the west end of the north band. That chain takes fewer clk flip-flops, so that all four
# chains are the same length to within one.
set control_count [dict size $control_flops]
set total [expr {[llength $main_flops] + $control_count}]
set by_x [lsort -integer -index 0 $main_flops]
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {($chain + 1) * $total / $chains - $chain * $total / $chains}]
  if {$chain == 0} {
    set length [expr {$length - $control_count}]
  }
  dict set strips $chain [lrange $by_x $first [expr {$first + $length - 1}]]
  incr first $length
}

# Each chain enters and leaves the top at u_row0's north edge. Chains 1 to 3 run north through
# the half of their strip nearer those pins and come back south through the other half, so
# that each ends near where it began. Chain 0 runs north only and ends at its sc_clk segment.
set row0 [$block findInst u_row0]
lassign [[$row0 findITerm "scan_out\[0\]"] getAvgXY] found pins_x pins_y
set order_file [open $::env(CHAINS) w]
puts $order_file "# chain position instance (position 0 is next to u_row0's scan_out)"
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set clock_net [[$block findBTerm clk] getNet]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [dict get $strips $chain]
  if {$chain == 0} {
    set ordered [serpentine $strip 1]
  } else {
    set half [expr {[llength $strip] / 2}]
    set west [lrange $strip 0 [expr {$half - 1}]]
    set east [lrange $strip $half end]
    if {abs([lindex $west end 0] - $pins_x) < abs([lindex $east 0 0] - $pins_x)} {
      set ordered [concat [serpentine $west 1] [serpentine $east 0]]
    } else {
      set ordered [concat [serpentine $east 1] [serpentine $west 0]]
    }
  }
  set ordered [lmap flop $ordered {lindex $flop 2}]

  # Scan_out is read in func mode too, so the chain ends on a flip-flop with a reset, which
  # is known from reset on. The nearest one to the end of the order is moved there.
  if {$chain != 0} {
    for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
      if {[has_reset [lindex $ordered $index]]} break
    }
    if {$index < 0} {
      error "scan: chain $chain has no flip-flop with a reset"
    }
    set last [lindex $ordered $index]
    set ordered [concat [lreplace $ordered $index $index] [list $last]]
  }

  # the chain's own part of u_row0's return path comes apart from its scan_out
  set entry [[$row0 findITerm "scan_out\[$chain\]"] getNet]
  set return_pin [$row0 findITerm "scan_ret_in\[$chain\]"]
  $return_pin disconnect

  set previous $entry
  set position 0
  foreach inst $ordered {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst Q]
    puts $order_file "$chain $position [$inst getName]"
    incr position
  }

  if {$chain == 0} {
    # Lockup latch, open while clk is low, so that the sc_clk segment takes the last clk
    # flip-flop's bit half a cycle late. Its reset is tied off.
    set lockup [odb::dbInst_create $block $lockup_master scan_lockup_0]
    set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_0]
    set tie_net [odb::dbNet_create $block scan_lockup_high_0]
    [$tie findITerm L_HI] connect $tie_net
    [$lockup findITerm RESET_B] connect $tie_net
    [$lockup findITerm GATE_N] connect $clock_net
    [$lockup findITerm D] connect $previous
    set previous [output_net $lockup Q]
    puts $order_file "$chain $position [$lockup getName]"
    incr position

    # The sc_clk flip-flops in order of distance from the lockup latch, and ending on one
    # that has a reset.
    lassign [centre [lindex $ordered end]] x y
    foreach inst [list $lockup $tie] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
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
    }
    set last [lindex $segment end 1]
  }
  $return_pin connect $previous

  lassign [centre $last] x y
  puts [format "chain %d: %d cells, ends on %s at (%.0f, %.0f) um" $chain $position [$last getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $order_file

# the lockup latch and its tie need legal places
detailed_placement
check_placement -verbose
global_connect

write_db $::env(OUT)
