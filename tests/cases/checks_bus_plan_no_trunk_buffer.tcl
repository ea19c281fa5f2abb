# Bad input for the bus plan check: the clock trunk without its buffer in u_row2's channel.
# From u_row2/clk back over the pin driver and the delay buffers, each of which drives one
# pin, the trunk buffer is the first that drives more than one (diodes aside): u_row2's
# branch and the next channel's trunk buffer.
read_db $::env(IN)
set block [ord::get_db_block]

# the driving instance of a net, or the input net of an instance
proc other_end {object} {
  set want_output [string match *dbNet* $object]
  foreach iterm [$object getITerms] {
    if {$want_output && [$iterm isOutputSignal]} {
      return [$iterm getInst]
    } elseif {!$want_output && [$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$object getName] has no [expr {$want_output ? "driver" : "input"}]"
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
set buffer [other_end $output]
while {[load_count $output] < 2} {
  set output [other_end $buffer]
  set buffer [other_end $output]
}
set input [other_end $buffer]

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
