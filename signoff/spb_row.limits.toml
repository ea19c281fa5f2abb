# Broach-SPB row partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal4"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.214]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.214]

# Outline at RTL freeze: the top's core width, sized for 54% (about 1,529 x 373 um,
# with room for a whole row of sites)
[[goal]]
figure = "die_area_um2"
max = 575000
