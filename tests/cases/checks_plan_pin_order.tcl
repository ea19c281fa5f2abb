# Bad input for the final plan check: fit_req_valid and clk swapped on the north edge, and
# cfg_req moved from the west edge to the middle of the south edge
read_db $::env(IN)
set block [ord::get_db_block]
set die [$block getDieArea]

proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    puts "no pin $name in $::env(IN)"
    exit 1
  }
  set pin [lindex [$bterm getBPins] 0]
  return [list $pin [lindex [$pin getBoxes] 0]]
}

# swap two north pins, each keeping its layer
lassign [pin_box fit_req_valid] valid_pin valid_box
lassign [pin_box clk] clock_pin clock_box
set valid_layer [$valid_box getTechLayer]
set clock_layer [$clock_box getTechLayer]
set valid_corners [list [$valid_box xMin] [$valid_box yMin] [$valid_box xMax] [$valid_box yMax]]
set clock_corners [list [$clock_box xMin] [$clock_box yMin] [$clock_box xMax] [$clock_box yMax]]
odb::dbBox_destroy $valid_box
odb::dbBox_destroy $clock_box
odb::dbBox_create $valid_pin $valid_layer {*}$clock_corners
odb::dbBox_create $clock_pin $clock_layer {*}$valid_corners
puts "fit_req_valid and clk swapped"

# register pin to the south edge, turned to face it
lassign [pin_box cfg_req] request_pin request_box
set layer [$request_box getTechLayer]
set width [$request_box getDY]
set depth [$request_box getDX]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_destroy $request_box
odb::dbBox_create $request_pin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $depth}]
puts "cfg_req moved to the south edge"

write_db $::env(OUT)
