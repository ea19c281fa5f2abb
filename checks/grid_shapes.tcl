# Supply shapes of a level's database, for the grid current check

read_db $::env(IN)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
puts $out "dbu\t[$block getDbUnitsPerMicron]"

# A point in the master's frame, in the orientations of LEF
proc orient_point {orient x y} {
  switch $orient {
    R0     { return [list $x $y] }
    R90    { return [list [expr {-$y}] $x] }
    R180   { return [list [expr {-$x}] [expr {-$y}]] }
    R270   { return [list $y [expr {-$x}]] }
    MY     { return [list [expr {-$x}] $y] }
    MX     { return [list $x [expr {-$y}]] }
    MYR90  { return [list [expr {-$y}] [expr {-$x}]] }
    MXR90  { return [list $y $x] }
  }
  error "orientation $orient"
}

proc placed_box {orient offset x1 y1 x2 y2} {
  lassign [orient_point $orient $x1 $y1] ax ay
  lassign [orient_point $orient $x2 $y2] bx by
  lassign $offset dx dy
  return [list [expr {min($ax, $bx) + $dx}] [expr {min($ay, $by) + $dy}] \
               [expr {max($ax, $bx) + $dx}] [expr {max($ay, $by) + $dy}]]
}

set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets $net
  }
}
if {[llength $supply_nets] == 0} {
  puts "no supply net in $::env(IN)"
  exit 1
}

foreach net $supply_nets {
  set name [$net getName]
  puts $out "net\t$name\t[$net getSigType]"
  if {[$net getWire] ne "NULL"} {
    puts "$name has routed wires besides its special wires, which this dump does not read"
    exit 1
  }

  # special wires and their vias
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out "rect\t$name\t[[$box getTechLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t[string tolower [$box getWireShapeType]]"
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      lassign [$box getViaXY] x y
      set cut_layer ""
      set cuts 0
      foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        if {[$layer getType] eq "CUT"} {
          set cut_layer [$layer getName]
          incr cuts
        } else {
          puts $out "rect\t$name\t[$layer getName]\t[expr {[$part xMin] + $x}]\t[expr {[$part yMin] + $y}]\t[expr {[$part xMax] + $x}]\t[expr {[$part yMax] + $y}]\tvia [$via getName]"
        }
      }
      puts $out "via\t$name\t$cut_layer\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t$cuts\t[$via getName]"
    }
  }

  # block pins
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        puts $out "rect\t$name\t[[$box getTechLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\tport [$bterm getName]"
      }
    }
  }

  # supply pins of cells and macros
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set orient [$inst getOrient]
    lassign [orient_point $orient [$master getWidth] [$master getHeight]] corner_x corner_y
    set bbox [$inst getBBox]
    set offset [list [expr {[$bbox xMin] - min(0, $corner_x)}] [expr {[$bbox yMin] - min(0, $corner_y)}]]
    set owner "instance [$inst getName]/[[$iterm getMTerm] getName]"
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} continue
        set placed [placed_box $orient $offset [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        puts $out "rect\t$name\t[[$box getTechLayer] getName]\t[join $placed \t]\t$owner"
      }
    }
  }
}
close $out
