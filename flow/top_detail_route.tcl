# Top level detailed routing, and parasitics of the routed wires for the repair that follows

set ::clock_tree_built 1
source flow/top_kit.tcl
read_top_checkpoint $::env(IN)
set_routing_layers -signal Metal2-$::env(TOP_LAYER) -clock Metal3-$::env(TOP_LAYER)
set report_dir [file dirname $::env(OUT)]
detail_route_stage $report_dir

# the global route's worst paths again, on the extracted wires
foreach corner {slow fast} {
  read_spef -corner $corner $report_dir/route_$corner.spef
}
source flow/route_trace.tcl
trace_paths $report_dir/route_trace 100 detailed_route $report_dir/global_route_trace
