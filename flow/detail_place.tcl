# Timing repair and detailed placement, with ideal clocks

source flow/kit.tcl
read_checkpoint $::env(IN)

# The floorplan gives every tied pin its own tie cell, about 1,290 of them, 1,225 on the reset
# pins of flip-flops that have no reset (every scan flip-flop of the kit has one). They take
# about 1.7% of the core. Placed pins within a square of 30 um share one, up to the kit's
# fanout of 8, within the tie cell's capacitance at slow; the legalization below settles the
# tie cells. This is done here rather than after global placement, whose timing-driven mode
# leaves the resizer holding the removed tie cells' pins (repair_design then crashed).
share_ties 8 30

estimate_parasitics -placement

# Without buffering moves: on this design they strung dozens of rebuffer cells along a side
# path and left the worst slack lower than before. repair_design already buffered the long wires.
repair_timing -setup -repair_tns 100 -skip_buffering
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage
