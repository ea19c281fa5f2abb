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

# Where the registers behind a clock gate lie scattered, a leaf of the tree can gather sinks far
# apart: a leaf of the samples' gated clock once spanned 735 um, 229 ps at slow and 176 ps at
# typical against the sign-off's 150 ps for clock pins, and most of it in the wire's own RC,
# which a stronger driver does not remove. A net of the tree whose sinks span more than 200 um
# (half the perimeter of their box) and drive no buffer of the tree is split at the median along
# its longer side, and the half farther from the driver gets a buffer of its own at its centre.
set split 0
foreach inst [get_cells clkbuf_*] {
  set driver [get_pins -of_objects $inst -filter "direction == output"]
  set net [get_nets -of_objects $driver]
  set sinks {}
  set leaf 1
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[string match clkbuf_* [get_full_name [get_cells -of_objects $pin]]]} {
      set leaf 0
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {$found} {
      lappend sinks [list $pin $x $y]
    }
  }
  if {!$leaf || [llength $sinks] < 2} continue
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {$width + $height <= [ord::microns_to_dbu 200]} continue
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set driver_at [expr {$axis == 1 ? $driver_x : $driver_y}]
  set far [expr {abs($driver_at - [lindex $low 0 $axis]) > abs($driver_at - [lindex $high end $axis]) ? $low : $high}]
  set cx [expr {[tcl::mathop::+ {*}[lmap sink $far {lindex $sink 1}]] / [llength $far]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap sink $far {lindex $sink 2}]] / [llength $far]}]
  incr split
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap sink $far {lindex $sink 0}] \
    -location [list [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]] \
    -buffer_name clock_split_$split -net_name clock_split_$split
}
puts "$split leaf nets of the tree over 200 um split, each with a buffer for its far half"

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
