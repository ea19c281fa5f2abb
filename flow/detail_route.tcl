# Detailed routing of the row partition

set ::clock_tree_built 1
source flow/kit.tcl
read_checkpoint $::env(IN)
set report_dir [file dirname $::env(OUT)]
detail_route_stage $report_dir
