# Detailed routing of the row partition

set ::clock_tree_built 1
source flow/kit.tcl
read_checkpoint $::env(IN)
set report_dir [file dirname $::env(OUT)]

if {![grt::have_routes]} {
  error "detailed routing: $::env(IN) has no global routes"
}

detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $report_dir/route_maze.log \
  -drc_report_iter_step 5 -verbose 1

check_antennas -report_file $report_dir/route_antennas.rpt
report_design_area
write_db $::env(OUT)
