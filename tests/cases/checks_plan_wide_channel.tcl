# Bad input for the final plan check: the southern partition moved 10 um south
read_db $::env(IN)
set block [ord::get_db_block]
set southern ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "spb_row"} continue
  if {$southern eq "" || [[$inst getBBox] yMin] < [[$southern getBBox] yMin]} {
    set southern $inst
  }
}
if {$southern eq ""} {
  puts "no instance of spb_row in $::env(IN)"
  exit 1
}
lassign [$southern getLocation] x y
set status [$southern getPlacementStatus]
$southern setPlacementStatus PLACED
$southern setLocation $x [expr {$y - 10 * [$block getDbUnitsPerMicron]}]
$southern setPlacementStatus $status
puts "[$southern getName] moved 10 um south"
write_db $::env(OUT)
