# Top level timing repair and detailed placement, with ideal clocks

source flow/top_kit.tcl
read_top_checkpoint $::env(IN)
estimate_parasitics -placement

repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage
