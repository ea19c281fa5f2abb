# Bad input for the bus plan check: the clock trunk without its buffer in u_row2's channel.
# From u_row2/clk back over the pin driver and the delay buffers, each of which drives one
# pin, the trunk buffer is the first that drives more than one (diodes aside): u_row2's
# branch and the next channel's trunk buffer.
read_db $::env(IN)
set block [ord::get_db_block]

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no input"
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

set output [[[$block findInst u_row2] findITerm clk] getNet]
set buffer [driver_inst $output]
while {[load_count $output] < 2} {
  set output [input_net $buffer]
  set buffer [driver_inst $output]
}
set input [input_net $buffer]

# every load of the buffer moves to the net that fed it
foreach iterm [$output getITerms] {
  if {[$iterm getInst] ne $buffer} {
    $iterm disconnect
    $iterm connect $input
  }
}
puts "removed [$buffer getName] ([[$buffer getMaster] getName]) from the trunk in u_row2's channel"
odb::dbInst_destroy $buffer
odb::dbNet_destroy $output
write_db $::env(OUT)
