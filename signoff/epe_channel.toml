include = "signoff/epe_channel.limits.toml"
design = "designs/epe_channel.json"

[files]
synth = "build/epe_channel/1_synth/epe_channel.v"
def = "build/epe_channel/final/epe_channel.def"
gds = "build/epe_channel/final/epe_channel.gds"

# the density rules are left out here: the partition holds no TopMetal2, which belongs to
# the top, so TopMetal2's minimum can only be met on the merged die, where the top's
# configuration judges every density rule
[decks]
density = false

[[mode]]
name = "func"
sdc = ["constraints/epe_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/epe_channel.shift.sdc"]

# port budgets of the partition, derived from the top's in the integration notes
[[timing.port]]
name = ["rst_n", "mk_*", "tw_*"]
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["sh_*"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop becomes a scan flop after the floorplan, and the chains are stitched by placement"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# revision C, against 15.11 mW at release 1.3 (run r12)
[[goal]]
figure = "power_mw"
max = 13.0
