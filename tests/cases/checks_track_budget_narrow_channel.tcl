# Bad input for the track budget: the southern west bank channel narrowed to a fifth of its height
read_db $::env(IN)
set block [ord::get_db_block]
set centre [expr {[[$block getDieArea] xMax] / 2}]

# west banks from the south, with the edge their pins face
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "spb_row"} continue
  set box [$inst getBBox]
  if {[$box xMax] > $centre} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lassign [$iterm getAvgXY] found x y
      break
    }
  }
  lappend banks [list [$box yMin] [$box yMax] [$box xMax] [expr {$y > ([$box yMin] + [$box yMax]) / 2}]]
}
set banks [lsort -integer -index 0 $banks]

# The channel above the southern bank whose pins face north loses Metal3 and Metal5 over four
# fifths of its height, across 20 um next to its mouth.
foreach lower [lrange $banks 0 end-1] upper [lrange $banks 1 end] {
  if {![lindex $lower 3] || [lindex $upper 3]} continue
  set bottom [lindex $lower 1]
  set top [lindex $upper 0]
  set mouth [lindex $lower 2]
  set narrowed [expr {$bottom + ($top - $bottom) / 5}]
  foreach layer {Metal3 Metal5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {$mouth - [ord::microns_to_dbu 30]}] $narrowed [expr {$mouth - [ord::microns_to_dbu 10]}] $top
  }
  puts [format "channel at y %.2f to %.2f um narrowed to %.2f um beside its mouth" [ord::dbu_to_microns $bottom] \
    [ord::dbu_to_microns $top] [ord::dbu_to_microns [expr {$narrowed - $bottom}]]]
  write_db $::env(OUT)
  exit 0
}
puts "no west bank channel in $::env(IN)"
exit 1
