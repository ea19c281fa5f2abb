# Worst slack and feedthrough arc delays of the bus plan's segments, flat across both levels

set view $::env(VIEW)
set mode $::env(MODE)
set corner slow
set result_path $::env(RESULT)

set row_netlist $::env(ROW_NETLIST)
set top_netlist $::env(TOP_NETLIST)
source checks/flat_design.tcl
set sdc constraints/spb_top_$mode.sdc
set segments_path $::env(SEGMENTS)
set spef [expr {$view eq "final" ? $::env(SPEF) : ""}]
if {[catch {load_flat_design $corner $row_netlist $top_netlist $sdc $spef [list $segments_path]} message]} {
  puts "BUS PLAN SLACK FAIL $mode: $message"
  exit 1
}

# unannotated nets would time the buses without their wires
if {$view eq "final"} {
  if {[catch {unannotated_drivers} annotation]} {
    puts "BUS PLAN SLACK FAIL $mode: $annotation"
    exit 1
  }
  lassign $annotation announced dangling missing
  puts "parasitics: $announced drivers unannotated, $dangling of them without a net"
  if {[llength $missing] > 0} {
    puts "BUS PLAN SLACK FAIL $mode: [llength $missing] drivers without parasitics ([lrange $missing 0 4])"
    exit 1
  }
}

source $segments_path

proc time_ns {value} {
  if {$value eq "" || [string is double -strict $value] == 0 || abs($value) > 1e10} {
    return ""
  }
  return $value
}

# pin objects by timing name, and the names that match nothing
proc find_objects {items} {
  set objects {}
  set unknown {}
  foreach item $items {
    lassign $item type name
    if {$type eq "port"} {
      set object [get_ports -quiet $name]
    } else {
      set object [get_pins -quiet $name]
    }
    if {[llength $object] != 1} {
      lappend unknown $name
    } else {
      lappend objects $object
    }
  }
  return [list $objects $unknown]
}

proc worst_arrival {objects transition} {
  set worst ""
  foreach object $objects {
    set arrival [time_ns [get_property $object arrival_max_$transition]]
    if {$arrival ne "" && ($worst eq "" || $arrival > $worst)} {
      set worst $arrival
    }
  }
  return $worst
}

set result [open $result_path w]
set arc_file [open [file rootname $result_path].arcs w]
foreach {key spec} $segments {
  lassign [find_objects [dict get $spec pins]] objects unknown
  set worst ""
  set worst_pin ""
  foreach object $objects {
    set slack [time_ns [get_property $object slack_max]]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
      set worst_pin [get_full_name $object]
      set worst_object $object
    }
  }
  puts $result [list $key slack [expr {$worst eq "" ? "none" : $worst}] [llength $objects] [llength $unknown] \
    [lrange $unknown 0 4] $worst_pin]
  if {$worst_pin ne ""} {
    puts "worst path of $key"
    report_checks -path_delay max -through $worst_object -fields {input_pin slew} -digits 3
  }

  # An arc runs from the first loads inside a partition to the first loads past its output
  # pin, one partition and one channel, and takes the later of rise and fall.
  set arcs 0
  set worst_arc ""
  set worst_name ""
  set lost {}
  foreach pair [dict get $spec arcs] {
    lassign $pair name near far
    lassign [find_objects $near] near_objects near_unknown
    lassign [find_objects $far] far_objects far_unknown
    lappend lost {*}$near_unknown {*}$far_unknown
    set delay ""
    foreach transition {rise fall} {
      set start [worst_arrival $near_objects $transition]
      set end [worst_arrival $far_objects $transition]
      if {$start ne "" && $end ne "" && ($delay eq "" || $end - $start > $delay)} {
        set delay [expr {$end - $start}]
      }
    }
    if {$delay eq ""} continue
    puts $arc_file [format "%-20s %.3f  %s" $key $delay $name]
    incr arcs
    if {$worst_arc eq "" || $delay > $worst_arc} {
      set worst_arc $delay
      set worst_name $name
    }
  }
  puts $result [list $key arcs [llength [dict get $spec arcs]] $arcs [expr {$worst_arc eq "" ? "none" : $worst_arc}] \
    $worst_name [llength $lost] [lrange $lost 0 4]]
}
close $result
close $arc_file
puts "BUS PLAN SLACK DONE $mode"
