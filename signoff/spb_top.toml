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
# RTL joins directly. The top's scan flip-flops take their enable from u_row0's scan_en_thru,
# which the comparison can neither follow through the partition's Liberty view nor hold, so
# their SCE pins are held directly. In the RTL, u_row0's scan_out is tied low before the
# chains exist, so u_row0's scan_ret_in pins are 0 in every mode; in the netlist they carry
# the top's scan segment, which reaches only the partitions' scan_ret feedthroughs and the
# scan_out ports. The functional comparison holds them at the RTL's 0; check-scan-shift
# shifts data through them on the assembled netlist.
[[inserted]]
hold = { scan_en = 0, "sg13g2_sdfrbpq*/SCE" = 0, "u_row0/scan_ret_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement, through the top's flip-flops between u_row0's scan_out and scan_ret_in"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches of the scan chains, one where a chain passes from one clock group of the tree to the next and one between the clk flip-flops of chain 0 and its sc_clk segment, each open while the clock of the flip-flop before it is low"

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

# Crossings of the register front end and the resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stages"]
reason = "main reset, asserted asynchronously and released through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["sc_rst_n"]
to = ["u_cfg.u_sc.u_reset_sync.stages"]
reason = "register clock reset, asserted asynchronously and released through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["u_cfg.request"]
to = ["scan_out"]
reason = "scan_out shows the last flip-flop of chain 0 in func mode too, and nothing reads it outside shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.request", "u_cfg.ack", "u_cfg.idle"]
reason = "level request and acknowledge of the register crossing, and the clk side's idle flag"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.held_we", "u_cfg.held_wdata", "u_cfg.held_addr", "u_cfg.read_data"]
reason = "held under the request and acknowledge handshake and taken only once the synchronized level has changed"
