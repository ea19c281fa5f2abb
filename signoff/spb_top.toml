include = "signoff/spb_top.limits.toml"
design = "design.json"

[files]
synth = "build/spb_top/synth.v"
odb = "build/spb_top/final.odb"
gds = "build/spb_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spb_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# the routed partition's own views
[[macro]]
name = "spb_row"
lef = "build/spb_row/final_views/spb_row.lef"
gds = "build/spb_row/final.gds"
lib = { slow = "build/spb_row/final_views/spb_row_slow.lib", typical = "build/spb_row/final_views/spb_row_typ.lib", fast = "build/spb_row/final_views/spb_row_fast.lib" }

# The top's segment of each chain runs from u_row0's scan_out to its scan_ret_in, which the
# RTL joins directly.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "u_row0/scan_ret_in*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement, through the top's flip-flops between u_row0's scan_out and scan_ret_in"

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch, open while clk is low, between the clk flip-flops of scan chain 0 and its sc_clk segment"

# Budgets in the mode where the specification names none: scan ports in func
# and the functional ports in shift keep their functional values.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "fit_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
