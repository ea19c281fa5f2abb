# Broach-SPB top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.214]

[[timing.clock]]
name = "sc_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.214]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.214]

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "fit_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_write_latency_cycles"
max = 37

[[goal]]
figure = "bench_fit_latency_cycles"
max = 5

[[goal]]
figure = "bench_clusters_per_lane_bin"
min = 3

# Outline at RTL freeze: 1:2.3 with the north edge short, sized for 52% at the
# top and 54% in the partitions (about 1,538.9 x 3,539.4 um)
[[goal]]
figure = "die_area_um2"
max = 5460000
