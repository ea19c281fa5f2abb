# Clock tree of the row partition, and timing repair on the propagated clock

source flow/kit.tcl
read_checkpoint $::env(IN)
estimate_parasitics -placement

# Liberty allows a fanout of 8 on every net, clocks included, so the leaves are clusters of
# at most 8 sinks. The clock is routed on Metal3 and Metal4, the highest layers that the
# partition may use.
set_routing_layers -signal Metal2-$::env(TOP_LAYER) -clock Metal3-$::env(TOP_LAYER)
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 100 -repair_clock_nets
set_propagated_clock [all_clocks]
report_cts

# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# as in read_checkpoint: scan_en stays free for hold repair of the shift paths
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# setup at slow, then hold at slow and fast
report_slacks "before repair:"
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin 0.06
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# figures after the tree
report_after_tree
save_stage
