# Floorplan numbers shared by the top and the row partitions

# top core width, also the partitions' outline width, from the first synthesis of both
# levels with about 1% left for growth
set top_core_width 1445.0

# partition cores are sized to this utilization (cells over core)
set row_utilization 0.54

# clock trunk over the partitions, centred on the spine
set clock_lane_width 24.0

# partitions abut channels of at most 30 um at the top
set channel_width 30.0
