# Spare map of a level: name, cell, clock group and place of every spare cell

read_db $::env(IN)
set block [ord::get_db_block]

# A flip-flop's clock group is found by walking up through the tree's buffers and inverters.
# The top's tree names its heads and delay buffers after their groups, and the walk stops
# there. Elsewhere it stops at the first net that no buffer drives (the clock port, or a clock
# gate's output), which is the group's net before the tree was built.
proc clock_group {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "spare map: [[$iterm getInst] getName] has no clock"
  }
  while 1 {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [string map {"\\" ""} [$net getName]]
    }
    if {[regexp {^(clock_[a-z0-9_]+?)_(buffer|delay_[0-9]+)$} [$driver getName] -> group]} {
      return $group
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
      return [string map {"\\" ""} [$net getName]]
    }
    set net [[$driver findITerm A] getNet]
  }
}

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares [list [$inst getName] $inst]
  }
}
if {[llength $spares] == 0} {
  error "spare map: [$block getName] has no spare cells"
}

set map [open $::env(OUT) w]
puts $map "# spare cells of [$block getName], written by flow/spare_map.tcl from $::env(IN)"
puts $map "# name\tcell\tclock group\tx um\ty um (lower left corner)"
set flops 0
foreach spare [lsort -dictionary -index 0 $spares] {
  set inst [lindex $spare 1]
  set clock [$inst findITerm CLK]
  set group ""
  if {$clock ne "NULL"} {
    set group [clock_group $clock]
    incr flops
  }
  lassign [$inst getLocation] x y
  puts $map [format "%s\t%s\t%s\t%.2f\t%.2f" [$inst getName] [[$inst getMaster] getName] $group \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $map
puts "spare map: [llength $spares] cells, $flops flip-flops, in $::env(OUT)"
