# Top level ECO rounds on the routed wires, then antennas, fill and the finals
#
# Each round's reroute moves what its repair timed, by up to a few tenths of a nanosecond, so
# the stage runs up to three times (ECO_ROUND=1, 2, 3), each on the extracted parasitics of
# the round before. The third writes the finals, and a round that finds nothing to repair only
# fills and writes.

set ::clock_tree_built 1
source flow/top_kit.tcl
set eco_round $::env(ECO_ROUND)
if {$eco_round ni {1 2 3}} {
  error "ECO_ROUND is $eco_round, not 1, 2 or 3"
}
set last_round [expr {$eco_round == 3}]
open_routed_top [file rootname $::env(IN)]
report_slacks "routed, before the ECO:"
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end \
  > [file rootname $::env(OUT)]_before.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end \
  >> [file rootname $::env(OUT)]_before.txt

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set missed [expr {[sta::worst_slack_scene $slow max] < 0 || [sta::worst_slack_scene $slow min] < 0 \
  || [sta::worst_slack_scene $fast min] < 0 || $limits > 0}]
puts "ECO: $limits pins over the slew or capacitance limit, [expr {$missed ? {a round follows} : {nothing to do}}]"

# output pins on the data paths of every endpoint within the margin, at slow
proc violating_path_drivers {margin} {
  set drivers {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $margin -scenes slow] {
    set start [get_full_name [get_property $path_end startpoint]]
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] eq "output"} {
        dict set drivers [get_full_name $pin] $pin
      }
      if {[get_full_name $pin] eq $start} break
    }
  }
  return [dict values $drivers]
}

# A buffer of the given cell beside the driver pin of inst, which takes over every load of its
# net; returns the buffer's output pin.
proc buffer_beside {inst pin cell name net_name} {
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
  insert_buffer -buffer_cell $cell -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name $net_name
  return [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
}

# A repair by sizes alone reads about 0.4 ns better than its routes, where the worst paths are
# long nets of the pairing datapath driven by gates of size 1 or 2, for which the kit has no
# larger size. Such a driver gets a buffer
# beside it that takes over its loads, when the net's extracted load is over 30 fF per unit of
# drive strength. A buffer, inverter or flip-flop over 12 fF per unit gets the next size.
proc strengthen_drivers {margin} {
  set block [ord::get_db_block]
  set slow [sta::find_scene slow]
  set upsized 0
  set buffered 0
  foreach pin [violating_path_drivers $margin] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set cell [[$inst getMaster] getName]
    if {![regexp {_(\d+)$} $cell -> strength]} continue
    set load [sta::Net_capacitance $net $slow max]
    if {[regexp {^sg13g2_(buf|inv|sdfrbpq)_} $cell]} {
      set stronger [stronger_cell $cell]
      if {$load > 12e-15 * $strength && $stronger ne ""} {
        replace_cell [get_cells [$inst getName]] $stronger
        incr upsized
      }
    } elseif {$load > 30e-15 * $strength} {
      incr buffered
      buffer_beside $inst $pin sg13g2_buf_8 eco${::eco_round}_buffer_$buffered eco${::eco_round}_net_$buffered
    }
  }
  puts "weak drivers on violating paths: $upsized upsized, $buffered buffered"
}

# Drivers of nets over the slew or capacitance limit. The resizer's repair_design sees no
# parasitics on the nets that it builds on a routed database, and it counts the antenna diodes
# as fanout, so its own fanout buffers can end up as size 1 on nearly 1 pF. Here a buffer or
# inverter that drives such a net gets
# its largest size, and any other driver a sg13g2_buf_16 beside it that takes over its loads.
proc electrical_drivers {} {
  set drivers {}
  set report $::report_dir/eco${::eco_round}_electrical.txt
  report_check_types -max_slew -max_capacitance -violators > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      error "ECO: no pin $name, read from the slew and capacitance report"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name $driver] $driver
    }
  }
  if {$::eco_round >= 2} {
    foreach driver [near_capacitance_limit $::capacitance_margin] {
      dict set drivers [get_full_name $driver] $driver
    }
  }
  return [dict values $drivers]
}

# The timer counts a pin over its capacitance limit only when it is over by more than its
# tolerance of 1e-15 in SI units, one femtofarad, which sign-off does not, and the last round's
# reroute, antenna diodes and fill come after its check. So the rounds after the first
# also take every driver whose net is loaded at slow to within capacitance_margin of its limit, the
# kit's max_capacitance of the driving pin at slow. Tie cells are left out, since their nets
# are constants that neither the timer nor sign-off checks, and check-tie-load holds them to
# their limit.
set capacitance_margin 0.03
proc capacitance_limits {} {
  set liberty $::cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  set file [open $liberty]
  set text [read $file]
  close $file
  if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} $text]} {
    error "ECO: $liberty does not give capacitance in pF"
  }
  if {![regexp {default_max_capacitance\s*:\s*([0-9.eE+-]+)} $text -> default]} {
    error "ECO: no default_max_capacitance in $liberty"
  }
  set limits [dict create default [expr {$default * 1e-12}]]
  set cell ""
  set pin ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set limits $cell/$pin [expr {$value * 1e-12}]
    }
  }
  return $limits
}

proc near_capacitance_limit {margin} {
  set limits [capacitance_limits]
  set slow [sta::find_scene slow]
  set near {}
  set clock_pins 0
  foreach db_net [[ord::get_db_block] getNets] {
    if {[$db_net getSigType] in {POWER GROUND}} continue
    foreach iterm [$db_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [string match sg13g2_tie* [$master getName]]} continue
      set key [$master getName]/[[$iterm getMTerm] getName]
      set limit [expr {[dict exists $limits $key] ? [dict get $limits $key] : [dict get $limits default]}]
      set pin [sta::find_pin [$iterm getName]]
      if {$pin eq "" || $pin eq "NULL"} {
        error "ECO: the timer has no pin [$iterm getName]"
      }
      set load [sta::Net_capacitance [get_nets -of_objects $pin] $slow max]
      if {$load < (1 - $margin) * $limit} continue
      set line [format "%s (%s) drives %.1f fF against its limit of %.0f fF" [get_full_name $pin] \
        [$master getName] [expr {$load * 1e15}] [expr {$limit * 1e15}]]
      # A clock net keeps its tree's buffers; such a pin is only reported.
      if {[$db_net getSigType] eq "CLOCK"} {
        puts "$line, a clock net left to its tree"
        incr clock_pins
        continue
      }
      puts $line
      lappend near $pin
    }
  }
  puts "[llength $near] drivers (and $clock_pins of clock nets) within [expr {round($margin * 100)}]% of\
    their capacitance limit at slow"
  return $near
}

proc strengthen_electrical {} {
  set block [ord::get_db_block]
  set ::electrical_before {}
  set upsized 0
  set buffered 0
  foreach pin [electrical_drivers] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set cell [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $cell]} {
      set strongest $cell
      while {[set next [stronger_cell $strongest]] ne ""} {
        set strongest $next
      }
      lappend ::electrical_before $pin
      if {$strongest ne $cell} {
        replace_cell [get_cells [$inst getName]] $strongest
        incr upsized
        continue
      }
    }
    incr buffered
    lappend ::electrical_before \
      [buffer_beside $inst $pin sg13g2_buf_16 eco${::eco_round}_electrical_$buffered \
        eco${::eco_round}_electrical_net_$buffered]
  }
  puts "drivers of nets over the slew or capacitance limit: $upsized upsized, $buffered buffered"
}

# A net still over the limit with the strongest driver is over because of its own wire, such
# as a select that reaches the multiplexers of several banks along the spine. A sg13g2_buf_16 at
# the centre of its loads takes them over, which halves the wire behind each driver. The
# timer keeps the old extracted wire on a net whose driver changed, so it can't tell whether
# the strongest size was enough: every net that was over the limit before the ECO and whose
# loads span more than split_span um is split as well, because a buf_16 alone can leave over
# 3 ns of slew at the far end of a millimetre of records data.
set split_span 400
proc split_long_nets {candidates} {
  set block [ord::get_db_block]
  set split 0
  set drivers {}
  foreach pin [concat [electrical_drivers] $candidates] {
    dict set drivers [get_full_name $pin] $pin
  }
  foreach pin [dict values $drivers] {
    set net [get_nets -quiet -of_objects $pin]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 0} continue
    set points {}
    foreach load $loads {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
      lassign [[$inst findITerm [get_property $load lib_pin_name]] getAvgXY] found x y
      lappend points [list $x $y]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$span < $::split_span} continue
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    incr split
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco${::eco_round}_split_$split -net_name eco${::eco_round}_split_net_$split
  }
  puts "nets over the slew or capacitance limit with the strongest driver: $split split at the centre of their loads"
}

# Registers on the pairing unit's early clocks (clock_selects, clock_tilt) that sit on a port
# path, as the first or last flip-flop of a scan chain can: sign-off holds a port register to
# 0.5 ns of the mean clock arrival, and such a register can come about 0.6 ns early. Such
# a register moves to the nearest leaf of the registers' tree that has room, and both clock
# nets are routed again. The groups are told by register name as well as by clock net, since
# a far register hangs on a clock_reach_* buffer of its own.
proc port_registers_on_early_clocks {} {
  set block [ord::get_db_block]
  set ports {}
  foreach port [get_ports -quiet {scan_in* scan_out* adc_* fit_* cfg_* reg_*}] {
    dict set ports [get_full_name $port] 1
  }
  set found {}
  foreach inst [$block getInsts] {
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL"} continue
    set clock_net [[$clk getNet] getName]
    set name [$inst getName]
    if {![string match *clock_selects* $clock_net] && ![string match *clock_tilt* $clock_net]
        && ![string match "u_pair.*tangent*" $name] && ![string match {u_pair.[ab]_select*} $name]} continue
    set cell [get_cells [$inst getName]]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set starts [get_fanin -flat -startpoints_only -to $inputs]
    set ends [get_fanout -flat -endpoints_only -from $outputs]
    foreach point [concat $starts $ends] {
      if {[dict exists $ports [get_full_name $point]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Registers on a port path whose clock comes more than margin ns after the mean clock arrival
# at slow, and that hang on another tree than the registers'. The last flip-flop of a scan chain
# can be a bank writer's register, whose tree runs about 0.5 ns late (g_bank[15].u_bank.write
# before scan_out[2], 0.524 ns in run 040). Such a register moves to the registers' tree as the
# early ones do.
proc port_registers_on_late_clocks {margin} {
  set registers {}
  set inputs [get_ports -quiet {scan_in* adc_* fit_* cfg_* reg_*} -filter "direction == input"]
  foreach pin [get_fanout -flat -endpoints_only -from $inputs] {
    if {![$pin is_top_level_port]} {
      dict set registers [sta::sta_to_db_inst [$pin instance]] 1
    }
  }
  set outputs [get_ports -quiet {scan_out* adc_* fit_* cfg_* reg_*} -filter "direction == output"]
  foreach pin [get_fanin -flat -startpoints_only -to $outputs] {
    if {![$pin is_top_level_port]} {
      dict set registers [sta::sta_to_db_inst [$pin instance]] 1
    }
  }
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival clk slow]
  set found {}
  foreach inst [dict keys $registers] {
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL"} continue
    if {[string match *_clock_registers [[$clk getNet] getName]]} continue
    set pin [sta::find_pin [$clk getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk slow]} continue
    set late [expr {[dict get $times clk slow] * 1e9 - $mean}]
    if {$late > $margin} {
      puts [format "%s is a port register %.3f ns after the mean clock arrival" [$inst getName] $late]
      lappend found $inst
    }
  }
  return $found
}

proc move_to_register_tree {insts} {
  set block [ord::get_db_block]
  set leaves {}
  foreach leaf [$block getInsts] {
    if {![string match clkbuf_leaf_*_clock_registers [$leaf getName]]} continue
    set net [[$leaf findITerm X] getNet]
    lappend leaves [list $leaf $net]
  }
  set moved 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set best ""
    foreach pair $leaves {
      lassign $pair leaf net
      if {[llength [$net getITerms]] > 8} continue
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "no leaf of the registers' tree has room for [$inst getName]"
      continue
    }
    set clk [$inst findITerm CLK]
    set old [$clk getNet]
    foreach net [list $old $best] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    $clk disconnect
    $clk connect $best
    puts [format "%s moves from %s to %s (%.1f um away)" [$inst getName] [$old getName] [$best getName] \
      [ord::dbu_to_microns $best_distance]]
    incr moved
  }
  return $moved
}

# The first chain ends at scan_out[0] behind the top's own scan segment in the sc_clk domain,
# which sign-off's shift mode holds against the main clock's mean arrival. Its hold at fast
# can miss by about 0.35 ns, with 3 ns of setup to spare at slow, so a chain of delay cells
# (about 0.26 ns each at fast and 0.7 ns at slow) goes in front of the port's output buffer.
proc delay_scan_out {port cells} {
  set net [get_nets $port]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set buffer [get_cells -of_objects $driver]
  set inst [sta::sta_to_db_inst $buffer]
  lassign [$inst getLocation] x y
  set front $buffer
  for {set cell 1} {$cell <= $cells} {incr cell} {
    set input [get_pins -of_objects $front -filter "direction == input"]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $input \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_scan_out_delay_$cell -net_name eco_scan_out_delay_net_$cell
    set front [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
  }
  puts "$cells delay cells in front of [get_full_name $buffer], which drives $port"
}

# Signal nets that have pins to connect and no wire: those that unroute_changed has just cleared.
proc unrouted_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

# The incremental global route sees only the tracks that the routed wires leave free, and sends
# a rerouted net far round a column whose vertical tracks are all taken (a 220 um net can get
# over a millimetre of wire). The detailed router sees the real tracks. So each rerouted net
# also gets a guide over its pins' bounding box on every signal layer, beside its global route,
# and the detailed router takes the shorter path wherever one is free. The detailed router can
# stop in its guide-tile iterations (vector::_M_fill_insert) on a guide over 100 um both ways,
# so such nets keep their global route alone; should the router still stop, it runs again
# without these guides. The guides leave the database once it is routed, so that each round
# starts from the global router's guides.
set pin_guide_width [ord::microns_to_dbu 100]
proc guide_over_pins {block nets} {
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set die [$block getDieArea]
  set layers {}
  set bottom [[$tech findLayer Metal2] getRoutingLevel]
  set top [[$tech findLayer $::env(TOP_LAYER)] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $bottom && [$layer getRoutingLevel] <= $top} {
      lappend layers $layer
    }
  }
  set guided 0
  set wide 0
  set guides {}
  foreach net $nets {
    if {[llength [$net getGuides]] == 0} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    # from the gcell line at or below the lowest pin to the one above the highest
    set low_x [lindex $grid_x [lsearch -bisect -integer $grid_x [tcl::mathfunc::min {*}$xs]]]
    set low_y [lindex $grid_y [lsearch -bisect -integer $grid_y [tcl::mathfunc::min {*}$ys]]]
    set high_x [lindex $grid_x [expr {[lsearch -bisect -integer $grid_x [tcl::mathfunc::max {*}$xs]] + 1}]]
    set high_y [lindex $grid_y [expr {[lsearch -bisect -integer $grid_y [tcl::mathfunc::max {*}$ys]] + 1}]]
    if {$high_x eq ""} { set high_x [$die xMax] }
    if {$high_y eq ""} { set high_y [$die yMax] }
    if {min($high_x - $low_x, $high_y - $low_y) > $::pin_guide_width} {
      incr wide
      continue
    }
    set box [odb::Rect pin_box $low_x $low_y $high_x $high_y]
    foreach layer $layers {
      lappend guides [odb::dbGuide_create $net $layer $layer $box 0]
    }
    incr guided
  }
  puts "$guided rerouted nets also guided over their pins' bounding box, $wide left to their global route"
  return $guides
}

# A flip-flop or latch that the clock tree left on a branch net of a tree, not on a leaf, sees
# that net's transition, which can be 200 ps at typical against the 150 ps limit, and a leaf
# with room can be half a millimetre away. Such a clock pin gets a buffer of its own beside
# it, which brings its transition to about 40 ps at slow.
set branch_sink_slew 0.21
proc buffer_branch_sinks {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    foreach pin_name {CLK GATE GATE_N} {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {![string match clknet_* [$net getName]]} continue
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq "" || ![string match clkbuf_* [$driver getName]] \
          || [string match clkbuf_leaf_* [$driver getName]]} continue
      # Small gated trees drive their flip-flops from branch nets by design; only a pin over
      # the limit's slow equivalent (150 ps at typical read about 210 ps at slow) is taken.
      set pin [get_pins "[$inst getName]/$pin_name"]
      if {[get_property $pin slew_max] < $::branch_sink_slew} continue
      lassign [$inst getLocation] x y
      incr count
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_branch_sink_$count -net_name eco_branch_sink_net_$count
      puts "[$inst getName]/$pin_name on [$net getName] behind [$driver getName] gets a buffer of its own"
    }
  }
  return $count
}

# The resizer sizes and swaps pins, on the extracted wires of every net it leaves alone and on
# estimates for the nets it changes. It can't rebuffer or clone, since both build on global
# routes, which a routed database read back holds only in part (RSZ-0074). repair_design mends
# slew and capacitance only, because its default wire length would buffer the banks' nets,
# which run unbuffered from global placement on.
if {$eco_round >= 2 && !$missed && [llength [near_capacitance_limit $capacitance_margin]] > 0} {
  puts "ECO: drivers near their capacitance limit, a round follows"
  set missed 1
}
if {!$missed && [llength [port_registers_on_late_clocks 0.4]] > 0} {
  puts "ECO: port registers on late clocks, a round follows"
  set missed 1
}
if {$missed} {
  remove_fillers
  set before [cell_states $block]
  global_route -start_incremental
  grt::set_congestion_iterations 3

  move_to_register_tree [concat [port_registers_on_early_clocks] [port_registers_on_late_clocks 0.4]]
  if {$eco_round == 1} {
    delay_scan_out {scan_out[0]} 3
    buffer_branch_sinks
  }
  strengthen_electrical
  split_long_nets $::electrical_before
  strengthen_drivers 0.05
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -skip_buffering \
    -skip_gate_cloning
  repair_timing -hold -hold_margin 0.05 -skip_buffer_removal
  report_repaired

  # Only new and resized cells move, so the others keep their wires.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # With its neighbours locked, the legalizer can leave an upsized cell on top of a new one
  # (DPL-0005). A second pass with every cell free moves only
  # what still overlaps, and the nets of whatever moved are routed again below.
  if {[catch {check_placement -verbose}]} {
    detailed_placement
    check_placement -verbose
  }
  unroute_changed $block $before
  set rerouted [unrouted_nets $block]

  global_route -end_incremental -allow_congestion -congestion_report_file [file rootname $::env(OUT)]_congestion.rpt
  set pin_guides [guide_over_pins $block $rerouted]
  if {[catch {detailed_route -output_drc [file rootname $::env(OUT)]_route_drc.rpt -verbose 1} message]} {
    puts "ECO: detailed routing with the pin guides stopped ($message); it runs again on the global routes alone"
    foreach guide $pin_guides {
      odb::dbGuide_destroy $guide
    }
    set pin_guides {}
    detailed_route -output_drc [file rootname $::env(OUT)]_route_drc.rpt -verbose 1
  }
  foreach guide $pin_guides {
    odb::dbGuide_destroy $guide
  }
}

# Each round places diodes where the routed wires still break the rule and routes again.
# Jumpers are left out, because each one reroutes a long net through the gcells that kept their
# overflow, and that incremental route did not end at global routing.
grt::set_congestion_iterations 3
antenna_rounds $report_dir -iterations 3 -diode_only -allow_congestion

# A round before the last hands its routed database and parasitics to the next.
if {!$last_round} {
  write_db $::env(OUT)
  write_corner_spefs [file rootname $::env(OUT)] typ 1
  report_slacks "after round $eco_round, extracted:"
  report_check_types -max_slew -max_capacitance -violators
  exit
}
fill_rows

# The obstructions beside the partitions steered routing only. They have no layer in the GDS,
# so they leave the database before it is written.
set die [$block getDieArea]
set obstructions 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
    odb::dbObstruction_destroy $obstruction
    incr obstructions
  }
}
puts "$obstructions routing obstructions removed"

write_finals
write_corner_spefs [file rootname $::env(OUT)] typ 1
source flow/top_final_report.tcl
