# Bad input for the bus plan check: the plan without the hold cells at the ADC pins
lassign $argv in out
set handle [open $in]
set lines [split [read $handle] "\n"]
close $handle

# The cell is blanked to its own width, so that the table keeps its columns.
set row [lsearch -regexp $lines {^ADC samples +pins to ADC station }]
if {$row < 0} {
  puts stderr "no row for the ADC pins in $in"
  exit 1
}
set edited 0
for {set index $row} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {$index > $row && ![string match " *" $line]} break
  if {[regexp -indices {,\s*hold cells} $line found]} {
    lassign $found start end
    lset lines $index [string replace $line $start $end [string repeat " " [expr {$end - $start + 1}]]]
    incr edited
  }
}
if {$edited != 1} {
  puts stderr "the ADC pins row of $in does not name its hold cells once"
  exit 1
}
set handle [open $out w]
puts -nonewline $handle [join $lines "\n"]
close $handle
