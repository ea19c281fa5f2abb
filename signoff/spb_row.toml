include = "signoff/spb_row.limits.toml"
design = "signoff/designs/spb_row.json"

[files]
synth = "build/spb_row/synth.v"
odb = "build/spb_row/final.odb"
gds = "build/spb_row/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spb_row_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spb_row_shift.sdc"]

# The row is tested where it stands, in the top's bench, which holds the banks.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement, through the spare flip-flops (spare_*_flop_*) as well, which are added after global placement with D tied low and Q free for a metal-only change"

# Partition budgets from the bus plan. Slot bits of one bus differ in budget
# and cannot be told apart by a name pattern, so the wide buses keep only the
# driver and load here and their budgets stand in the SDC.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 3.9]

[[timing.port]]
name = "reg_in_*"
input_ns = [0.0, 3.6]

[[timing.port]]
name = "reg_rdata_in_*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "reg_out_*"
output_ns = [0.0, 3.0]

[[timing.port]]
name = "reg_rdata_out_*"
output_ns = [0.0, 3.0]
