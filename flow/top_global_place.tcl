# Top level global placement, spare cells and shared tie cells. The design repair that follows
# runs in a session of its own (flow/top_global_repair.tcl): after the timing-driven global
# placement the resizer still holds the drivers it has seen, and with the removed tie cells among
# them repair_design crashed in some runs (run 036).

source flow/top_kit.tcl
read_top_checkpoint $::env(IN)

# a buffer at every port that switches, placed with the rest
buffer_ports -inputs -outputs

# Padding of one site on each side of every cell leaves room for the pins on Metal1 and
# Metal2. The port registers and bank cells stay where the floorplan fixed them.
set_placement_padding -global -left 1 -right 1
# The timer reweights the worst nets at five points of the placement's overflow rather than the
# default two. The worst paths run through the pairing unit's multiplexers and the tilt
# correction into the pair and record registers, with about 2.8 of their 7.1 ns in wires and
# repeaters, and only reweighting that often pulls their cells together.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -timing_driven_net_weight_max 5 -timing_driven_net_reweight_overflow {79 64 49 29 20}

# spare cells
source flow/top_spares.tcl
place_top_spares

# The floorplan gives every tied pin its own tie cell, about 7,500 of them, which crowd the bank
# channels. Placed pins within a square of 30 um share one, which leaves about 1,800 tie cells,
# keeps each tie net under about 150 um of wire and never puts more than the kit's fanout of 8
# on one.
share_ties 8 30

save_stage
