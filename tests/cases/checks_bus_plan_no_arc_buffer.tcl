# Bad input for the bus plan check: the ADC arc to adc_out_data[0] loses its buffer in spb_row

set buffers [dict get [trace_back [row_port {adc_out_data[0]}]] repeaters]
if {[llength $buffers] != 1} {
  fail_now "the arc to adc_out_data\[0\] has [llength $buffers] buffers, not one"
}
set buffer [lindex $buffers 0]
set input [[input_of $buffer] getNet]
set output [[output_of $buffer] getNet]

# the output port and every other load of the buffer move to the net that fed it
foreach bterm [$output getBTerms] {
  $bterm connect $input
}
foreach iterm [$output getITerms] {
  if {[$iterm getInst] ne $buffer} {
    $iterm disconnect
    $iterm connect $input
  }
}
puts "removed [$buffer getName] ([[$buffer getMaster] getName]) from the arc to adc_out_data\[0\]"
odb::dbInst_destroy $buffer
odb::dbNet_destroy $output
