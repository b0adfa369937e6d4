include = "signoff/epe_top.limits.toml"
design = "designs/epe_top.json"

[files]
synth = "build/epe_top/1_synth/epe_top.v"
def = "build/epe_top/final/epe_top.def"
gds = "build/epe_top/final/epe_top.gds"

# the kit's extra rules run on every sign-off of the merged die, in about eight minutes.
# a release leaves them out above 10,000 cells. the density rules are judged here, on
# the merged die that the generator takes
[decks]
extra_rules = true
density = true

[[mode]]
name = "func"
sdc = ["constraints/epe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/epe_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop becomes a scan flop after the floorplan, and the chains are stitched by placement"

[[macro]]
name = "epe_channel"
lef = "build/epe_channel/abstract/epe_channel.lef"
gds = "build/epe_channel/final/epe_channel.gds"
lib = { slow = "build/epe_channel/abstract/epe_channel_slow_1p08V_125C.lib", typical = "build/epe_channel/abstract/epe_channel_typ_1p20V_25C.lib", fast = "build/epe_channel/abstract/epe_channel_fast_1p32V_m40C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# revision C, against 103.94 mW at release 1.3 (run r12)
[[goal]]
figure = "power_mw"
max = 96.0
