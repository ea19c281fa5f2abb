# Worst setup paths at the end of global route and once routed, for flow/route_trace.py. The
# routed view also reports the endpoints that the global route's view lists, so both cover
# the same paths. Routes is global_route or detailed_route, the wires whose lengths are given.
proc trace_paths {prefix count routes {other ""}} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
      -scenes slow] {
    dict set ends [get_full_name [$path_end pin]] [$path_end pin]
  }
  if {$other ne ""} {
    set handle [open $other.endpoints]
    foreach name [split [string trim [read $handle]] "\n"] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      if {$pin eq ""} {
        error "route trace: no endpoint $name in this view"
      }
      dict set ends $name $pin
    }
    close $handle
  }
  set handle [open $prefix.endpoints w]
  puts $handle [join [dict keys $ends] "\n"]
  close $handle

  report_checks -path_delay max -scenes slow -to [dict values $ends] -group_path_count [dict size $ends] \
    -endpoint_path_count 1 -unique_paths_to_endpoint -format json -fields {capacitance slew} > $prefix.json

  # wire lengths of the nets on these paths
  set handle [open $prefix.json]
  set nets {}
  foreach {match name} [regexp -all -inline {"net": "((?:[^"\\]|\\.)*)"} [read $handle]] {
    set net [get_nets -quiet [string map {\\\\ \\} $name]]
    if {$net ne ""} {
      dict set nets $name $net
    }
  }
  close $handle
  report_wire_length -net [dict values $nets] -$routes -file $prefix.lengths
}
