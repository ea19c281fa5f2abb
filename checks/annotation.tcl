# Drivers that the loaded SPEF leaves without parasitics, shared by flat timing and the bus plan

# Returns {announced dangling missing}, where missing lists the drivers with a net and no
# parasitics. The clock tree's dummy loads (clkload*) have no net on their output, so they
# have nothing to annotate and count as dangling. A report that cannot be read is an error.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set announced 0
  set counted 0
  set listed {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
      incr announced $count
      incr counted
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      lappend listed $name
    } elseif {[string trim $line] ne ""} {
      error "unparsed line in the parasitic annotation report: $line"
    }
  }
  if {$counted != 2 || [llength $listed] != $announced} {
    error "the parasitic annotation report could not be read"
  }

  set dangling 0
  set missing {}
  foreach name $listed {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "unannotated driver $name is not a pin of the flat netlist"
    }
    if {[$pin net] eq "NULL"} {
      incr dangling
    } else {
      lappend missing $name
    }
  }
  return [list $announced $dangling $missing]
}
