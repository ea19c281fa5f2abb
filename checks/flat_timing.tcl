# Flat timing of spb_top with its four row partitions, one mode and one corner a session

set view $::env(VIEW)
set mode $::env(MODE)
set corner $::env(CORNER)
set label "$mode $corner"
set report $::env(REPORT)

set row_netlist $::env(ROW_NETLIST)
set top_netlist $::env(TOP_NETLIST)
source checks/flat_design.tcl
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/spb_top_$mode.sdc"}]
set spef [expr {$view eq "final" ? $::env(SPEF) : ""}]
if {[catch {load_flat_design $corner $row_netlist $top_netlist $sdc $spef {}} message]} {
  puts "FLAT TIMING FAIL $label: $message"
  exit 1
}

# unannotated nets
set unannotated 0
if {$view eq "final"} {
  if {[catch {unannotated_drivers} annotation]} {
    puts "FLAT TIMING FAIL $label: $annotation"
    exit 1
  }
  lassign $annotation announced dangling missing
  set unannotated [llength $missing]
  set annotation_file [open [file rootname $report]_unannotated.txt w]
  puts $annotation_file "$announced drivers unannotated, $dangling of them without a net (dummy loads)"
  puts $annotation_file [join $missing "\n"]
  close $annotation_file
}

# slack figures in ns
proc slack_ns {value} {
  if {abs($value) > 1e10} {
    return ""
  }
  return [format %.3f [sta::time_sta_ui $value]]
}
set setup_wns [slack_ns [sta::worst_slack_cmd max]]
set setup_tns [slack_ns [sta::total_negative_slack_cmd max]]
set hold_worst [slack_ns [sta::worst_slack_cmd min]]

report_checks -path_delay max -group_path_count 5 -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report

if {$view eq "final"} {
  puts "flat timing $label: final netlists with parasitics, propagated clocks"
} else {
  puts "flat timing $label: TRIAL on $top_netlist and $row_netlist with ideal clocks and no parasitics, not a sign-off figure"
}
puts [format "%-12s setup WNS %8s ns  TNS %9s ns  worst hold %8s ns  unannotated drivers %s" \
  $label $setup_wns $setup_tns $hold_worst [expr {$view eq "final" ? $unannotated : "not checked"}]]

set faults {}
if {$setup_wns eq "" || $hold_worst eq ""} {
  lappend faults "no timed path"
} else {
  if {$setup_wns < 0} {
    lappend faults "setup slack is negative ($setup_wns ns)"
  }
  if {$hold_worst < 0} {
    lappend faults "hold slack is negative ($hold_worst ns)"
  }
}
if {$unannotated > 0} {
  lappend faults "$unannotated drivers without parasitics"
}
if {[llength $faults]} {
  puts "FLAT TIMING FAIL $label: [join $faults {, }]"
  exit 1
}
puts "FLAT TIMING PASS $label"
