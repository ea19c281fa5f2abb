# Top level detailed routing, and parasitics of the routed wires for the repair that follows

set ::clock_tree_built 1
source flow/top_kit.tcl
read_top_checkpoint $::env(IN)
set_routing_layers -signal Metal2-$::env(TOP_LAYER) -clock Metal3-$::env(TOP_LAYER)
set report_dir [file dirname $::env(OUT)]
detail_route_stage $report_dir
