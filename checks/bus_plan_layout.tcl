# Bus plan of spb_top against its routed database: layer, feedthrough, stations and repeaters

set top_path $::env(TOP_DB)
set row_path $::env(ROW_DB)
set plan_path $::env(PLAN)
set view $::env(VIEW)
set report_dir $::env(OUT)

proc fail_now {message} {
  puts "BUS PLAN FAIL layout: $message"
  exit 1
}

foreach path [list $top_path $row_path $plan_path $::env(ROW_SDC)] {
  if {![file exists $path]} {
    fail_now "missing $path"
  }
}

# Plan table

# The table is read as reStructuredText reads a simple table: a line whose first column is
# blank continues the row above. Text in a column margin makes docutils reject the table, and
# a continuation with text in its first column starts a new row there, so both are faults of
# the plan.
set plan_faults {}
set handle [open $plan_path]
set lines [split [read $handle] "\n"]
close $handle
set heading [lsearch -exact $lines "Buses and segments"]
if {$heading < 0 || ![regexp {^-{3,}$} [lindex $lines [expr {$heading + 1}]]]} {
  fail_now "$plan_path has no section Buses and segments"
}
set borders {}
for {set index [expr {$heading + 2}]} {$index < [llength $lines] && [llength $borders] < 3} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^=+( +=+)+ *$} $line]} {
    lappend borders $index
  } elseif {[llength $borders] == 0 && [regexp {^[-~^]{3,}$} $line]} {
    break
  }
}
if {[llength $borders] != 3} {
  fail_now "the section Buses and segments of $plan_path has no complete table"
}
set columns [regexp -all -inline -indices {=+} [lindex $lines [lindex $borders 0]]]
if {[llength $columns] != 6} {
  fail_now "the segment table has [llength $columns] columns, not 6"
}

proc cells_of {line number} {
  set cells {}
  set count [llength $::columns]
  for {set column 0} {$column < $count} {incr column} {
    lassign [lindex $::columns $column] start end
    if {$column < $count - 1} {
      set next [lindex [lindex $::columns [expr {$column + 1}]] 0]
      set margin [string range $line [expr {$end + 1}] [expr {$next - 1}]]
      if {[string trim $margin] ne ""} {
        lappend ::plan_faults "plan line $number: text in the margin after column [expr {$column + 1}],\
          which docutils rejects (Malformed table)"
      }
      lappend cells [string trim [string range $line $start [expr {$next - 1}]]]
    } else {
      lappend cells [string trim [string range $line $start end]]
    }
  }
  return $cells
}

proc join_cells {row cells} {
  set joined {}
  foreach old $row new $cells {
    lappend joined [string trim "$old $new"]
  }
  return $joined
}

set header {}
for {set index [expr {[lindex $borders 0] + 1}]} {$index < [lindex $borders 1]} {incr index} {
  set header [join_cells $header [cells_of [lindex $lines $index] [expr {$index + 1}]]]
}
set expected_header {Bus Segment Layer Feedthrough {Stations and repeaters} {Slack (ns)}}
if {$header ne $expected_header} {
  fail_now "the segment table's columns are {$header}, not {$expected_header}"
}

set rows {}
for {set index [expr {[lindex $borders 1] + 1}]} {$index < [lindex $borders 2]} {incr index} {
  set line [lindex $lines $index]
  set number [expr {$index + 1}]
  if {[string trim $line] eq ""} continue
  set cells [cells_of $line $number]
  if {[lindex $cells 0] eq "" && [llength $rows] > 0} {
    lset rows end 1 [join_cells [lindex $rows end 1] $cells]
  } elseif {[lindex $cells 2] eq "" && [lindex $cells 3] eq "" && [lindex $cells 5] eq "" && [llength $rows] > 0} {
    lappend plan_faults "plan line $number: \"[lindex $cells 0]\" has text in the first column, so\
      reStructuredText starts a new row with it, while it continues the row of line [lindex $rows end 0]"
    lset rows end 1 [join_cells [lindex $rows end 1] $cells]
  } else {
    lappend rows [list $number $cells]
  }
}

proc shown {text} {
  return [regsub -all {\s+} [string map {`` ""} $text] " "]
}

proc plain {text} {
  return [string tolower [shown $text]]
}

# measured segments, by bus and segment as the plan names them
set segment_keys {
  "adc samples|pins to adc station"                                  adc_pins
  "adc samples|station to u_row0 through the spine"                  adc_spine
  "adc samples|through u_rowk"                                       adc_through
  "adc samples|channel between partitions"                           adc_channel
  "adc samples|own slot to the input register of u_rowk"             adc_own
  "points|own register to the north pins of u_rowk"                  points_own
  "points|through u_rowk"                                            points_through
  "points|u_row0 to the pair units through the spine"                points_spine
  "timed reset|reset synchronizer to u_row3"                         reset
  "register bus|master to u_row0, then row to row"                   register_bus
  "register responses|row to row, then u_row0 to the master"         register_responses
  "scan chains|south pins to u_row3, then north through the rows"    scan_chains
  "scan enable|south pin to the top through every row"               scan_enable
  "fit request and bank data|fit pins to the banks and back"         fit
  "clock|trunk over the partitions"                                  clock
}

# spb_row's port delays, as write_sdc gives them, one port a line

set row_delays {}
set handle [open $::env(ROW_SDC)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_(input|output)_delay (\S+) .* -max .*\[get_ports \{(\S+)\}\]$} $line -> direction delay port]} {
    dict set row_delays $port $delay
  } elseif {[regexp {^set_clock_uncertainty -setup (\S+) clk$} $line -> value]} {
    set row_uncertainty $value
  } elseif {[regexp {^create_clock -name clk -period (\S+) } $line -> value]} {
    set row_period $value
  }
}
close $handle
if {![info exists row_period] || ![info exists row_uncertainty] || [dict size $row_delays] == 0} {
  fail_now "$::env(ROW_SDC) gives no clock, uncertainty or port delays of spb_row"
}

# Databases

read_db $top_path
set top_block [ord::get_db_block]
set row_database [odb::dbDatabase_create]
odb::read_db $row_database $row_path
set row_block [[$row_database getChip] getBlock]
if {[$row_block getName] ne "spb_row"} {
  fail_now "$row_path holds [$row_block getName], not spb_row"
}
if {[$top_block getDbUnitsPerMicron] != [$row_block getDbUnitsPerMicron]} {
  fail_now "the two databases have different units"
}
set dbu [$top_block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set partitions {}
for {set row 0} {$row < 4} {incr row} {
  set inst [$top_block findInst u_row$row]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "spb_row"} {
    fail_now "$top_path has no partition u_row$row"
  }
  lappend partitions $inst
}

# the top's abstract of spb_row and the partition's own database must have the same ports
set abstract_pins [lsort [lmap mterm [[[lindex $partitions 0] getMaster] getMTerms] {
  expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
}]]
set row_pins [lsort [lmap bterm [$row_block getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]]
if {$abstract_pins ne $row_pins} {
  fail_now "the ports of spb_row in $top_path and $row_path differ"
}

# Spine between the bank flanks, from u_row0 up to the north band
set core [$top_block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set spine_west [$core xMin]
set spine_east [$core xMax]
set bank_south [$core yMax]
set spine_north [$core yMin]
set banks {}
foreach inst [$top_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "spb_row"} continue
  lappend banks $inst
  set box [$inst getBBox]
  set bank_south [expr {min($bank_south, [$box yMin])}]
  set spine_north [expr {max($spine_north, [$box yMax])}]
  if {[$box xMax] < $centre} {
    set spine_west [expr {max($spine_west, [$box xMax])}]
  } else {
    set spine_east [expr {min($spine_east, [$box xMin])}]
  }
}
if {[llength $banks] != 16} {
  fail_now "found [llength $banks] banks, not 16"
}
set spine_south [[[lindex $partitions 0] getBBox] yMax]

# channel north of u_rowk
set channels {}
for {set row 0} {$row < 4} {incr row} {
  set south [[[lindex $partitions $row] getBBox] yMax]
  set north [expr {$row == 0 ? $bank_south : [[[lindex $partitions [expr {$row - 1}]] getBBox] yMin]}]
  lappend channels [list $south $north]
}

# Netlist tracing

proc cell_kind {master} {
  set name [$master getName]
  if {$name eq "spb_row"} {
    return partition
  }
  if {[$master isBlock]} {
    return macro
  }
  switch -glob $name {
    sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { return repeater }
    sg13g2_*df* - sg13g2_dll* - sg13g2_dlh* - sg13g2_*lgcp* { return register }
    sg13g2_antenna* { return diode }
    sg13g2_tie* { return tie }
    default { return logic }
  }
}

proc is_iterm {object} {
  return [string match *dbITerm* $object]
}

proc pin_name {object} {
  if {[is_iterm $object]} {
    return "[[$object getInst] getName]/[[$object getMTerm] getName]"
  }
  return [$object getName]
}

proc kind_of {object} {
  if {[is_iterm $object]} {
    return [cell_kind [[$object getInst] getMaster]]
  }
  return port
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# loads of a net, partition inputs and ports included, without antenna diodes
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [kind_of $iterm] ne "diode"} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

# From a load back through repeaters to the driver that starts the wire
proc trace_back {load} {
  set repeaters {}
  set nets {}
  set net [$load getNet]
  while {$net ne "NULL" && [llength $repeaters] < 100} {
    lappend nets $net
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [dict create start NULL kind undriven repeaters $repeaters nets $nets]
    }
    set kind [kind_of $driver]
    if {$kind ne "repeater"} {
      return [dict create start $driver kind $kind repeaters $repeaters nets $nets]
    }
    set inst [$driver getInst]
    lappend repeaters $inst
    set net [[input_of $inst] getNet]
  }
  return [dict create start NULL kind open repeaters $repeaters nets $nets]
}

# From a net forward through repeaters to the loads that end the wire
proc trace_forward {net} {
  set ends {}
  set nets {}
  set pending [list [list $net {}]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net repeaters
    lappend nets $net
    foreach load [loads_of $net] {
      if {[kind_of $load] eq "repeater"} {
        set inst [$load getInst]
        set next [[output_of $inst] getNet]
        if {$next ne "NULL"} {
          lappend pending [list $next [concat $repeaters [list $inst]]]
        }
      } else {
        lappend ends [list $load $repeaters]
      }
    }
  }
  return [dict create ends $ends nets $nets]
}

# Combinational cone forward from nets, to registers, macros, partitions and ports. Scan
# inputs are left out, so that the cone follows the functional data.
proc cone_forward {start_nets} {
  set seen {}
  set ends {}
  set pending $start_nets
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach load [loads_of $net] {
      if {[is_iterm $load] && [[$load getMTerm] getName] in {SCD SCE}} continue
      set kind [kind_of $load]
      if {$kind in {repeater logic}} {
        set output [output_of [$load getInst]]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } else {
        lappend ends $load
      }
    }
  }
  return [dict create ends $ends nets [dict keys $seen]]
}

# Combinational cone back from loads, to registers, macros, partitions, ports and ties
proc cone_back {loads} {
  set seen {}
  set starts {}
  set pending {}
  foreach load $loads {
    if {[$load getNet] ne "NULL"} {
      lappend pending [$load getNet]
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set kind [kind_of $driver]
    if {$kind in {repeater logic}} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend pending [$iterm getNet]
        }
      }
    } else {
      lappend starts $driver
    }
  }
  return [dict create starts $starts nets [dict keys $seen]]
}

proc bus_bits {block inst name} {
  set bits {}
  if {$inst ne ""} {
    set master [$inst getMaster]
    if {[$master findMTerm $name] ne "NULL"} {
      return [list [$inst findITerm $name]]
    }
    for {set bit 0} {[$master findMTerm "$name\[$bit\]"] ne "NULL"} {incr bit} {
      lappend bits [$inst findITerm "$name\[$bit\]"]
    }
  } else {
    if {[$block findBTerm $name] ne "NULL"} {
      return [list [$block findBTerm $name]]
    }
    for {set bit 0} {[$block findBTerm "$name\[$bit\]"] ne "NULL"} {incr bit} {
      lappend bits [$block findBTerm "$name\[$bit\]"]
    }
  }
  if {[llength $bits] == 0} {
    fail_now "no pin $name on [expr {$inst eq "" ? [$block getName] : [$inst getName]}]"
  }
  return $bits
}

proc row_port {name} {
  set bterm [$::row_block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail_now "spb_row has no port $name"
  }
  return $bterm
}

proc port_index {name} {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    return [list $bus $bit]
  }
  return [list $name 0]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# pin position in database units, the cell's centre where the pin has no shape
proc pin_xy {object} {
  if {[is_iterm $object]} {
    lassign [$object getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
    return [location [$object getInst]]
  }
  lassign [$object getFirstPinLocation] found x y
  return [list $x $y]
}

# Bad input, on the databases as read
if {$::env(LAYOUT_CASE) ne ""} {
  puts "bad input: $::env(LAYOUT_CASE)"
  source $::env(LAYOUT_CASE)
}

# Wire length by layer

proc add_length {lengths layer value} {
  if {[dict exists $lengths $layer]} {
    set value [expr {[dict get $lengths $layer] + $value}]
  }
  dict set lengths $layer $value
  return $lengths
}

set wire_steps {}
foreach step {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA END_DECODE} {
  dict set wire_steps [set ::odb::dbWireDecoder_$step] $step
}

# Routed length per layer from the wire's paths, vias not counted. Without a wire, in the
# estimate view only, the global route guides give an estimate.
proc net_lengths {net} {
  set wire [$net getWire]
  set lengths {}
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set previous {}
    while {1} {
      set opcode [$decoder next]
      set step [expr {[dict exists $::wire_steps $opcode] ? [dict get $::wire_steps $opcode] : "OTHER"}]
      switch -- $step {
        PATH - JUNCTION - SHORT - VWIRE {
          set layer [[$decoder getLayer] getName]
          set previous {}
        }
        POINT - POINT_EXT {
          set point [lrange [$decoder getPoint] 0 1]
          if {[llength $previous]} {
            set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
            set lengths [add_length $lengths $layer [um $length]]
          }
          set previous $point
        }
        VIA - TECH_VIA {
          set layer [[$decoder getLayer] getName]
        }
        END_DECODE {
          break
        }
      }
    }
    return [list wire $lengths]
  }
  set guides [$net getGuides]
  if {[llength $guides] && $::view eq "estimate"} {
    foreach guide $guides {
      set box [$guide getBox]
      set long [expr {max([$box dx], [$box dy])}]
      set short [expr {min([$box dx], [$box dy])}]
      set lengths [add_length $lengths [[$guide getLayer] getName] [um [expr {$long - $short}]]]
    }
    return [list guides $lengths]
  }
  return [list none {}]
}

# Segment measurements

set measured {}

proc note {key field value} {
  dict set ::measured $key $field $value
}

proc append_note {key field args} {
  set values {}
  if {[dict exists $::measured $key $field]} {
    set values [dict get $::measured $key $field]
  }
  dict set ::measured $key $field [concat $values $args]
}

proc unique {items} {
  set seen {}
  foreach item $items {
    dict set seen $item 1
  }
  return [dict keys $seen]
}

# A repeater is a hold cell (a delay cell), a port buffer (its input on an input port of its
# own level, or its output on an output port, with nothing but hold cells between), a
# partition input buffer (a top buffer whose only load is one partition input), or else a
# repeater of the wire. Hold repair puts its cells on the port side of a port buffer.
proc is_hold_cell {inst} {
  return [string match sg13g2_dlygate* [[$inst getMaster] getName]]
}

proc repeater_role {inst level} {
  if {[is_hold_cell $inst]} {
    return hold
  }
  set net [[input_of $inst] getNet]
  while {$net ne "NULL"} {
    if {[lsearch [lmap bterm [$net getBTerms] {$bterm getIoType}] INPUT] >= 0} {
      return port
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_iterm $driver] || ![is_hold_cell [$driver getInst]]} break
    set net [[input_of [$driver getInst]] getNet]
  }
  set net [[output_of $inst] getNet]
  set first $net
  while {$net ne "NULL"} {
    if {[lsearch [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT] >= 0} {
      return port
    }
    set loads [loads_of $net]
    if {[llength $loads] != 1 || ![is_iterm [lindex $loads 0]] || ![is_hold_cell [[lindex $loads 0] getInst]]} break
    set net [[output_of [[lindex $loads 0] getInst]] getNet]
  }
  if {$level eq "top" && $first ne "NULL" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set loads [loads_of $first]
    if {[llength $loads] == 1 && [kind_of [lindex $loads 0]] eq "partition"} {
      return input
    }
  }
  return repeater
}

# Repeater record: name, master, x and y in um, level, role. Every buffer of a partition arc
# has the role arc, since the arc's rule counts them.
proc repeater_records {insts level {role ""}} {
  set records {}
  foreach inst $insts {
    lassign [location $inst] x y
    set kind [expr {$role eq "" ? [repeater_role $inst $level] : $role}]
    lappend records [list [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] $level $kind]
  }
  return $records
}

# a wire between two partition pins, or a port and a partition pin, with nothing on it
proc plain_hop {key load start_name} {
  set trace [trace_back $load]
  append_note $key top_nets {*}[dict get $trace nets]
  append_note $key repeaters {*}[repeater_records [dict get $trace repeaters] top]
  set start [dict get $trace start]
  if {$start eq "NULL" || [pin_name $start] ne $start_name} {
    append_note $key wrong_ends "[pin_name $load] is driven from [expr {$start eq "NULL" ? "nothing" : [pin_name $start]}],\
      not $start_name"
  }
}

# A partition arc, back from its output port. Its budget is the part of the cycle that the
# partition's port delays leave between the input and the output.
proc row_arc {key out_name} {
  set trace [trace_back [row_port $out_name]]
  append_note $key row_nets {*}[dict get $trace nets]
  set repeaters [dict get $trace repeaters]
  append_note $key repeaters {*}[repeater_records $repeaters partition arc]
  set start [dict get $trace start]
  set kind [dict get $trace kind]
  set start_name [expr {$start eq "NULL" ? "" : [pin_name $start]}]
  set budget ""
  if {$kind eq "port" && [dict exists $::row_delays $start_name] && [dict exists $::row_delays $out_name]} {
    set budget [expr {$::row_period - $::row_uncertainty - [dict get $::row_delays $start_name] \
                        - [dict get $::row_delays $out_name]}]
  }
  append_note $key arcs [list $start_name $out_name [llength $repeaters] $kind $budget]
  if {$kind eq "register"} {
    append_note $key registers "$out_name is driven by register $start_name"
  } elseif {$kind ne "port"} {
    append_note $key logic "$out_name is driven by $kind $start_name"
  }
  return $start_name
}

# a partition input that reaches an output through exactly one register
proc registered_hop {key in_name out_name} {
  set trace [trace_back [row_port $out_name]]
  append_note $key row_nets {*}[dict get $trace nets]
  append_note $key repeaters {*}[repeater_records [dict get $trace repeaters] partition]
  if {[dict get $trace kind] ne "register"} {
    append_note $key wrong_ends "$out_name is driven by [dict get $trace kind], not a register"
    return
  }
  set register [[dict get $trace start] getInst]
  set cone [cone_forward [list [[row_port $in_name] getNet]]]
  append_note $key row_nets {*}[dict get $cone nets]
  set reached 0
  foreach end [dict get $cone ends] {
    if {[kind_of $end] eq "port"} {
      append_note $key wrong_ends "$in_name reaches [$end getName] without a register"
      append_note $key through "$in_name to [$end getName]"
    } elseif {[is_iterm $end] && [$end getInst] eq $register} {
      set reached 1
    }
  }
  if {$reached} {
    dict incr ::hops $key
  } else {
    append_note $key wrong_ends "$in_name does not reach the register [$register getName] that drives $out_name"
  }
}

# ADC pins to the station
set key adc_pins
set ports {}
foreach name {adc_data0 adc_data1 adc_data2 adc_data3 adc_strobe adc_event} {
  lappend ports {*}[bus_bits $top_block "" $name]
}
set stations {}
set worst_distance 0.0
set worst_station ""
foreach port $ports {
  set trace [trace_forward [$port getNet]]
  append_note $key top_nets {*}[dict get $trace nets]
  lassign [pin_xy $port] port_x port_y
  set count 0
  foreach end [dict get $trace ends] {
    lassign $end load repeaters
    append_note $key repeaters {*}[repeater_records $repeaters top]
    if {[kind_of $load] ne "register"} {
      append_note $key logic "[$port getName] reaches [kind_of $load] [pin_name $load] before a register"
      continue
    }
    incr count
    dict set stations [$load getInst] 1
    lassign [pin_xy $load] x y
    set distance [um [expr {abs($x - $port_x) + abs($y - $port_y)}]]
    if {$distance > $worst_distance} {
      set worst_distance $distance
      set worst_station "[pin_name $load] from [$port getName]"
    }
  }
  if {$count == 0} {
    append_note $key wrong_ends "[$port getName] reaches no register"
  }
}
note $key stations [dict size $stations]
note $key station_distance $worst_distance
note $key station_worst $worst_station
note $key feedthrough none

# ADC station to u_row0
set key adc_spine
set row0 [lindex $partitions 0]
foreach iterm [concat [bus_bits $top_block $row0 adc_in_data] [bus_bits $top_block $row0 adc_in_strobe]] {
  set trace [trace_back $iterm]
  append_note $key top_nets {*}[dict get $trace nets]
  append_note $key repeaters {*}[repeater_records [dict get $trace repeaters] top]
  set start [dict get $trace start]
  if {[dict get $trace kind] ne "register" || ![dict exists $stations [$start getInst]]} {
    append_note $key wrong_ends "u_row0/[[$iterm getMTerm] getName] is driven by [dict get $trace kind]\
      [expr {$start eq "NULL" ? "" : [pin_name $start]}], not a station register"
  }
}
note $key feedthrough none

# ADC feedthroughs: slot s in, slot s-1 out
set key adc_through
set shifted 0
set other {}
foreach {name width} {adc_out_data 180 adc_out_strobe 1} {
  foreach out [bus_bits $row_block "" $name] {
    set start_name [row_arc $key [$out getName]]
    lassign [port_index [$out getName]] bus bit
    set in_bus [string map {out in} $bus]
    if {$start_name eq "$in_bus\[[expr {$bit + $width}]\]"} {
      incr shifted
    } else {
      lappend other "[$out getName] from [expr {$start_name eq "" ? "nothing" : $start_name}]"
    }
  }
}
note $key feedthrough [expr {[llength $other] == 0 ? "slot s to s-1" : "slot s to s-1 on $shifted arcs, [llength $other] others ([lindex $other 0])"}]

# ADC channels between partitions
set key adc_channel
for {set row 0} {$row < 3} {incr row} {
  set south [lindex $partitions [expr {$row + 1}]]
  foreach name {adc_out_data adc_out_strobe} {
    foreach out [bus_bits $top_block [lindex $partitions $row] $name] {
      set pin [[$out getMTerm] getName]
      set in_pin [string map {out in} $pin]
      plain_hop $key [$south findITerm $in_pin] "u_row$row/$pin"
    }
  }
}
note $key feedthrough none

# ADC own slot to the input register, in the partition
set key adc_own
set registers {}
foreach pin [concat [lrange [bus_bits $row_block "" adc_in_data] 0 179] [list [row_port {adc_in_strobe[0]}]]] {
  set trace [trace_forward [$pin getNet]]
  append_note $key row_nets {*}[dict get $trace nets]
  set count 0
  foreach end [dict get $trace ends] {
    lassign $end load repeaters
    append_note $key repeaters {*}[repeater_records $repeaters partition]
    set kind [kind_of $load]
    if {$kind eq "register"} {
      incr count
      dict set registers [$load getInst] 1
    } elseif {$kind eq "port"} {
      append_note $key wrong_ends "[$pin getName] reaches the port [$load getName] without a register"
    } else {
      append_note $key logic "[$pin getName] reaches $kind [pin_name $load]"
    }
  }
  if {$count == 0} {
    append_note $key wrong_ends "[$pin getName] reaches no register"
  }
}
note $key stations [dict size $registers]
note $key feedthrough none

# Points from their own register to the north pins, in the partition
set key points_own
set registers {}
foreach pin [concat [lrange [bus_bits $row_block "" pt_out_data] 0 37] [list [row_port {pt_out_valid[0]}] [row_port {pt_out_done[0]}]]] {
  set trace [trace_back $pin]
  append_note $key row_nets {*}[dict get $trace nets]
  append_note $key repeaters {*}[repeater_records [dict get $trace repeaters] partition]
  set start [dict get $trace start]
  if {[dict get $trace kind] eq "register"} {
    dict set registers [$start getInst] 1
  } else {
    append_note $key wrong_ends "[$pin getName] is driven by [dict get $trace kind]\
      [expr {$start eq "NULL" ? "" : [pin_name $start]}], not a register"
  }
}
note $key stations [dict size $registers]
note $key feedthrough none

# Point feedthroughs: slot s in, slot s+1 out, and the channels between the partitions
set key points_through
set shifted 0
set other {}
foreach {name width} {pt_out_data 38 pt_out_valid 1 pt_out_done 1} {
  foreach out [lrange [bus_bits $row_block "" $name] $width end] {
    set start_name [row_arc $key [$out getName]]
    lassign [port_index [$out getName]] bus bit
    if {$start_name eq "[string map {out in} $bus]\[[expr {$bit - $width}]\]"} {
      incr shifted
    } else {
      lappend other "[$out getName] from [expr {$start_name eq "" ? "nothing" : $start_name}]"
    }
  }
}
note $key feedthrough [expr {[llength $other] == 0 ? "slot s to s+1" : "slot s to s+1 on $shifted arcs, [llength $other] others ([lindex $other 0])"}]
for {set row 0} {$row < 3} {incr row} {
  set north [lindex $partitions $row]
  foreach name {pt_in_data pt_in_valid pt_in_done} {
    foreach in [bus_bits $top_block $north $name] {
      set pin [[$in getMTerm] getName]
      plain_hop $key $in "u_row[expr {$row + 1}]/[string map {_in_ _out_} $pin]"
    }
  }
}

# Points from u_row0 to the pair units
set key points_spine
foreach out [concat [bus_bits $top_block $row0 pt_out_data] [bus_bits $top_block $row0 pt_out_valid] \
               [bus_bits $top_block $row0 pt_out_done]] {
  if {[$out getNet] eq "NULL"} {
    append_note $key wrong_ends "u_row0/[[$out getMTerm] getName] is open"
    continue
  }
  set trace [trace_forward [$out getNet]]
  append_note $key top_nets {*}[dict get $trace nets]
  set count 0
  foreach end [dict get $trace ends] {
    lassign $end load repeaters
    append_note $key repeaters {*}[repeater_records $repeaters top]
    set kind [kind_of $load]
    if {$kind eq "register"} {
      incr count
    } else {
      append_note $key logic "u_row0/[[$out getMTerm] getName] reaches $kind [pin_name $load] before a register"
    }
  }
  if {[llength [dict get $trace ends]] == 0} {
    append_note $key unused "u_row0/[[$out getMTerm] getName]"
  } elseif {$count == 0} {
    append_note $key wrong_ends "u_row0/[[$out getMTerm] getName] reaches no register"
  }
}
note $key feedthrough none

# Timed reset
set key reset
set trace [trace_back [$row0 findITerm rst_n]]
append_note $key top_nets {*}[dict get $trace nets]
append_note $key repeaters {*}[repeater_records [dict get $trace repeaters] top]
# The synchronizer's output is its last register, or the gate that holds it inactive in shift.
set start [dict get $trace start]
set synchronizer 0
if {$start ne "NULL"} {
  set starts [list $start]
  if {[dict get $trace kind] eq "logic"} {
    set starts [dict get [cone_back [lmap iterm [[$start getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] starts]
  }
  foreach driver $starts {
    if {[kind_of $driver] eq "register" && [string match {u_reset_sync.*} [[$driver getInst] getName]]} {
      set synchronizer 1
    }
  }
}
if {!$synchronizer} {
  append_note $key wrong_ends "u_row0/rst_n is driven by [dict get $trace kind]\
    [expr {$start eq "NULL" ? "" : [pin_name $start]}], not the reset synchronizer"
}
for {set row 1} {$row < 4} {incr row} {
  plain_hop $key [[lindex $partitions $row] findITerm rst_n] "u_row[expr {$row - 1}]/rst_thru_n"
}
set start_name [row_arc $key rst_thru_n]
note $key feedthrough [expr {$start_name eq "rst_n" ? "rst_n to rst_thru_n" : "rst_thru_n from [expr {$start_name eq "" ? "nothing" : $start_name}]"}]

# Register bus and responses, registered once in every partition
set hops {}
set key register_bus
foreach name {reg_in_valid reg_in_we reg_in_addr reg_in_wdata} {
  foreach in [bus_bits $top_block $row0 $name] {
    set pin [[$in getMTerm] getName]
    set trace [trace_back $in]
    append_note $key top_nets {*}[dict get $trace nets]
    append_note $key repeaters {*}[repeater_records [dict get $trace repeaters] top]
    if {[dict get $trace kind] ne "register"} {
      append_note $key wrong_ends "u_row0/$pin is driven by [dict get $trace kind], not the master's register"
    }
    for {set row 1} {$row < 4} {incr row} {
      plain_hop $key [[lindex $partitions $row] findITerm $pin] "u_row[expr {$row - 1}]/[string map {_in_ _out_} $pin]"
    }
    registered_hop $key $pin [string map {_in_ _out_} $pin]
  }
}

set key register_responses
foreach name {reg_rdata_out_valid reg_rdata_out_data} {
  foreach out [bus_bits $top_block $row0 $name] {
    set pin [[$out getMTerm] getName]
    set in_pin [string map {_out_ _in_} $pin]
    set trace [trace_forward [$out getNet]]
    append_note $key top_nets {*}[dict get $trace nets]
    foreach end [dict get $trace ends] {
      lassign $end load repeaters
      append_note $key repeaters {*}[repeater_records $repeaters top]
      if {[kind_of $load] ne "register"} {
        append_note $key wrong_ends "u_row0/$pin reaches [kind_of $load] [pin_name $load], not the master's register"
      }
    }
    for {set row 0} {$row < 3} {incr row} {
      plain_hop $key [[lindex $partitions $row] findITerm $in_pin] "u_row[expr {$row + 1}]/$pin"
    }
    registered_hop $key $in_pin $pin
  }
}
foreach key {register_bus register_responses} {
  if {[dict exists $measured $key through]} {
    note $key feedthrough "[lindex [dict get $measured $key through] 0] and [expr {[llength [dict get $measured $key through]] - 1}] more"
  } else {
    note $key feedthrough none
  }
}

# Scan chains: in at the south pins, north through the rows, back south through scan_ret
set key scan_chains
set returned 0
for {set chain 0} {$chain < 4} {incr chain} {
  set row3 [lindex $partitions 3]
  plain_hop $key [$row3 findITerm "scan_in\[$chain\]"] "scan_in\[$chain\]"
  plain_hop $key [$top_block findBTerm "scan_out\[$chain\]"] "u_row3/scan_ret_out\[$chain\]"
  for {set row 0} {$row < 3} {incr row} {
    set north [lindex $partitions $row]
    set south [lindex $partitions [expr {$row + 1}]]
    plain_hop $key [$north findITerm "scan_in\[$chain\]"] "u_row[expr {$row + 1}]/scan_out\[$chain\]"
    plain_hop $key [$south findITerm "scan_ret_in\[$chain\]"] "u_row$row/scan_ret_out\[$chain\]"
  }

  # where the chains meet the top's own segment
  set out [$row0 findITerm "scan_out\[$chain\]"]
  set trace [trace_forward [$out getNet]]
  append_note $key top_nets {*}[dict get $trace nets]
  foreach end [dict get $trace ends] {
    lassign $end load repeaters
    append_note $key repeaters {*}[repeater_records $repeaters top]
    if {[kind_of $load] ne "register"} {
      append_note $key wrong_ends "u_row0/scan_out\[$chain\] reaches [kind_of $load] [pin_name $load], not the top's first register"
    }
  }
  set trace [trace_back [$row0 findITerm "scan_ret_in\[$chain\]"]]
  append_note $key top_nets {*}[dict get $trace nets]
  append_note $key repeaters {*}[repeater_records [dict get $trace repeaters] top]
  if {[dict get $trace kind] ne "register"} {
    append_note $key wrong_ends "u_row0/scan_ret_in\[$chain\] is driven by [dict get $trace kind], not the top's last register"
  }

  if {[row_arc $key "scan_ret_out\[$chain\]"] eq "scan_ret_in\[$chain\]"} {
    incr returned
  }
}
note $key feedthrough [expr {$returned == 4 ? "scan_ret to the south" : "scan_ret to the south in $returned of 4 chains"}]

# Scan enable, south to north through every row
set key scan_enable
plain_hop $key [[lindex $partitions 3] findITerm scan_en] scan_en
for {set row 0} {$row < 3} {incr row} {
  plain_hop $key [[lindex $partitions $row] findITerm scan_en] "u_row[expr {$row + 1}]/scan_en_thru"
}
set start_name [row_arc $key scan_en_thru]
note $key feedthrough [expr {$start_name eq "scan_en" ? "scan_en to scan_en_thru" : "scan_en_thru from [expr {$start_name eq "" ? "nothing" : $start_name}]"}]

# Fit requests to the banks and bank data back to the fit pins. The Broach-SPB specification
# (section Fit read) registers the request at the pins, clocks the banks at the next edge and
# registers the read data beside the bank, after the column select and at the pins.
set key fit
set request_registers_expected 1
set read_registers_expected 3

proc register_levels {nets targets} {
  set all_nets {}
  set first {}
  for {set level 0} {$level <= 6} {incr level} {
    set cone [cone_forward $nets]
    lappend all_nets {*}[dict get $cone nets]
    set registers {}
    foreach end [dict get $cone ends] {
      if {[dict exists $targets $end]} {
        return [dict create levels $level first $first nets $all_nets]
      }
      if {[kind_of $end] eq "register"} {
        dict set registers [$end getInst] 1
      }
    }
    if {$level == 0} {
      set first [dict keys $registers]
    }
    set nets {}
    foreach inst [dict keys $registers] {
      set output [output_of $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
    if {[llength $nets] == 0} break
  }
  return [dict create levels -1 first $first nets $all_nets]
}

set request_nets {}
foreach name {fit_req_valid fit_req_col fit_req_index fit_req_count} {
  foreach port [bus_bits $top_block "" $name] {
    lappend request_nets [$port getNet]
  }
}
set bank_inputs {}
set bank_outputs {}
foreach bank $banks {
  foreach iterm [$bank getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    set name [[$iterm getMTerm] getName]
    if {[regexp {^A_(ADDR|MEN|REN)} $name]} {
      dict set bank_inputs $iterm 1
    } elseif {[string match {A_DOUT*} $name]} {
      lappend bank_outputs $iterm
    }
  }
}
set request [register_levels $request_nets $bank_inputs]
set back [cone_back [dict keys $bank_inputs]]
set back_nets {}
foreach net [dict get $back nets] {
  dict set back_nets $net 1
}
foreach net [unique [dict get $request nets]] {
  if {[dict exists $back_nets $net]} {
    append_note $key top_nets $net
  }
}

set response_ports {}
foreach port [bus_bits $top_block "" fit_rsp_data] {
  dict set response_ports $port 1
}
set read [register_levels [lmap iterm $bank_outputs {$iterm getNet}] $response_ports]
append_note $key top_nets {*}[dict get $read nets]

# The read data register belongs in the pin channel of its bank, the widest gap between two
# banks on top of each other.
set pin_channel 0
foreach bank $banks {
  set box [$bank getBBox]
  set gap ""
  foreach other $banks {
    set other_box [$other getBBox]
    if {[$other_box xMin] >= [$box xMax] || [$other_box xMax] <= [$box xMin] || [$other_box yMin] < [$box yMax]} continue
    set distance [expr {[$other_box yMin] - [$box yMax]}]
    if {$gap eq "" || $distance < $gap} {
      set gap $distance
    }
  }
  if {$gap ne ""} {
    set pin_channel [expr {max($pin_channel, $gap)}]
  }
}
set read_registers {}
set worst_distance 0
foreach iterm $bank_outputs {
  set trace [trace_forward [$iterm getNet]]
  set box [[$iterm getInst] getBBox]
  foreach end [dict get $trace ends] {
    lassign $end load repeaters
    if {[kind_of $load] ne "register"} {
      append_note $key wrong_ends "[pin_name $iterm] reaches [kind_of $load] [pin_name $load] before a register"
      continue
    }
    dict set read_registers [$load getInst] 1
    lassign [location [$load getInst]] x y
    set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
    set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
    set worst_distance [expr {max($worst_distance, $dx + $dy)}]
  }
}
foreach port [dict keys $response_ports] {
  set trace [trace_back $port]
  append_note $key top_nets {*}[dict get $trace nets]
}
# Inverters are left out here, since in the request and column select logic they are logic.
set fit_repeaters {}
foreach net [unique [dict get $measured $key top_nets]] {
  set driver [driver_of $net]
  if {$driver ne "NULL" && [kind_of $driver] eq "repeater" && ![string match {sg13g2_inv_*} [[[$driver getInst] getMaster] getName]]} {
    lappend fit_repeaters [$driver getInst]
  }
}
note $key repeaters [repeater_records $fit_repeaters top]
note $key fit [dict create request_levels [dict get $request levels] request_expected $request_registers_expected \
  pin_registers [llength [dict get $request first]] read_levels [dict get $read levels] \
  read_expected $read_registers_expected read_registers [dict size $read_registers] \
  read_distance [um $worst_distance] pin_channel [um $pin_channel]]
note $key feedthrough none

# Clock trunk: one buffer in the channel north of each partition, each fed by the one in the
# channel before it. A pin driver in the same channel, behind the delay buffers that balance
# the partition's pin on its own, drives the partition's clk and nothing else. Antenna
# diodes are not loads.
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [kind_of $iterm] ne "diode"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc in_channel {inst row} {
  lassign [location $inst] x y
  lassign [lindex $::channels $row] south north
  return [expr {$y > $south && $y < $north}]
}

set key clock
set in_channel 0
set trunk_buffers {}
for {set row 0} {$row < 4} {incr row} {
  set net [[[lindex $partitions $row] findITerm clk] getNet]
  append_note $key top_nets $net
  set driver [driver_of $net]
  if {$driver eq "NULL" || [kind_of $driver] ne "repeater"} {
    append_note $key wrong_ends "u_row$row/clk is not driven by a buffer"
    lappend trunk_buffers NULL
    continue
  }
  set pin_driver [$driver getInst]
  append_note $key repeaters {*}[repeater_records [list $pin_driver] top pin]
  if {[llength [clock_loads $net]] != 1} {
    append_note $key wrong_ends "the pin driver [$pin_driver getName] of u_row$row/clk drives\
      [llength [clock_loads $net]] pins"
  }
  set stage $pin_driver
  set trunk_buffer NULL
  for {set step 0} {$step < 40} {incr step} {
    if {![in_channel $stage $row]} {
      lassign [location $stage] x y
      append_note $key wrong_ends [format "[$stage getName] of u_row$row/clk is at y = %.2f um, outside its channel" [um $y]]
    }
    set feed [[input_of $stage] getNet]
    set feeder [driver_of $feed]
    if {$feeder eq "NULL" || [kind_of $feeder] ne "repeater"} {
      append_note $key wrong_ends "u_row$row/clk is not fed from a buffer in its channel"
      break
    }
    set stage [$feeder getInst]
    append_note $key top_nets $feed
    # the trunk buffer drives the next channel's too, or, in the last channel, is fed by
    # the trunk buffer of the channel before
    set upstream [driver_of [[input_of $stage] getNet]]
    set previous [expr {$row == 3 ? [lindex $trunk_buffers 2] : "NULL"}]
    if {[llength [clock_loads $feed]] > 1
        || ($previous ne "NULL" && $upstream ne "NULL" && [$upstream getInst] eq $previous)} {
      set trunk_buffer $stage
      break
    }
    append_note $key repeaters {*}[repeater_records [list $stage] top delay]
  }
  lappend trunk_buffers $trunk_buffer
  if {$trunk_buffer eq "NULL"} {
    append_note $key wrong_ends "no trunk buffer found for u_row$row/clk"
    continue
  }
  append_note $key repeaters {*}[repeater_records [list $trunk_buffer] top trunk]
  if {[in_channel $trunk_buffer $row]} {
    incr in_channel
  } else {
    lassign [location $trunk_buffer] x y
    append_note $key wrong_ends [format "the trunk buffer [$trunk_buffer getName] of u_row$row is at y = %.2f um, outside its\
      channel" [um $y]]
  }
  set feed [[input_of $trunk_buffer] getNet]
  append_note $key top_nets $feed
  if {$row > 0} {
    set previous [lindex $trunk_buffers [expr {$row - 1}]]
    set feeder [driver_of $feed]
    if {$previous eq "NULL" || $feeder eq "NULL" || [$feeder getInst] ne $previous} {
      append_note $key wrong_ends "the trunk from u_row[expr {$row - 1}] to u_row$row does not pass exactly one buffer"
    }
  }
}
note $key in_channel $in_channel
note $key feedthrough none

# Verdicts

set layer_share_limit 0.95
set layer_use_limit 0.01
set station_limit 100.0
set tech [ord::get_db_tech]
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
# Partitions signal on Metal1 to Metal4, the top adds Metal5 and TopMetal1, and TopMetal2
# carries power only.
set level_layers [dict create \
  partition [lrange $routing_layers 0 [lsearch -exact $routing_layers Metal4]] \
  top [lrange $routing_layers 0 [lsearch -exact $routing_layers TopMetal1]]]

puts ""
puts "Bus plan of $top_path against $plan_path, section Buses and segments"
puts "Partition wires and arcs from $row_path, the same in every copy, arc budgets from $::env(ROW_SDC)"
if {$view ne "final"} {
  puts "ESTIMATE: nets without routed wires are measured on their global route guides"
}
puts ""
puts "Rules"
puts [format "  layer        the planned layers carry at least %.0f%% of the segment's routed length, vias not counted\
  and partition wires once in each copy" [expr {100 * $layer_share_limit}]]
puts [format "               every planned layer carries at least %.0f%% of it" [expr {100 * $layer_use_limit}]]
puts "               partition wires on Metal1 to Metal4 and top wires on Metal1 to TopMetal1 only"
puts "  feedthrough  the partition pins that the segment passes, in the plan's words"
puts "  stations     registers and repeaters (buffers, inverters, delay cells) where the plan names them, none elsewhere"
puts "               a port buffer sits on a port of its level, a hold cell is a delay cell, an arc buffer is in a"
puts "               partition arc, a partition input buffer is a top buffer whose only load is one partition input"
puts [format "               a station at the pins lies within %.0f um of its pin" $station_limit]
puts "               other repeaters lie in the places that the plan names: the north band, the spine between the bank"
puts "               flanks from u_row0 up, the bank channels, the channels between the partitions, the south band"
puts "               under u_row3, or the partitions"
puts "               an arc's budget is the cycle less the setup uncertainty and the partition's delays at both ends"
puts "               at most N um between repeaters: no top wire of the segment reaches more than N um from its driver"
puts "               to a load"
puts "               Nx buffers on wires over L um: every top buffer whose net spans more than L um (half perimeter)"
puts "               is a buffer of at least N times the drive (sg13g2_buf_N or stronger)"
puts ""

proc counted {number word} {
  return "$number $word[expr {$number == 1 ? "" : "s"}]"
}

proc percent {part whole} {
  return [expr {$whole > 0 ? round(100.0 * $part / $whole) : 0}]
}

proc print_item {item result planned measured} {
  puts [format "  %-12s %-8s %-30s %s" $item $result $planned $measured]
}

proc print_problems {problems} {
  foreach problem [lrange $problems 0 4] {
    puts "      $problem"
  }
  if {[llength $problems] > 5} {
    puts "      and [expr {[llength $problems] - 5}] more"
  }
}

proc notes {key field} {
  if {[dict exists $::measured $key $field]} {
    return [dict get $::measured $key $field]
  }
  return {}
}

# The stations column is a list of clauses separated by commas. A clause that names a kind of
# cell (port buffers, hold cells, repeaters in some places) admits that kind and needs at least
# one of it, and a kind that no clause names fails the segment.
set places {"the north band" "the spine" "the bank channels" "the channels" "the south band" "the partitions"}

proc stations_rule {text} {
  set clauses {}
  foreach piece [split [regsub -all {,\s*} [plain $text] ","] ","] {
    set piece [string trim $piece]
    if {[llength $clauses] && [lindex $clauses end 0] eq "places" && [string match "the *" $piece]} {
      set more [lmap place [split [regsub -all { and (the )} $piece {,\1}] ","] {string trim $place}]
      if {[llength [lmap place $more {expr {$place in $::places ? [continue] : $place}}]] == 0} {
        lset clauses end 1 [concat [lindex $clauses end 1] $more]
        continue
      }
    }
    if {[regexp {^(one buffer|buffers) per arc( within ([0-9.]+) ns)?$} $piece -> count -> budget]} {
      lappend clauses [list [expr {$count eq "buffers" ? "buffers" : "one_buffer"}] $budget]
      continue
    }
    if {[regexp {^repeaters in (.*)$} $piece -> list]} {
      set named {}
      foreach place [split [regsub -all { and (the )} $list {,\1}] ","] {
        set place [string trim $place]
        if {$place ni $::places} {
          return [list [list unknown $piece]]
        }
        lappend named $place
      }
      lappend clauses [list places $named]
      continue
    }
    if {[regexp {^at most ([0-9.]+) um between repeaters$} $piece -> spacing]} {
      lappend clauses [list spacing $spacing]
      continue
    }
    if {[regexp {^(\d+)x buffers on wires over ([0-9.]+) um$} $piece -> strength span]} {
      lappend clauses [list strength [list $strength $span]]
      continue
    }
    switch -- $piece {
      "none" { lappend clauses none }
      "station at the pins" { lappend clauses station_at_pins }
      "input register" { lappend clauses input_register }
      "one register per partition" { lappend clauses register_per_partition }
      "registers as in the fit budget" { lappend clauses fit_budget }
      "one buffer in each channel" { lappend clauses buffer_per_channel }
      "pin drivers" { lappend clauses pin }
      "delay buffers" { lappend clauses delay }
      "port buffers" { lappend clauses port }
      "hold cells" { lappend clauses hold }
      "partition input buffers" { lappend clauses input }
      default { lappend clauses [list unknown $piece] }
    }
  }
  return $clauses
}

# place of a repeater at the top, from its centre in um
proc top_place {x y} {
  set inside [expr {$x >= [um $::spine_west] && $x <= [um $::spine_east]}]
  if {$y > [um $::spine_north]} {
    return "the north band"
  }
  if {$y >= [um $::spine_south]} {
    if {$inside} {
      return "the spine"
    }
    return [expr {$y >= [um $::bank_south] ? "the bank channels" : "the channels"}]
  }
  foreach channel $::channels {
    lassign $channel south north
    if {$y >= [um $south] && $y <= [um $north]} {
      return "the channels"
    }
  }
  if {$y < [um [[[lindex $::partitions end] getBBox] yMin]]} {
    return "the south band"
  }
  return "beside the partitions"
}

# Longest reach from a driver to a load over the segment's top nets, in um: {reach net}
proc longest_reach {key} {
  set worst {0.0 ""}
  foreach net [unique [notes $key top_nets]] {
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    lassign [pin_xy $driver] driver_x driver_y
    foreach load [loads_of $net] {
      lassign [pin_xy $load] x y
      set reach [um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
      if {$reach > [lindex $worst 0]} {
        set worst [list $reach [$net getName]]
      }
    }
  }
  return $worst
}

# half perimeter of a net's pins in um
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [pin_xy $bterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [um [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

proc judge_stations {key clauses} {
  set problems [concat [notes $key wrong_ends] [notes $key logic] [notes $key registers]]
  if {[llength $clauses] == 0} {
    return [list FAIL "" [list "the plan gives no stations"]]
  }
  if {"none" in $clauses && [llength $clauses] > 1} {
    lappend problems "the plan's \"none\" goes with other clauses"
  }

  # repeaters by kind, each cell once
  set kinds {}
  set seen {}
  set top_places {}
  set top_buffers {}
  foreach record [lsort -unique [notes $key repeaters]] {
    lassign $record inst master x y level role
    if {[dict exists $seen $inst]} continue
    dict set seen $inst 1
    if {$level eq "top"} {
      lappend top_buffers [list $inst $master]
    }
    if {$role eq "repeater" && $level eq "top"} {
      set place [top_place $x $y]
      dict lappend top_places $place [list $inst $x $y]
      dict lappend kinds "top $place" $inst
    } elseif {$role eq "repeater"} {
      dict lappend kinds "partition" $inst
    } else {
      dict lappend kinds $role $inst
    }
  }
  set admitted {}
  set texts {}
  set words {port "port buffer" hold "hold cell" pin "pin driver" delay "delay buffer" input "partition input buffer"}
  foreach clause $clauses {
    lassign $clause name argument
    switch -- $name {
      none {
        lappend texts "[counted [llength [notes $key registers]] register]"
      }
      port - hold - pin - delay - input {
        lappend admitted $name
        if {![dict exists $kinds $name]} {
          lappend problems "no [dict get $words $name], which the plan names"
        }
      }
      places {
        foreach place $argument {
          set kind [expr {$place eq "the partitions" ? "partition" : "top $place"}]
          lappend admitted $kind
          if {![dict exists $kinds $kind]} {
            lappend problems "no repeater in $place, which the plan names"
          }
        }
      }
      spacing {
        lassign [longest_reach $key] reach net
        lappend texts [format "longest top wire %.0f um from its driver (%s)" $reach $net]
        if {$reach > $argument} {
          lappend problems [format "the net $net reaches %.1f um from its driver, over %s um" $reach $argument]
        }
      }
      strength {
        lassign $argument strength span
        set long 0
        set weak {}
        foreach item $top_buffers {
          lassign $item name master
          if {![regexp {^sg13g2_buf_(\d+)$} $master -> drive]} continue
          set net [[output_of [$::top_block findInst $name]] getNet]
          if {$net eq "NULL" || [net_span $net] <= $span} continue
          incr long
          if {$drive < $strength} {
            lappend weak [format "%s (%s) drives %.0f um" $name $master [net_span $net]]
          }
        }
        lappend texts "[counted $long buffer] on wires over $span um, [llength $weak] below ${strength}x"
        foreach item $weak {
          lappend problems "$item, below ${strength}x"
        }
      }
      station_at_pins {
        if {![dict exists $::measured $key stations] || ![dict exists $::measured $key station_distance]} {
          lappend problems "a station at the pins is measured only from the ADC pins"
          continue
        }
        set distance [dict get $::measured $key station_distance]
        if {$distance > $::station_limit} {
          lappend problems [format "[dict get $::measured $key station_worst] is %.1f um away" $distance]
        }
        lappend texts [format "%s, farthest %.1f um from its pin" \
          [counted [dict get $::measured $key stations] register] $distance]
      }
      input_register {
        if {![dict exists $::measured $key stations]} {
          lappend problems "an input register is measured only on the own slot"
          continue
        }
        lappend texts [counted [dict get $::measured $key stations] register]
      }
      register_per_partition {
        set registered [expr {[dict exists $::hops $key] ? [dict get $::hops $key] : 0}]
        if {$registered == 0} {
          lappend problems "no pin is registered in the partition"
        }
        lappend texts "[counted $registered pin] registered once in the partition"
      }
      fit_budget {
        if {![dict exists $::measured $key fit]} {
          lappend problems "the fit budget is measured only on the fit port"
          continue
        }
        set fit [dict get $::measured $key fit]
        dict with fit {
          if {$request_levels != $request_expected} {
            lappend problems "the request reaches the banks after $request_levels registers, not $request_expected"
          }
          if {$read_levels != $read_expected} {
            lappend problems "bank data reaches the fit pins after $read_levels registers, not $read_expected"
          }
          if {$read_distance > $pin_channel} {
            lappend problems [format "a read data register lies %.1f um from its bank, wider than the %.2f um pin channel" \
              $read_distance $pin_channel]
          }
          lappend texts [format "request %s (%d pin registers), read data %s, the first %.1f um from its bank at most" \
            [counted $request_levels register] $pin_registers [counted $read_levels register] $read_distance]
        }
      }
      buffer_per_channel {
        if {![dict exists $::measured $key in_channel]} {
          lappend problems "a buffer in each channel is measured only on the clock trunk"
          continue
        }
        lappend admitted trunk
        lappend texts "[dict get $::measured $key in_channel] of 4 partitions driven by a buffer in their channel"
      }
      one_buffer - buffers {
        set arcs [notes $key arcs]
        if {[llength $arcs] == 0} {
          lappend problems "no partition arcs on this segment"
          continue
        }
        lappend admitted arc
        set counts {}
        set budgets {}
        foreach arc $arcs {
          lassign $arc start out buffers kind budget
          dict incr counts $buffers
          if {$budget eq ""} {
            lappend problems "the arc from $start to $out has no budget in the partition's constraints"
          } else {
            dict incr budgets [format %.3f $budget]
          }
        }
        if {$name eq "one_buffer"} {
          dict for {buffers arcs_with} $counts {
            if {$buffers != 1} {
              lappend problems "[counted $arcs_with arc] with [counted $buffers buffer]"
            }
          }
        } elseif {[dict exists $counts 0]} {
          lappend problems "[counted [dict get $counts 0] arc] without a buffer"
        }
        if {[llength $arcs] == 1} {
          set text "[counted [dict keys $counts] buffer] on the arc"
        } elseif {[dict size $counts] == 1} {
          set text "[counted [dict keys $counts] buffer] on each of [counted [llength $arcs] arc]"
        } else {
          set text "[counted [llength $arcs] arc], [join [lmap {buffers arcs_with} [lsort -stride 2 -integer -index 0 $counts] \
            {expr {"$arcs_with with [counted $buffers buffer]"}}] ", "]"
        }
        if {[dict size $budgets]} {
          append text ", budget [join [lsort -real [dict keys $budgets]] {, }] ns"
        }
        if {$argument ne ""} {
          foreach budget [dict keys $budgets] {
            if {abs($budget - $argument) > 0.0005} {
              lappend problems "[counted [dict get $budgets $budget] arc] with a budget of $budget ns in the partition's\
                constraints, not $argument ns"
            }
          }
        }
        lappend texts $text
      }
      unknown {
        lappend problems "the plan's \"$argument\" is not understood"
      }
    }
  }

  # every kind of repeater on the segment must be named
  set found {}
  foreach kind [lsort [dict keys $kinds]] {
    set count [llength [dict get $kinds $kind]]
    if {$kind eq "arc"} {
      set label [counted $count "arc buffer"]
    } elseif {$kind eq "trunk"} {
      set label [counted $count "trunk buffer"]
    } elseif {[dict exists $words $kind]} {
      set label [counted $count [dict get $words $kind]]
    } elseif {$kind eq "partition"} {
      set label "[counted $count repeater] in the partitions"
    } else {
      set place [string range $kind 4 end]
      set label "[counted $count repeater] in $place"
      if {$place eq "the bank channels"} {
        set depth 0.0
        foreach item [dict get $top_places $place] {
          lassign $item inst x y
          set depth [expr {max($depth, $x < [um $::centre] ? [um $::spine_west] - $x : $x - [um $::spine_east])}]
        }
        append label [format " (at most %.1f um from the spine)" $depth]
      }
    }
    lappend found $label
    if {$kind in $admitted} continue
    if {[string match "top *" $kind]} {
      set place [string range $kind 4 end]
      foreach item [lrange [dict get $top_places $place] 0 1] {
        lassign $item inst x y
        lappend problems [format "repeater $inst at (%.1f, %.1f) um is in $place, which the plan doesn't name" $x $y]
      }
      if {$count > 2} {
        lappend problems "[expr {$count - 2}] more repeaters in $place"
      }
    } else {
      lappend problems "$label, which the plan doesn't name"
    }
  }
  if {[llength $found] == 0} {
    lappend found "no repeater"
  }
  set text [join [concat $texts $found] ", "]
  set unused [llength [notes $key unused]]
  if {$unused} {
    append text ", [counted $unused pin] unused at the top"
  }
  return [list [expr {[llength $problems] ? "FAIL" : "PASS"}] $text $problems]
}

set repeater_path $report_dir/bus_plan_repeaters.txt
set repeater_file [open $repeater_path w]
set failed {}
set estimated 0
set number 0
foreach row $rows {
  lassign $row line cells
  lassign $cells bus segment planned_layers planned_feedthrough planned_stations
  incr number
  set name "[shown $bus], [shown $segment]"
  puts "Segment $number (plan line $line): $name"
  print_item item result planned measured
  set index [lsearch -exact $segment_keys "[plain $bus]|[plain $segment]"]
  if {$index < 0 || $index % 2 != 0} {
    puts "  no measurement is known for this segment"
    lappend failed "$name: not measured"
    puts ""
    continue
  }
  set key [lindex $segment_keys [expr {$index + 1}]]
  set bad {}

  # layers
  set planned {}
  set unknown {}
  foreach word [split [regsub -all { and } $planned_layers ","] ","] {
    set word [string trim $word]
    if {$word eq ""} continue
    if {[regexp {^(\w+) to (\w+)$} $word -> first last] && [lsearch -exact $routing_layers $first] >= 0
        && [lsearch -exact $routing_layers $last] > [lsearch -exact $routing_layers $first]} {
      lappend planned {*}[lrange $routing_layers [lsearch -exact $routing_layers $first] [lsearch -exact $routing_layers $last]]
    } elseif {$word in $routing_layers} {
      lappend planned $word
    } else {
      lappend unknown $word
    }
  }
  set sources {wire 0 guides 0 none 0}
  set totals {}
  set off_level {}
  set longest 0.0
  set longest_net ""
  foreach {field copies level} [list top_nets 1 top row_nets [llength $partitions] partition] {
    foreach net [unique [notes $key $field]] {
      if {[$net getITermCount] + [$net getBTermCount] < 2} continue
      lassign [net_lengths $net] source lengths
      dict incr sources $source
      set net_total [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
      if {$level eq "top" && $net_total > $longest} {
        set longest $net_total
        set longest_net [$net getName]
      }
      dict for {layer length} $lengths {
        set totals [add_length $totals $layer [expr {$copies * $length}]]
        if {$layer ni [dict get $level_layers $level]} {
          set off_level [add_length $off_level "$level [$net getName] on $layer" $length]
        }
      }
    }
  }
  set total 0.0
  set on_plan 0.0
  dict for {layer length} $totals {
    set total [expr {$total + $length}]
    if {$layer in $planned} {
      set on_plan [expr {$on_plan + $length}]
    }
  }
  set shares {}
  foreach {layer length} [lsort -stride 2 -index 1 -real -decreasing $totals] {
    if {[percent $length $total] >= 1} {
      lappend shares "$layer [percent $length $total]%"
    }
  }
  set nets [expr {[dict get $sources wire] + [dict get $sources guides] + [dict get $sources none]}]
  if {$total > 0} {
    set measured_layers [format "%s of %.0f um on %d nets, %d%% planned" [join $shares ", "] $total $nets [percent $on_plan $total]]
    if {$longest_net ne ""} {
      append measured_layers [format ", longest top net %.0f um (%s)" $longest $longest_net]
    }
  } else {
    set measured_layers "no wire on $nets nets"
  }
  set problems {}
  if {[llength $unknown] || [llength $planned] == 0} {
    lappend problems "the plan's layers \"$planned_layers\" are not layers of the kit"
  }
  if {$nets == 0} {
    lappend problems "no nets found"
  }
  if {[dict get $sources none] > 0} {
    lappend problems "[dict get $sources none] of $nets nets have no routed wires"
  }
  if {$total > 0 && $on_plan / $total < $layer_share_limit} {
    lappend problems [format "the planned layers carry %d%% of the length" [percent $on_plan $total]]
  }
  foreach layer [unique $planned] {
    if {$total > 0 && (![dict exists $totals $layer] || [dict get $totals $layer] < $layer_use_limit * $total)} {
      lappend problems [format "the planned layer $layer carries less than %.0f%% of the length" [expr {100 * $layer_use_limit}]]
    }
  }
  dict for {what length} $off_level {
    lappend problems [format "%s, %.1f um, outside the specification's layers for its level" $what $length]
  }
  set result [expr {[llength $problems] ? "FAIL" : "PASS"}]
  if {[dict get $sources guides] > 0} {
    set measured_layers "GUIDES [dict get $sources guides] nets: $measured_layers"
    if {$result eq "PASS"} {
      set result ESTIMATE
      incr estimated
    }
  }
  print_item layer $result [shown $planned_layers] $measured_layers
  print_problems $problems
  if {$result eq "FAIL"} {
    lappend bad layer
  }

  # feedthrough
  set feedthrough [dict get $measured $key feedthrough]
  set result [expr {[plain $planned_feedthrough] eq [plain $feedthrough] ? "PASS" : "FAIL"}]
  print_item feedthrough $result [shown $planned_feedthrough] $feedthrough
  if {$result eq "FAIL"} {
    lappend bad feedthrough
  }

  # stations and repeaters
  set rule [stations_rule $planned_stations]
  lassign [judge_stations $key $rule] result text problems
  print_item stations $result [shown $planned_stations] $text
  print_problems $problems
  if {$result eq "FAIL"} {
    lappend bad stations
  }
  set records [notes $key repeaters]
  set names [unique [lmap record $records {lindex $record 0}]]
  set masters {}
  foreach record $records {
    dict set masters [lindex $record 0] [lindex $record 1]
  }
  set by_master {}
  dict for {inst master} $masters {
    dict incr by_master $master
  }
  set listed [join [lmap {master count} $by_master {expr {"$count $master"}}] ", "]
  print_item repeaters "" "" "[llength $names][expr {[llength $names] ? " ($listed)" : ""}]"
  foreach record [lsort -unique $records] {
    puts $repeater_file "$key [join $record { }]"
  }

  if {[llength $bad]} {
    lappend failed "$name: [join $bad {, }]"
  }
  puts ""
}
close $repeater_file
puts "Repeaters of every segment: $repeater_path"

# Verdict
foreach fault $plan_faults {
  puts "PLAN TABLE: $fault"
}
set count [llength $rows]
set reasons {}
if {[llength $plan_faults]} {
  lappend reasons "[llength $plan_faults] faults in the plan's table"
}
if {[llength $failed]} {
  lappend reasons "[llength $failed] of $count segments disagree ([join $failed {; }])"
}
set measured_keys [lmap row $rows {
  set index [lsearch -exact $segment_keys "[plain [lindex $row 1 0]]|[plain [lindex $row 1 1]]"]
  expr {$index >= 0 ? [lindex $segment_keys [expr {$index + 1}]] : [continue]}
}]
foreach {text key} $segment_keys {
  if {$key ni $measured_keys} {
    lappend reasons "the plan has no row for $text"
  }
}
if {[llength $reasons]} {
  puts "BUS PLAN FAIL layout: [join $reasons {; }]"
  exit 1
}
if {$view ne "final"} {
  puts "BUS PLAN ESTIMATE layout: every segment agrees, $estimated layer items on global route guides"
  exit 0
}
puts "BUS PLAN PASS layout"
