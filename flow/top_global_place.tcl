# Top level global placement with design repair, legalized for the checks that follow

source flow/top_kit.tcl
read_top_checkpoint $::env(IN)

# a buffer at every port that switches, placed with the rest
buffer_ports -inputs -outputs

# Padding of one site on each side of every cell leaves room for the pins on Metal1 and
# Metal2. The port registers and bank cells stay where the floorplan fixed them.
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Routed, the top's wires came out up to twice as long as placed, where they detour around the
# crowded spine, and a long net then broke the slew limit. Repair therefore works to half the
# Liberty slew and two thirds of its capacitance.
estimate_parasitics -placement
repair_design -slew_margin 50 -cap_margin 30

set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

global_connect
report_design_area
write_db $::env(OUT)
