# Top level detailed routing, and parasitics of the routed wires for the repair that follows

set ::clock_tree_built 1
source flow/top_kit.tcl
read_top_checkpoint $::env(IN)
set_routing_layers -signal Metal2-$::env(TOP_LAYER) -clock Metal3-$::env(TOP_LAYER)
set report_dir [file dirname $::env(OUT)]

if {![grt::have_routes]} {
  error "detailed routing: $::env(IN) has no global routes"
}

detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $report_dir/route_maze.log \
  -drc_report_iter_step 5 -verbose 1

check_antennas -report_file $report_dir/route_antennas.rpt
report_design_area
write_db $::env(OUT)

# Extraction drops the router's patches from the database, so it runs once that is written.
# The kit's reference rules are nominal, and the slow and fast corners scale their capacitance
# by 1.12 and 0.88, the spread of the kit's other rule sets.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $report_dir/route_nominal.spef
set handle [open $report_dir/route_nominal.spef]
set nominal [read $handle]
close $handle
foreach {corner scale} {slow 1.12 fast 0.88} {
  set handle [open $report_dir/route_$corner.spef w]
  puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
  close $handle
}
