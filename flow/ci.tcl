# CI checks on the placed design in one sign-off mode

source flow/kit.tcl
read_db $::env(IN)
set_wire_models
read_sdc $::env(SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set failures {}

# constraints
# Scan data pins that are still open wait for the chains, so they are counted apart.
set report $::env(REPORT)
check_setup -verbose > $report
set handle [open $report]
set lines [split [string trim [read $handle]] "\n"]
close $handle
set open_scan 0
foreach inst [$block getInsts] {
  set data [$inst findITerm SCD]
  if {$data ne "NULL" && [$data getNet] eq "NULL"} { incr open_scan }
}
set scan_lines 0
set findings {}
foreach line $lines {
  if {[regexp {^\s+\S+/SCD$} $line]} {
    incr scan_lines
  } elseif {![regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line]} {
    lappend findings $line
  }
}
if {$scan_lines > $open_scan} {
  lappend findings "$scan_lines scan data pins are unconstrained but only $open_scan are open"
}
puts "check_setup: $scan_lines open scan data pins wait for stitching"
if {[llength $findings] > 0} {
  puts [join $findings "\n"]
  lappend failures "check_setup in $::env(MODE) (see $report)"
}
report_checks -unconstrained -path_delay max -format end -group_path_count 20 >> $report

# placement, macros included
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] lies outside the die"
  }
}

# supply pins and grids
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { incr open_supplies }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

if {[llength $failures] > 0} {
  puts "CI checks in $::env(MODE) failed:"
  foreach failure $failures { puts "  $failure" }
  exit 1
}
puts "CI checks in $::env(MODE) passed"
