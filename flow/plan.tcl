# Floorplan numbers shared by the top and the row partitions

# top core width, also the partitions' outline width: 3,186 sites, which with 10 sites at each
# side makes the frozen die of 1,538.88 um
set top_core_width 1529.28

# partition cores are sized to this utilization (cells over core)
set row_utilization 0.54

# The floorplan measures the synthesized netlist, but utilization is counted on the routed
# partition, which placement repair, feedthrough buffers, the clock tree, hold buffers and
# antenna diodes make about 13.7% larger.
set row_placement_growth 1.14

# clock trunk over the partitions, centred on the spine
set clock_lane_width 24.0

# partitions abut channels of at most 30 um at the top
set channel_width 30.0
