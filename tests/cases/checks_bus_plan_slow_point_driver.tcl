# Bad input for the bus plan check: the driver of u_row3's own point valid takes 3 ns more

set driver [lindex [inner 3 {pt_out_valid[0]} output] 0]
set cell [get_cells -of_objects $driver]
foreach input [get_pins -of_objects $cell -filter "direction == input"] {
  set_assigned_delay -cell -from $input -to $driver 3.0
}
