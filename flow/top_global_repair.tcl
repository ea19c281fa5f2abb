# Top level design repair after global placement, legalized for the checks that follow

source flow/top_kit.tcl
read_top_checkpoint $::env(IN)

# Partition nets get a driver of their own outside the bank field, so that the repair below
# spaces their repeaters as the spine's.
estimate_parasitics -placement
spine_partition_nets

# Routed, the top's wires come out up to twice as long as placed, where they detour around the
# crowded spine, and a long net then breaks the slew limit. Repair therefore works to half the
# Liberty slew and two thirds of its capacitance, with a repeater every 800 um at most on the
# spine's nets.
estimate_parasitics -placement
repair_with_repeaters

# the repair's own repeaters of passing nets
puts "[move_passing_repeaters] repeaters of passing nets moved from the bank channels into the spine"

# repeaters of long wires at 8x
strengthen_repeaters 300

# The partition was signed off with a 4x buffer at each input. A net that comes from farther
# than a row's reach gets one beside the partition's pin, so the partition sees the
# transition that it was timed with.
buffer_partition_inputs

set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

save_stage
