# Bus plan of spb_top: cycle budgets, the partition's port delays at every copy and segment slack

set mode $::env(MODE)
set view $::env(VIEW)
source checks/flat_design.tcl

proc fail_now {message} {
  puts "BUS PLAN FAIL $::mode: $message"
  exit 1
}

# Plan tables

set handle [open $::env(PLAN)]
set plan_lines [split [read $handle] "\n"]
close $handle

# A simple reStructuredText table under a heading, as a list of dicts by column title. A line
# with a blank first column continues the row above.
proc plan_table {heading} {
  set start [lsearch -exact $::plan_lines $heading]
  if {$start < 0} {
    fail_now "the plan has no section $heading"
  }
  set borders {}
  for {set index [expr {$start + 2}]} {$index < [llength $::plan_lines] && [llength $borders] < 3} {incr index} {
    set line [lindex $::plan_lines $index]
    if {[regexp {^=+( +=+)+ *$} $line]} {
      lappend borders $index
    } elseif {[llength $borders] == 0 && [regexp {^[-=~^]{3,}$} $line]} {
      break
    }
  }
  if {[llength $borders] != 3} {
    fail_now "the section $heading of the plan has no table"
  }
  set starts [lmap span [regexp -all -inline -indices {=+} [lindex $::plan_lines [lindex $borders 0]]] {lindex $span 0}]
  set rows {}
  for {set index [expr {[lindex $borders 0] + 1}]} {$index < [lindex $borders 2]} {incr index} {
    set line [lindex $::plan_lines $index]
    if {$index == [lindex $borders 1] || [string trim $line] eq ""} continue
    set cells {}
    foreach first $starts last [lrange $starts 1 end] {
      set last [expr {$last eq "" ? "end" : $last - 1}]
      lappend cells [string trim [string map {`` ""} [string range $line $first $last]]]
    }
    if {$index == [lindex $borders 0] + 1 || ($index > [lindex $borders 1] && [lindex $cells 0] ne "")} {
      lappend rows $cells
    } else {
      set joined [lmap old [lindex $rows end] new $cells {string trim "$old $new"}]
      lset rows end $joined
    }
  }
  set titles [lindex $rows 0]
  return [lmap cells [lrange $rows 1 end] {
    set row {}
    foreach title $titles cell $cells {
      dict set row $title $cell
    }
    set row
  }]
}

proc plan_number {row title} {
  set text [dict get $row $title]
  if {![string is double -strict $text]} {
    fail_now "the plan gives \"$text\" as $title of [dict get $row [lindex [dict keys $row] 0]]"
  }
  return $text
}

# Flat design

if {[catch {load_flat_design slow $::env(ROW_NETLIST) $::env(TOP_NETLIST) constraints/spb_top_$mode.sdc \
               $::env(SPEF) {}} message]} {
  fail_now $message
}
# The estimate joins two kinds of parasitics and leaves some nets partly annotated, which is
# reported and let pass, since that view never passes.
if {[catch {unannotated_drivers} annotation]} {
  if {$view eq "final"} {
    fail_now $annotation
  }
  puts "ESTIMATE: $annotation"
} elseif {[llength [lindex $annotation 2]]} {
  set missing [lindex $annotation 2]
  if {$view eq "final"} {
    fail_now "[llength $missing] drivers without parasitics ([lrange $missing 0 4])"
  }
  puts "ESTIMATE: [llength $missing] drivers without parasitics ([lrange $missing 0 4])"
}

proc time_ns {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# leaf pins behind a partition port in one copy: its loads for an input, its driver for an output
proc inner {row port direction} {
  set net [get_nets -quiet "u_row$row/$port"]
  if {[llength $net] != 1} {
    fail_now "no net u_row$row/$port inside the copy"
  }
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
      lappend pins $pin
    }
  }
  return $pins
}

proc inner_all {rows ports direction} {
  set pins {}
  foreach row $rows {
    foreach port $ports {
      lappend pins {*}[inner $row $port $direction]
    }
  }
  return $pins
}

# Forward from top nets through buffers, inverters and delay cells to the first other cells
proc ends_from {nets} {
  set ends {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match sg13g2_antenna* $master]} continue
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend ends $pin
      }
    }
  }
  return $ends
}

# Back from top nets through the same cells to the cells that drive them
proc starts_of {nets} {
  set starts {}
  foreach net $nets {
    while {1} {
      set driver [lmap pin [get_pins -quiet -of_objects $net] {
        expr {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "output" ? [continue] : $pin}
      }]
      if {[llength $driver] != 1} break
      set cell [get_cells -of_objects $driver]
      if {![regexp {^sg13g2_(buf|inv|dlygate)} [get_property $cell ref_name]]} {
        lappend starts $driver
        break
      }
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }
  return $starts
}

proc outer_nets {row ports} {
  return [lmap port $ports {get_nets -quiet -of_objects [get_pins "u_row$row/$port"]}]
}

# ports of one slot of a slotted bus
proc slot {bus slot} {
  if {[string match adc_* $bus]} {
    set names [list "${bus}_strobe\[$slot\]"]
    set width 180
  } else {
    set names [list "${bus}_valid\[$slot\]" "${bus}_done\[$slot\]"]
    set width 38
  }
  for {set bit [expr {$width * $slot}]} {$bit < $width * ($slot + 1)} {incr bit} {
    lappend names "${bus}_data\[$bit\]"
  }
  return $names
}

# latest arrival over pins and both edges: {ns pin}
proc latest {pins} {
  set worst {"" ""}
  foreach pin $pins {
    foreach edge {rise fall} {
      set arrival [time_ns [get_property $pin arrival_max_$edge]]
      if {$arrival ne "" && ([lindex $worst 0] eq "" || $arrival > [lindex $worst 0])} {
        set worst [list $arrival [get_full_name $pin]]
      }
    }
  }
  return $worst
}

# earliest required time at a pin over both edges
proc required {pin} {
  set worst ""
  foreach edge {rise fall} {
    set slack [time_ns [get_property $pin slack_max_$edge]]
    set arrival [time_ns [get_property $pin arrival_max_$edge]]
    if {$slack ne "" && $arrival ne "" && ($worst eq "" || $slack + $arrival < $worst)} {
      set worst [expr {$slack + $arrival}]
    }
  }
  return $worst
}

proc worst_slack {pins} {
  set worst {"" ""}
  foreach pin $pins {
    set slack [time_ns [get_property $pin slack_max]]
    if {$slack ne "" && ([lindex $worst 0] eq "" || $slack < [lindex $worst 0])} {
      set worst [list $slack [get_full_name $pin]]
    }
  }
  return $worst
}

proc constant {pins} {
  foreach pin $pins {
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
      return 0
    }
  }
  return [expr {[llength $pins] > 0}]
}

if {$::env(CASE) ne ""} {
  puts "bad input: $::env(CASE)"
  source $::env(CASE)
}
sta::worst_slack_cmd max

# Clock arrivals at the registers of clk, late for launch and early for capture, by instance
set clock_pins {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}

proc mean_clock {cells edge} {
  set sum 0.0
  set count 0
  foreach cell $cells {
    if {![dict exists $::clock_pins $cell]} continue
    set arrival [time_ns [get_property [dict get $::clock_pins $cell] arrival_${edge}_rise]]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    fail_now "no clock arrival at [lindex $cells 0] and the rest of its group"
  }
  return [expr {$sum / $count}]
}

set copy_cells {}
dict for {cell pin} $clock_pins {
  if {[regexp {^u_row(\d)/} $cell -> row]} {
    dict lappend copy_cells $row $cell
  }
}
foreach row {0 1 2 3} {
  if {![dict exists $copy_cells $row]} {
    fail_now "no registers of clk in u_row$row"
  }
  set launch($row) [mean_clock [dict get $copy_cells $row] max]
  set capture($row) [mean_clock [dict get $copy_cells $row] min]
}

# The station registers that drive the spine, and their own inputs
set adc_nets [lmap port [get_ports {adc_data* adc_strobe adc_event}] {get_nets [get_full_name $port]}]
set station_inputs [ends_from $adc_nets]
set adc_inputs [concat [slot adc_in 0] [slot adc_in 1] [slot adc_in 2] [slot adc_in 3]]
set station_outputs [lsort -unique [starts_of [outer_nets 0 $adc_inputs]]]
set station_cells [lmap pin $station_outputs {get_full_name [get_cells -of_objects $pin]}]
foreach cell $station_cells {
  if {![dict exists $clock_pins $cell]} {
    fail_now "u_row0's ADC inputs are driven by $cell, which is not a register of clk"
  }
}

# pair units: the first cells past the spine's repeaters on u_row0's point outputs
set point_outputs [concat [slot pt_out 0] [slot pt_out 1] [slot pt_out 2] [slot pt_out 3]]
set pair_inputs [ends_from [outer_nets 0 $point_outputs]]

set results {}

proc verdict {item ok} {
  if {!$ok} {
    lappend ::results $item
  }
  return [expr {$ok ? "PASS" : "FAIL"}]
}

# Cycle budgets

# The far end of a part names the pins where its arrival is read. A partition input is read at
# the first cells behind it, an output at the cell that drives it, and the input registers of
# a row at their data pins with the flip-flop's setup time added.
proc far_end {cycle text} {
  if {$text eq "station outputs"} {
    return [list pins $::station_outputs]
  }
  if {$text eq "pair unit inputs"} {
    return [list pins $::pair_inputs]
  }
  if {[regexp {^u_row(\d) (north|south) pins$} $text -> row side]} {
    if {$cycle eq "outbound"} {
      set bus [expr {$side eq "north" ? "adc_in" : "adc_out"}]
    } else {
      set bus [expr {$side eq "north" ? "pt_out" : "pt_in"}]
    }
    set ports {}
    for {set slot 0} {$slot < ($bus in {adc_in pt_out} ? 4 : 3)} {incr slot} {
      lappend ports {*}[slot $bus $slot]
    }
    return [list pins [inner_all $row $ports [expr {[string match *_in $bus] ? "input" : "output"}]]]
  }
  if {[regexp {^u_row(\d) input registers$} $text -> row]} {
    return [list paths [inner_all $row [slot adc_in 0] input]]
  }
  fail_now "no far end named \"$text\""
}

proc arrival_at {end} {
  lassign $end kind pins
  if {$kind eq "pins"} {
    return [latest $pins]
  }
  set worst {"" ""}
  foreach path_end [find_timing_paths -through $pins -path_delay max -group_path_count 200 -endpoint_path_count 1] {
    set arrival [sta::time_sta_ui [expr {[$path_end data_arrival_time] + [$path_end margin]}]]
    if {[lindex $worst 0] eq "" || $arrival > [lindex $worst 0]} {
      set worst [list $arrival [get_full_name [$path_end pin]]]
    }
  }
  return $worst
}

proc report_cycle {cycle heading origin origin_text} {
  puts ""
  puts [format "%s, from %s (mean arrival %.3f ns)" $heading $origin_text $origin]
  puts [format "  %-28s %-26s %8s %8s %8s  %s" part "far end" budget arrival takes result]
  set previous 0.0
  foreach row [plan_table $heading] {
    set part [dict get $row Part]
    set text [string trim [dict get $row "Far end"]]
    set budget [plan_number $row "Budget (ns)"]
    set end [far_end $cycle $text]
    if {[llength [lindex $end 1]] == 0} {
      fail_now "no pins found for the far end \"$text\" of $part"
    }
    lassign [arrival_at $end] arrival pin
    if {$arrival eq ""} {
      set result [verdict "$heading: $part has no arrival at $text" 0]
      puts [format "  %-28s %-26s %8.3f %8s %8s  %s" $part $text $budget none "" $result]
      continue
    }
    set arrival [expr {$arrival - $origin}]
    set result [verdict [format "$heading: $part at $text, %.3f ns against %.3f ns" $arrival $budget] \
                  [expr {$arrival <= $budget + 0.0005}]]
    puts [format "  %-28s %-26s %8.3f %8.3f %8.3f  %s" $part $text $budget $arrival [expr {$arrival - $previous}] $result]
    puts "      latest at $pin"
    set previous $arrival
  }
}

if {$mode eq "func"} {
  report_cycle outbound "Outbound cycle" [mean_clock $station_cells max] \
    "the station's clock at [llength $station_cells] registers"
  report_cycle return "Return cycle" $launch(3) "row 3's clock at its [llength [dict get $copy_cells 3]] registers"
}

# Port delays at every copy

# Each port's delay as spb_row's own constraints set it, written out by write_sdc, which
# leaves one port on a line.
proc row_delays {path} {
  set delays {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^set_(input|output)_delay (\S+) .* -max .*\[get_ports \{(\S+)\}\]$} $line -> direction delay port]} {
      dict set delays $port [list $direction $delay]
    } elseif {[regexp {^set_clock_uncertainty -setup (\S+) clk$} $line -> value]} {
      set ::row_uncertainty $value
    } elseif {[regexp {^create_clock -name clk -period (\S+) } $line -> value]} {
      set ::row_period $value
    }
  }
  close $handle
  return $delays
}

# The figure of an input is its arrival less the copy's mean launch clock, and of an output the
# cycle less the setup uncertainty and its required time, plus the copy's mean capture clock.
# Both compare directly with the partition's delays.
proc port_figure {row port direction} {
  set pins [inner $row $port $direction]
  if {[llength $pins] == 0} {
    return [list unused ""]
  }
  if {[constant $pins]} {
    return [list constant ""]
  }
  if {$direction eq "input"} {
    lassign [latest $pins] arrival
    if {$arrival eq ""} {
      return [list "no arrival" ""]
    }
    return [list value [expr {$arrival - $::launch($row)}]]
  }
  set times [lmap pin $pins {required $pin}]
  set earliest [lindex [lsort -real [lmap time $times {expr {$time eq "" ? [continue] : $time}}]] 0]
  if {$earliest eq ""} {
    # an output that the top leaves open, or whose bits it never uses, ends at open nets and
    # antenna diodes
    set ends [lmap pin [get_fanout -from $pins -endpoints_only -flat] {
      expr {[get_property $pin direction] ne "input" || [string match sg13g2_antenna* \
        [get_property [get_cells -of_objects $pin] ref_name]] ? [continue] : $pin}
    }]
    if {[llength $ends] == 0} {
      return [list unused ""]
    }
    return [list "not timed" ""]
  }
  return [list value [expr {$::row_period - $::row_uncertainty - $earliest + $::capture($row)}]]
}

set delays [row_delays $::env(ROW_SDC)]
if {![info exists row_period] || ![info exists row_uncertainty] || [dict size $delays] == 0} {
  fail_now "$::env(ROW_SDC) gives no clock, uncertainty or port delays of spb_row"
}

if {$mode eq "func"} {
  # The partition's delays count from clk. A path that sc_clk launches or captures is held by
  # the top's path delay between the two clocks, which counts from neither clock's arrival, so
  # it is left out of these figures and judged by the segment slack below. In func the scan
  # return of chain 0 starts at such a register (u_cfg.request).
  set_false_path -from [get_clocks sc_clk]
  set_false_path -to [get_clocks sc_clk]
  puts ""
  puts [format "Port delays of spb_row (func, period %.3f ns, setup uncertainty %.3f ns) at every copy," $row_period $row_uncertainty]
  puts "against each copy's mean clock arrival at its registers"
  foreach row {0 1 2 3} {
    puts [format "  u_row$row: launch %.3f ns, capture %.3f ns" $launch($row) $capture($row)]
  }
  puts [format "  %-18s %-4s %7s %9s %9s %9s %9s  %s" ports dir delay u_row0 u_row1 u_row2 u_row3 result]

  # one line for each slot of a slotted bus and each other bus
  set groups {}
  dict for {port setting} $delays {
    lassign $setting direction delay
    regsub {\[\d+\]$} $port "" stem
    if {[regexp {^(adc|pt)_(in|out)_(data|strobe|valid|done)\[(\d+)\]$} $port -> bus side kind index]} {
      set slot [expr {$kind eq "data" ? $index / ($bus eq "adc" ? 180 : 38) : $index}]
      set stem "${bus}_${side}_* slot $slot"
    } else {
      regsub {_(in|out)_.*$} $stem {_\1_*} stem
    }
    dict lappend groups [list $stem $direction $delay] $port
  }
  foreach key [lsort -dictionary -index 0 [dict keys $groups]] {
    lassign $key stem direction delay
    set cells {}
    set misses {}
    foreach row {0 1 2 3} {
      set worst ""
      set worst_port ""
      set states {}
      foreach port [dict get $groups $key] {
        lassign [port_figure $row $port $direction] state value
        if {$state eq "value"} {
          if {$worst eq "" || $value > $worst} {
            set worst $value
            set worst_port $port
          }
        } elseif {$state in {unused constant} || ($state in {"not timed" "no arrival"} && [string match scan_* $port])} {
          dict set states $state 1
        } else {
          lappend misses "u_row$row/$port: $state"
        }
      }
      if {$worst ne ""} {
        lappend cells [format %.3f $worst]
        if {$worst > $delay + 0.0005} {
          lappend misses [format "u_row$row/$worst_port: %.3f ns against %.3f ns" $worst $delay]
        }
      } else {
        lappend cells [join [dict keys $states] /]
      }
    }
    set result [verdict "u_row*/$stem: [lindex $misses 0][expr {[llength $misses] > 1 ? " and [expr {[llength $misses] - 1}] more" : ""}]" \
                  [expr {[llength $misses] == 0}]]
    puts [format "  %-18s %-4s %7.3f %9s %9s %9s %9s  %s" $stem [string range $direction 0 2] $delay {*}$cells $result]
    foreach miss [lrange $misses 0 4] {
      puts "      $miss"
    }
    if {[llength $misses] > 5} {
      puts "      and [expr {[llength $misses] - 5}] more"
    }
  }
  unset_path_exceptions -from [get_clocks sc_clk]
  unset_path_exceptions -to [get_clocks sc_clk]
}

# Segment slack

proc row_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[lsearch -all -inline -glob [dict keys $::delays] $pattern]
  }
  if {[llength $ports] == 0} {
    fail_now "spb_row has no port like $patterns"
  }
  return $ports
}

proc used_slots {bus first} {
  set pins {}
  foreach row {0 1 2} {
    for {set slot $first} {$row + $slot + 1 - $first <= 3} {incr slot} {
      lappend pins {*}[inner_all $row [slot $bus $slot] input]
    }
  }
  return $pins
}

set banks [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set bank_inputs [lmap pin [get_pins -of_objects $banks] {
  expr {[regexp {/A_(ADDR\[\d+\]|MEN|REN)$} [get_full_name $pin]] ? $pin : [continue]}
}]
set bank_outputs [lmap pin [get_pins -of_objects $banks] {
  expr {[regexp {/A_DOUT\[\d+\]$} [get_full_name $pin]] ? [get_nets -of_objects $pin] : [continue]}
}]

# pins of each segment in the plan's table, and the mode it is timed in
set segments {
  "ADC samples|pins to ADC station" func {set station_inputs}
  "ADC samples|station to u_row0 through the spine" func {inner_all 0 $adc_inputs input}
  "ADC samples|through u_rowk" func {used_slots adc_in 1}
  "ADC samples|channel between partitions" func {inner_all {1 2 3} $adc_inputs input}
  "ADC samples|own slot to the input register of u_rowk" func {inner_all {0 1 2 3} [slot adc_in 0] input}
  "Points|own register to the north pins of u_rowk" func {inner_all {0 1 2 3} [slot pt_out 0] output}
  "Points|through u_rowk" func {used_slots pt_in 0}
  "Points|u_row0 to the pair units through the spine" func {set pair_inputs}
  "Timed reset|reset synchronizer to u_row3" func {inner_all {0 1 2 3} rst_n input}
  "Register bus|master to u_row0, then row to row" func {inner_all {0 1 2 3} [row_ports {reg_in_*}] input}
  "Register responses|row to row, then u_row0 to the master" func {
    concat [inner_all {0 1 2} [row_ports {reg_rdata_in_*}] input] [ends_from [outer_nets 0 [row_ports {reg_rdata_out_*}]]]
  }
  "Scan chains|south pins to u_row3, then north through the rows" shift {
    concat [inner_all {0 1 2 3} [row_ports {scan_in* scan_ret_in*}] input] [ends_from [outer_nets 0 [row_ports {scan_out*}]]] \
      [get_ports scan_out*]
  }
  "Scan enable|south pin to the top through every row" func {inner_all {0 1 2 3} scan_en input}
  "Fit request and bank data|fit pins to the banks and back" func {
    concat $bank_inputs [ends_from $bank_outputs] [get_ports fit_rsp_data*]
  }
  "Clock|trunk over the partitions" none {}
}

# A segment fails on negative slack, or on slack that falls more than the tolerance below the
# plan's measured figure. More slack than the plan's figure passes.
set slack_tolerance 0.10
puts ""
puts [format "Segment slack in $mode at slow, against the plan's measured figure less %.2f ns" $slack_tolerance]
puts [format "  %-62s %9s %9s  %s" "bus, segment" plan measured result]
set planned {}
foreach row [plan_table "Buses and segments"] {
  set key [regsub -all {\s+} "[dict get $row Bus]|[dict get $row Segment]" " "]
  dict set planned $key [dict get $row "Slack (ns)"]
}
foreach {key segment_mode script} $segments {
  if {![dict exists $planned $key]} {
    verdict "the plan has no row for [string map {| {, }} $key]" 0
    continue
  }
  if {$segment_mode ne $mode && !($segment_mode eq "none" && $mode eq "func")} continue
  set plan [dict get $planned $key]
  set label [string map {| {, }} $key]
  if {$segment_mode eq "none"} {
    set result [verdict "$label: the plan gives \"$plan\"" [expr {$plan eq "no data path"}]]
    puts [format "  %-62s %9s %9s  %s" $label $plan "no data" $result]
    continue
  }
  set pins [eval $script]
  if {[llength $pins] == 0} {
    fail_now "no pins found for $label"
  }
  if {$plan eq "constant"} {
    set result [verdict "$label: not constant" [constant $pins]]
    puts [format "  %-62s %9s %9s  %s" $label $plan [expr {$result eq "PASS" ? "constant" : "switching"}] $result]
    continue
  }
  if {![string is double -strict $plan]} {
    fail_now "the plan gives \"$plan\" as the slack of $label"
  }
  lassign [worst_slack $pins] slack pin
  if {$slack eq ""} {
    set result [verdict "$label: no timed path through [llength $pins] pins" 0]
    puts [format "  %-62s %9.3f %9s  %s" $label $plan none $result]
    continue
  }
  set result [verdict [format "$label: slack %.3f ns, the plan's figure %.3f ns" $slack $plan] \
                [expr {$slack >= 0 && $slack >= $plan - $slack_tolerance}]]
  set note [expr {$slack > $plan + $slack_tolerance ? ", more than the plan's figure" : ""}]
  puts [format "  %-62s %9.3f %9.3f  %s" $label $plan $slack $result]
  puts "      [llength $pins] pins, worst through $pin$note"
}

puts ""
if {$view ne "final"} {
  puts "ESTIMATE: the top's parasitics are global route's estimate, so no figure above is a sign-off figure"
}
if {[llength $results]} {
  foreach item $results {
    puts "  missed: $item"
  }
  puts "BUS PLAN FAIL $mode: [llength $results] items missed"
  exit 1
}
puts "BUS PLAN PASS $mode"
