# Floorplan numbers shared by the top and the row partitions

# top core width, also the partitions' outline width: the smallest round width whose outline
# holds the measured areas of both levels
set top_core_width 1450.0

# partition cores are sized to this utilization (cells over core)
set row_utilization 0.54

# Placement adds repair and feedthrough buffers to the netlist that the floorplan measures,
# about 7% in the placed runs so far, so the core is sized for the placed cell area.
set row_placement_growth 1.07

# clock trunk over the partitions, centred on the spine
set clock_lane_width 24.0

# partitions abut channels of at most 30 um at the top
set channel_width 30.0
