# Bad input for the bus plan check: the clock trunk without its buffer in u_row2's channel
read_db $::env(IN)
set block [ord::get_db_block]
set output [[[$block findInst u_row2] findITerm clk] getNet]
foreach iterm [$output getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer [$iterm getInst]
  }
}
foreach iterm [$buffer getITerms] {
  if {[$iterm isInputSignal]} {
    set input [$iterm getNet]
  }
}

# every load of the buffer moves to the net that fed it
foreach iterm [$output getITerms] {
  if {[$iterm getInst] ne $buffer} {
    $iterm disconnect
    $iterm connect $input
  }
}
puts "removed [$buffer getName] ([[$buffer getMaster] getName]) from the trunk of u_row2"
odb::dbInst_destroy $buffer
odb::dbNet_destroy $output
write_db $::env(OUT)
