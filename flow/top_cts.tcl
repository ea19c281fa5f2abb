# Top level clock tree. A root buffer at the clk pin drives one head for each group of sinks
# (port registers, the top's other registers, the clock gates, the banks) and a trunk down the
# spine with one buffer in each channel for the partitions. After the trees are built, delay
# buffers in front of the heads bring every group to the partitions' registers, whose clock
# arrives at their pin plus the insertion delay that their timing view states.

source flow/top_kit.tcl
source flow/top_groups.tcl
read_top_checkpoint $::env(IN)
estimate_parasitics -placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set row_height [ord::microns_to_dbu 3.78]
set die_centre [expr {[[$block getDieArea] xMax] / 2}]

proc place_at {inst x y} {
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}

# a buffer from one net to a new one, which takes the name
proc add_buffer {name master input x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] "${name}_buffer"]
  set output [odb::dbNet_create $::block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  place_at $inst $x $y
  return $inst
}

proc output_of {inst} {
  return [[$inst findITerm X] getNet]
}

# a delay buffer in front of a clock buffer, beside it
proc delay_in_front {inst name} {
  lassign [$inst getLocation] x y
  set delay [add_buffer $name sg13g2_buf_8 [[$inst findITerm A] getNet] \
    [expr {$x + [[$inst getMaster] getWidth] / 2}] $y]
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect [output_of $delay]
}

# middle of the bounding box of points {x y ...}
proc centre_of_points {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
               [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc centre_of {iterms} {
  return [centre_of_points [lmap iterm $iterms {lrange [$iterm getAvgXY] 1 2}]]
}

# Groups of sinks, each behind a head of its own, as flow/top_groups.tcl finds them
set clocking [clock_groups]
set groups [dict get $clocking groups]
set members [dict get $clocking members]
set partition_pins [dict get $clocking partition_pins]
set gated_nets [dict get $clocking gated_nets]

# Root at the pin, and a head for each group at the middle of its sinks
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
set root [add_buffer clock_root sg13g2_buf_16 $clock_net $pin_x [expr {[$core yMax] - 2 * $row_height}]]
set heads {}
dict for {group iterms} $groups {
  lassign [centre_of $iterms] x y
  set head [add_buffer $group sg13g2_buf_8 [output_of $root] $x $y]
  foreach iterm $iterms {
    $iterm connect [output_of $head]
  }
  dict set heads $group $head
  puts "[format %-24s $group] [llength $iterms] sinks"
}

# Trunk: one buffer where the spine meets the bank field, then one in each channel above a
# partition, which drives that partition's clk pin and the next channel's buffer. The wires
# run down on TopMetal1 over the partitions, where the grid keeps the clock lane clear. The
# channel buffers stand just east of the partitions' pin window. Inside it every Metal2 and
# Metal4 track of the channel carries a feedthrough, and the router took the trunk around the
# partitions rather than through the via stack of a buffer there.
set window_east 0
foreach iterm [[[lindex [dict values $partition_pins] 0] getInst] getITerms] {
  if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
  lassign [$iterm getAvgXY] found x y
  set window_east [expr {max($window_east, $x)}]
}
set trunk_x [expr {$window_east + [ord::microns_to_dbu 10.0]}]
set partitions {}
dict for {name pin} $partition_pins {
  lappend partitions [list [[[$pin getInst] getBBox] yMin] $name]
}
set partitions [lmap entry [lsort -integer -decreasing -index 0 $partitions] {lindex $entry 1}]
set field_top 0
foreach iterm [dict get $groups clock_banks] {
  set field_top [expr {max($field_top, [[[$iterm getInst] getBBox] yMax])}]
}
set trunk [add_buffer clock_trunk sg13g2_buf_16 [output_of $root] $die_centre $field_top]
set previous $trunk
set pin_drivers {}
foreach name $partitions {
  set pin [dict get $partition_pins $name]
  set channel_buffer [add_buffer "clock_trunk_$name" sg13g2_buf_16 [output_of $previous] $trunk_x \
    [expr {[[[$pin getInst] getBBox] yMax] + 3 * $row_height}]]
  set pin_driver [add_buffer "clock_${name}_pin" sg13g2_buf_16 [output_of $channel_buffer] \
    [expr {$trunk_x - [ord::microns_to_dbu 8.0]}] [expr {[[[$pin getInst] getBBox] yMax] + 3 * $row_height}]]
  $pin connect [output_of $pin_driver]
  dict set pin_drivers $name $pin_driver
  set previous $channel_buffer
}

# Liberty allows a fanout of 8 on every net, clocks included, so the leaves are clusters of
# at most 8 sinks. Trees are built below the heads and the gates; the root, the trunk and the
# heads of single gates stay as placed. The names go as one plain string, since a Tcl list
# would brace those with escaped brackets.
set_routing_layers -signal Metal2-$::env(TOP_LAYER) -clock Metal3-$::env(TOP_LAYER)
set_wire_rc -clock -layer Metal4
set tree_nets [list [[$block findBTerm sc_clk] getNet] {*}$gated_nets]
dict for {group iterms} $groups {
  if {[llength $iterms] > 1} {
    lappend tree_nets [output_of [dict get $heads $group]]
  }
}
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}]] \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 100 -repair_clock_nets
set_propagated_clock [all_clocks]
report_cts

# The tree builder leaves a few of its small trees with more than 8 loads on one buffer. Their
# loads are split into groups of 8 by location, each behind a buffer of its own.
set splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y [sta::find_pin [$iterm getName]]]
    }
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set part [lrange $loads $first [expr {$first + 7}]]
    lassign [centre_of_points $part] x y
    incr splits
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap load $part {lindex $load 2}] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_split_$splits -net_name clock_split_$splits
  }
}
puts "$splits buffers split clock nets with more than 8 loads"

# The builder also hangs a few flip-flops on its upper nets, up to 300 um from the driver.
# Routed, one such flip-flop saw 244 ps of slew at typical, over the 150 ps that clocks are
# allowed. Flip-flops more than 100 um from their driver therefore get a buffer of their own
# at their centre. The tree's own buffers stay as built, since a buffer in front of them moved
# whole branches 0.5 ns later.
set far_limit [ord::microns_to_dbu 100]
set stretched 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]] && ![string match clock_split_* [$net getName]]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
      lappend far [list $x $y [sta::find_pin [$iterm getName]]]
    }
  }
  if {[llength $far] == 0} continue
  lassign [centre_of_points $far] x y
  incr stretched
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap load $far {lindex $load 2}] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_reach_$stretched -net_name clock_reach_$stretched
}
puts "$stretched buffers drive flip-flops more than 100 um from their clock driver"
estimate_parasitics -placement

# Mean latency at the slow corner of the registers of each group, and of the partitions'
# registers
proc slow_latency {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [dict get $times clk slow]
}

proc group_means {} {
  set sums {}
  set counts {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $::members $inst]} continue
    set group [dict get $::members $inst]
    dict set sums $group [expr {([dict exists $sums $group] ? [dict get $sums $group] : 0.0) + [dict get $corners slow]}]
    dict incr counts $group
  }
  set means {}
  dict for {group sum} $sums {
    dict set means $group [expr {$sum / [dict get $counts $group]}]
  }
  dict set means clock_trunk [partition_latency]
  return $means
}

# The partition's view states its shortest and longest clock tree path. We take the midpoint,
# as the port budgets do for the top's own registers.
proc view_insertion {} {
  set handle [open $::env(ROW_VIEWS)/spb_row_slow.lib]
  set text [read $handle]
  close $handle
  set values {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {[regexp $pattern $text -> value]} {
      lappend values $value
    }
  }
  if {[llength $values] != 2} {
    return ""
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2 * 1e-9}]
}
set insertion [view_insertion]
if {$insertion eq ""} {
  puts "The partition's timing view states no clock tree path, so the partitions are not balanced."
  set insertion 0.0
}

proc partition_latency {} {
  set sum 0.0
  dict for {name pin} $::partition_pins {
    set sum [expr {$sum + [slow_latency [sta::find_pin "$name/clk"]] + $::insertion}]
  }
  return [expr {$sum / [dict size $::partition_pins]}]
}

proc report_means {title} {
  puts $title
  dict for {group mean} [group_means] {
    puts [format "  %-24s %.3f ns" $group [expr {$mean * 1e9}]]
  }
}
report_means "mean latency at slow, before balancing:"

# Each partition's clk pin is brought to the latest one by delay buffers in front of its pin
# driver, since the trunk passes the partitions one after another and reaches u_row3 over
# half a nanosecond after u_row0.
proc partition_pin_latencies {} {
  set latencies {}
  dict for {name pin} $::partition_pins {
    dict set latencies $name [slow_latency [sta::find_pin "$name/clk"]]
  }
  return $latencies
}

proc delay_partition_pin {name target} {
  set count 0
  while {$count < 30} {
    set missing [expr {$target - [dict get [partition_pin_latencies] $name]}]
    if {$missing < 0.03e-9} break
    incr count
    delay_in_front [dict get $::pin_drivers $name] "clock_${name}_delay_$count"
    estimate_parasitics -placement
  }
  return $count
}

set pin_latencies [partition_pin_latencies]
set latest [tcl::mathfunc::max {*}[dict values $pin_latencies]]
dict for {name latency} $pin_latencies {
  puts "$name clk pin: [delay_partition_pin $name $latest] delay buffers"
}

# Delay buffers go in front of a head until its group reaches the target. The first one gives
# the step, and the rest follow in batches, since each changes the load on the root.
proc delay_group {group target} {
  if {$group eq "clock_trunk"} {
    set head $::trunk
  } else {
    set head [dict get $::heads $group]
  }
  set count 0
  set step ""
  while {$count < 40} {
    set mean [dict get [group_means] $group]
    set missing [expr {$target - $mean}]
    if {$missing < 0.04e-9} break
    set batch [expr {$step eq "" ? 1 : max(1, int($missing / $step))}]
    for {set index 0} {$index < $batch} {incr index} {
      incr count
      delay_in_front $head "${group}_delay_$count"
    }
    estimate_parasitics -placement
    if {$step eq ""} {
      set step [expr {max(0.02e-9, [dict get [group_means] $group] - $mean)}]
    }
  }
  return $count
}

# Every group meets the latest one. The port registers stay a little ahead, within the port
# skew window, which outputs gain from and inputs can afford.
set means [group_means]
set target [tcl::mathfunc::max {*}[dict values [dict remove $means clock_banks]]]
# The bank write registers take their clock later than the rest by the margin that their
# requests into the banks can give, and the banks' advance below then shares what is left
# between the requests and the read data.
set bank_write_lag 0.4e-9
# The pairing unit's last stage and the records take their clock later by the same margin, so
# that the records keep their relation to the banks' write registers, and the paths into
# them, from the table multiplexers and from the tilt register, gain it. Their own outputs
# have the time to give (above). The late group costs hold buffers on the functional paths into
# and out of it, while the chains enter each group once, through a lock-up latch
# (flow/top_scan.tcl), and so add few.
set records_lag 0.4e-9
# The pairing unit's tilt register (eight flip-flops, named after the records' tangent, which
# it drives) feeds the tilt multipliers of all 16 columns along the spine, through over a
# nanosecond of buffers, so its paths into the records are among the longest. Its own input is a
# select of the configuration's tilts, so its clock can run early by as much as the tree
# allows up to this lead.
set tilt_lead 0.6e-9
# The pairing unit's column selects (a_select and b_select, a copy of the decoded unit for each
# column and side) drive the table multiplexers of their columns, and their paths into the
# pair registers are long, so a clock later than that of the registers they feed costs them
# directly. Their own
# input is the three-bit phase register through one gate, so they too can run early.
set select_lead 0.5e-9
dict for {group mean} [dict remove $means clock_banks] {
  if {[string match clock_port* $group]} {
    set goal [expr {$target - 0.1e-9}]
  } elseif {$group eq "clock_bank_writes"} {
    set goal [expr {$target + $bank_write_lag}]
  } elseif {$group eq "clock_records"} {
    set goal [expr {$target + $records_lag}]
  } elseif {$group eq "clock_tilt"} {
    set goal [expr {$target - $tilt_lead}]
  } elseif {$group eq "clock_selects"} {
    set goal [expr {$target - $select_lead}]
  } else {
    set goal $target
  }
  puts "$group: [delay_group $group $goal] delay buffers"
}
report_means "mean latency at slow, after balancing:"
dict for {name pin} $partition_pins {
  puts [format "  %s clk pin %.3f ns" $name [expr {[slow_latency [sta::find_pin "$name/clk"]] * 1e9}]]
}

# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
unset_case_analysis [get_pins u_row*/scan_en_thru]
set_false_path -setup -through [get_pins u_row*/scan_en_thru]
estimate_parasitics -placement

# The banks' clock is left early on purpose: a bank's read data leaves it late, and the early
# clock gives that path the time, at the cost of the requests into the bank. Delay buffers go in
# front of the banks' head while the requests have less slack than the read data, so that
# the advance splits the margin between the two. Left at the tree's own advance of about
# 1.5 ns, the fit request misses.
set bank_inputs {}
set bank_outputs {}
foreach clock_pin [dict get $groups clock_banks] {
  foreach iterm [[$clock_pin getInst] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "A_CLK"} continue
    if {[$iterm isInputSignal]} {
      lappend bank_inputs [sta::find_pin [$iterm getName]]
    } elseif {[$iterm isOutputSignal]} {
      lappend bank_outputs [sta::find_pin [$iterm getName]]
    }
  }
}

# in ns
proc worst_path_slack {args} {
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return 1.0
  }
  return [get_property [lindex $paths 0] slack]
}

set bank_head [dict get $heads clock_banks]
set bank_delays 0
while {$bank_delays < 40} {
  set request [worst_path_slack -to $bank_inputs]
  set read [worst_path_slack -through $bank_outputs]
  puts [format "bank requests %.3f ns, read data %.3f ns" $request $read]
  if {$read - $request < 0.15} break
  incr bank_delays
  delay_in_front $bank_head "clock_banks_delay_$bank_delays"
  estimate_parasitics -placement
}
puts "clock_banks: $bank_delays delay buffers for the requests"
report_means "mean latency at slow, with the banks' advance:"

# setup at slow, then hold at slow and fast
report_slacks "before repair:"
repair_with_repeaters
repair_timing -setup -setup_margin 0.05 -repair_tns 100
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
repair_timing -hold -hold_margin 0.06
set hold_buffers 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    incr hold_buffers
  }
}
puts "hold repair at the tree: $hold_buffers buffers inserted"
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# figures after the tree
report_means "mean latency at slow, after repair:"
report_after_tree
save_stage
