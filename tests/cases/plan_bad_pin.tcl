# Bad input for the plan check: one north pin of the row moved to the south edge
read_db $::env(IN)
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm {adc_in_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x1 [$box xMin]
set x2 [$box xMax]
set depth [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x1 0 $x2 $depth
write_db $::env(OUT)
