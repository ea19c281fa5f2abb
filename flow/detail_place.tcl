# Timing repair and detailed placement, with ideal clocks

source flow/kit.tcl
read_checkpoint $::env(IN)
estimate_parasitics -placement

# Without buffering moves: on this design they strung dozens of rebuffer cells along a side
# path and left the worst slack lower than before. repair_design already buffered the long wires.
repair_timing -setup -repair_tns 100 -skip_buffering
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage
