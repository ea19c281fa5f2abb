# Top level global placement with design repair, legalized for the checks that follow

source flow/top_kit.tcl
read_top_checkpoint $::env(IN)

# a buffer at every port that switches, placed with the rest
buffer_ports -inputs -outputs

# Padding of one site on each side of every cell leaves room for the pins on Metal1 and
# Metal2. The port registers and bank cells stay where the floorplan fixed them.
set_placement_padding -global -left 1 -right 1
# The timer reweights the worst nets at five points of the placement's overflow rather than the
# default two. In run 029 the worst paths at global route ran through the pairing unit's
# multiplexers and the tilt correction into the pair and record registers, with 2.8 of their
# 7.1 ns in wires and repeaters (their logic alone leaves 2.15 ns of slack). On run 029's
# floorplan, at 4 threads, the five points took the end of global route from -0.691 ns to
# -0.063 ns (hold -0.055 to -0.032 ns), for 59 gcells of overflow at the mouth of bank 1's
# channel and 6% more wire. The larger net weight alone changed nothing.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -timing_driven_net_weight_max 5 -timing_driven_net_reweight_overflow {79 64 49 29 20}

# The floorplan gave every tied pin its own tie cell, 7,523 of them, which crowd the bank
# channels. Placed pins within a square of 30 um now share one, up to the kit's fanout of 8.
# On run 025's placement, squares of 20, 30 and 40 um left 2,977, 1,802 and 1,491 tie cells
# (21,606, 13,078 and 10,821 um2), with every pin within 24.5, 34.0 and 41.6 um of its tie.
# 30 um keeps each tie net under about 150 um of wire and 8 loads.
share_ties 8 30

# Routed, the top's wires came out up to twice as long as placed, where they detour around the
# crowded spine, and a long net then broke the slew limit. Repair therefore works to half the
# Liberty slew and two thirds of its capacitance, with a repeater every 400 um at most, as the
# bus plan has it for the spine.
estimate_parasitics -placement
repair_with_repeaters

# The partition was signed off with a 4x buffer at each input. A net that comes from farther
# than a row's reach gets one beside the partition's pin, so the partition sees the
# transition that it was timed with.
buffer_partition_inputs

set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

save_stage
