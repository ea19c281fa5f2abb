# Utilization, channels, outline and pins of a level's final database

read_db $::env(IN)
set level $::env(DESIGN)
set block [ord::get_db_block]
set failures {}
set report [open $::env(OUT) w]

proc say {text} {
  puts $text
  puts $::report $text
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box_area {box} {
  return [expr {[um [$box dx]] * [um [$box dy]]}]
}

switch $level {
  spb_row { set utilization_target 54.0 }
  spb_top { set utilization_target 52.0 }
  default {
    say "PLAN FINAL FAIL: no targets for $level"
    exit 1
  }
}
set utilization_tolerance 2.0
set channel_limit 30.0
set aspect_target 2.3
set aspect_tolerance 0.01

# Utilization: cells over the core without fill, decap or taps. At the top the
# banks count as cells and the partitions leave the core.
set core [$block getCoreArea]
set core_area [box_area $core]
set cell_area 0.0
set cell_count 0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[$master getName] eq "spb_row"} {
    lappend partitions $inst
    set outline [$inst getBBox]
    set core_area [expr {$core_area - [um [$outline getDX]] * [um [$outline getDY]]}]
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr cell_count
}
set utilization [expr {100.0 * $cell_area / $core_area}]
say [format "utilization %.2f%%: %d cells and macros of %.1f um2 over %.1f um2 of core" \
  $utilization $cell_count $cell_area $core_area]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  lappend failures [format "utilization %.2f%% is more than %.0f points from %.0f%%" \
    $utilization $utilization_tolerance $utilization_target]
} else {
  say [format "PLAN FINAL PASS: utilization %.2f%% within %.0f points of %.0f%%" \
    $utilization $utilization_tolerance $utilization_target]
}

# Channels between the stacked partitions, south to north
if {$level eq "spb_top"} {
  if {[llength $partitions] != 4} {
    lappend failures "[llength $partitions] instances of spb_row, not 4"
  }
  set stack [lsort -command {apply {{a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
  }}} $partitions]
  set widest 0.0
  for {set i 1} {$i < [llength $stack]} {incr i} {
    set below [lindex $stack [expr {$i - 1}]]
    set above [lindex $stack $i]
    set channel [um [expr {[[$above getBBox] yMin] - [[$below getBBox] yMax]}]]
    say [format "channel between %s and %s: %.2f um" [$below getName] [$above getName] $channel]
    if {$channel < 0 || $channel > $channel_limit} {
      lappend failures [format "channel between %s and %s is %.2f um, not 0 to %.0f um" \
        [$below getName] [$above getName] $channel $channel_limit]
    }
    set widest [expr {max($widest, $channel)}]
  }
  if {[llength $stack] > 1 && $widest <= $channel_limit} {
    say [format "PLAN FINAL PASS: channels at most %.2f um, limit %.0f um" $widest $channel_limit]
  }
} else {
  say "channels: $level holds no partition"
}

# Outline, north the short edge
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$height / $width}]
say [format "outline %.2f by %.2f um, 1:%.4f" $width $height $aspect]
if {$level eq "spb_top"} {
  if {abs($aspect - $aspect_target) > $aspect_tolerance} {
    lappend failures [format "outline is 1:%.4f, not 1:%.1f with north the short edge" $aspect $aspect_target]
  } else {
    say [format "PLAN FINAL PASS: outline 1:%.4f with north the short edge" $aspect]
  }
} else {
  say "the outline of $level is set by the top's core width and is not held to 1:$aspect_target"
}

# Pin sides and order at the top, from the tables of the pin specification

# lines of one section, up to the next heading
proc spec_section {lines title} {
  set start [lsearch -exact $lines $title]
  if {$start < 0 || ![regexp {^-+$} [lindex $lines [expr {$start + 1}]]]} {
    error "it has no section $title"
  }
  set section {}
  foreach line [lrange $lines [expr {$start + 2}] end] next [lrange $lines [expr {$start + 3}] end] {
    if {[regexp {^-+$} $next] && $line ne ""} break
    lappend section $line
  }
  return $section
}

# cells of the rows of the first table in a section
proc spec_table {section title} {
  set borders 0
  set columns {}
  set rows {}
  foreach line $section {
    if {[regexp {^=+( +=+)+ *$} $line]} {
      incr borders
      if {$borders == 3} break
      set columns [lmap span [regexp -all -inline -indices {=+} $line] {lindex $span 0}]
      continue
    }
    if {$borders != 2 || [string trim $line] eq ""} continue
    set cells {}
    foreach first $columns next [lrange $columns 1 end] {
      set last [expr {$next eq "" ? "end" : $next - 1}]
      lappend cells [string trim [string range $line $first $last]]
    }
    if {[lindex $cells 0] eq "" && [llength $rows] > 0} {
      set previous [lindex $rows end]
      foreach index [lsearch -all -not -exact $cells ""] {
        lset previous $index "[lindex $previous $index] [lindex $cells $index]"
      }
      lset rows end $previous
    } else {
      lappend rows $cells
    }
  }
  if {$borders < 3} {
    error "section $title has no table"
  }
  return $rows
}

# Expand a row of the north or west table to its pins. The ADC row is expanded with
# the bit and position formulas of the section text and the ranges given there.
proc spec_row {edge first last cell text} {
  if {[regexp {^``([^`]+)``$} $cell -> name]} {
    set pins [list $first $name]
  } elseif {[regexp {^``([^`\[]+)\[(\d+)\]`` to ``([^`\[]+)\[(\d+)\]``$} $cell -> name low other high]
            && $other eq $name} {
    set pins {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend pins [expr {$first + $bit - $low}] "$name\[$bit\]"
    }
  } elseif {[regexp {^``([a-z_]+)(\d+)`` to ``([a-z_]+)(\d+)``, at ``([^`]+)``$} $cell -> stem low other high formula]
            && $other eq $stem} {
    if {![regexp "Bit ``(\[^`\]+)`` of ``${stem}<(\[a-z\])>``" $text -> bit_formula bus_variable]} {
      error "the $edge row $first has no rule for the bits of $stem"
    }
    set ranges {}
    foreach {-> variable from to} [regexp -all -inline {``([a-z])`` from (\d+) to (\d+)} $text] {
      dict set ranges $variable [list $from $to]
    }
    if {![dict exists $ranges $bus_variable] || [dict get $ranges $bus_variable] ne [list $low $high]} {
      error "the $edge row $first gives $stem$low to $stem$high, but $bus_variable is not from $low to $high"
    }
    foreach expression [list $bit_formula $formula] {
      if {![regexp {^[a-z0-9 +*]+$} $expression]} {
        error "the $edge row $first has a formula that cannot be read: $expression"
      }
    }
    set bit_expression [regsub -all {([a-z])} [regsub -all {(\d) *([a-z])} $bit_formula {\1*\2}] {$\1}]
    set position_expression [regsub -all {([a-z])} [regsub -all {(\d) *([a-z])} $formula {\1*\2}] {$\1}]
    set combinations 1
    dict for {variable range} $ranges {
      set combinations [expr {$combinations * ([lindex $range 1] - [lindex $range 0] + 1)}]
    }
    set pins {}
    for {set count 0} {$count < $combinations} {incr count} {
      set rest $count
      dict for {variable range} $ranges {
        lassign $range from to
        set $variable [expr {$from + $rest % ($to - $from + 1)}]
        set rest [expr {$rest / ($to - $from + 1)}]
      }
      lappend pins [expr $position_expression] "$stem[set $bus_variable]\[[expr $bit_expression]\]"
    }
  } else {
    error "the $edge row $first lists pins that cannot be read: $cell"
  }
  if {[llength $pins] / 2 != $last - $first + 1} {
    error "the $edge row $first to $last lists [expr {[llength $pins] / 2}] pins"
  }
  foreach {position name} $pins {
    if {$position < $first || $position > $last} {
      error "the $edge row $first to $last puts $name at position $position"
    }
  }
  return $pins
}

# wanted edge and position of every pin, and the pin count of each edge
proc spec_pins {file} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set wanted {}
  set counts {}
  foreach edge {north west south} {
    set title "[string totitle $edge] edge"
    set section [spec_section $lines $title]
    set text [regsub -all {\s+} [join $section " "] " "]
    set pins {}
    set index 0
    foreach cells [spec_table $section $title] {
      if {$edge eq "south"} {
        if {![regexp {^``([^`]+)``$} [lindex $cells 0] -> name]} {
          error "the south row $index names no pin: [lindex $cells 0]"
        }
        lappend pins $index $name
      } elseif {[regexp {^(\d+)(?: *(?:-|to) *(\d+))?$} [lindex $cells 0] -> first last]} {
        if {$last eq ""} { set last $first }
        lappend pins {*}[spec_row $edge $first $last [lindex $cells 1] $text]
      } else {
        error "the $edge row $index has no position: [lindex $cells 0]"
      }
      incr index
    }
    set taken {}
    foreach {position name} $pins {
      if {[dict exists $wanted $name]} {
        error "$name is listed twice"
      }
      if {[dict exists $taken $position]} {
        error "$edge position $position is given to [dict get $taken $position] and $name"
      }
      dict set taken $position $name
      dict set wanted $name [list $edge $position]
    }
    for {set position 0} {$position < [dict size $taken]} {incr position} {
      if {![dict exists $taken $position]} {
        error "the $edge edge has no pin at position $position"
      }
    }
    dict set counts $edge [dict size $taken]
  }
  return [list $wanted $counts]
}

set pin_spec [file normalize [file join [file dirname [info script]] .. doc pins.rst]]
if {$level eq "spb_top"} {
  set pin_failures [llength $failures]
  if {[catch {spec_pins $pin_spec} result]} {
    lappend failures "the pin specification $pin_spec could not be read: $result"
  } else {
    lassign $result wanted counts
    say [format "pins: %d north, %d west and %d south in the pin specification" \
      [dict get $counts north] [dict get $counts west] [dict get $counts south]]

    # edge of every signal pin
    set placed {north {} west {} south {}}
    set found {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set name [$bterm getName]
      dict set found $name 1
      if {![dict exists $wanted $name]} {
        lappend failures "pin $name is not in the pin specification"
        continue
      }
      lassign [dict get $wanted $name] edge position
      set pin [lindex [$bterm getBPins] 0]
      set box [expr {$pin eq "" ? "" : [lindex [$pin getBoxes] 0]}]
      if {$box eq "" || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend failures "pin $name has no place"
        continue
      }
      set side inside
      if {[$box yMax] == [$die yMax]} {
        set side north
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
      } elseif {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      }
      if {$side eq "inside"} {
        lappend failures "pin $name lies inside the die, not on the $edge edge"
        continue
      }
      if {$side ne $edge} {
        lappend failures "pin $name is on the $side edge, not $edge"
        continue
      }
      if {$edge eq "west"} {
        set along [expr {[um [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
      } else {
        set along [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
      }
      dict lappend placed $edge [list $along $position $name]
    }
    dict for {name place} $wanted {
      if {![dict exists $found $name]} {
        lappend failures "pin $name of the pin specification is not a port of $level"
      }
    }

    # Order along each edge. Every neighbouring pair in the wrong order gets a line, so two
    # swapped pins give two lines that name both.
    foreach {edge axis direction} {north x west west y north south x west} {
      set sequence [lsort -real -index 0 [dict get $placed $edge]]
      if {$edge eq "west"} {
        set sequence [lreverse $sequence]
      }
      foreach this [lrange $sequence 0 end-1] next [lrange $sequence 1 end] {
        lassign $this this_along this_position this_name
        lassign $next next_along next_position next_name
        if {$this_along == $next_along} {
          lappend failures [format "%s pins %s and %s share %s = %.2f um" \
            $edge $this_name $next_name $axis $this_along]
        } elseif {$this_position > $next_position} {
          lappend failures [format "%s pin %s (position %d) lies %s of %s (position %d), at %s = %.2f and %.2f um" \
            $edge $this_name $this_position $direction $next_name $next_position $axis $this_along $next_along]
        }
      }
    }
  }
  if {[llength $failures] == $pin_failures} {
    say [format "PLAN FINAL PASS: %d north, %d west and %d south pins on their edges in the order of the pin specification" \
      [llength [dict get $placed north]] [llength [dict get $placed west]] [llength [dict get $placed south]]]
  }
}

foreach failure $failures {
  say "PLAN FINAL FAIL: $failure"
}
close $report
exit [expr {[llength $failures] > 0}]
