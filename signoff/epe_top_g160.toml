# the 160 MHz grade of epe_top: the same locked limits as release 1.0, the functional
# period at 6.250 ns (the goal below), and its own build folders
include = "signoff/epe_top.limits.toml"
name = "epe_top-g160"
design = "designs/epe_top_g160.json"

[vars]
# the grade builds into folders of its own
build = "build/g160"

[files]
synth = "$build/epe_top/1_synth/epe_top.v"
def = "$build/epe_top/final/epe_top.def"
gds = "$build/epe_top/final/epe_top.gds"

# the kit's extra rules run on every sign-off of the merged die, in about eight minutes.
# a release leaves them out above 10,000 cells. the density rules are judged here, on
# the merged die that the generator takes
[decks]
extra_rules = true
density = true

[[mode]]
name = "func"
sdc = ["constraints/epe_top_g160.func.sdc"]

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
lef = "$build/epe_channel/abstract/epe_channel.lef"
gds = "$build/epe_channel/final/epe_channel.gds"
lib = { slow = "$build/epe_channel/abstract/epe_channel_slow_1p08V_125C.lib", typical = "$build/epe_channel/abstract/epe_channel_typ_1p20V_25C.lib", fast = "$build/epe_channel/abstract/epe_channel_fast_1p32V_m40C.lib" }
# the grade's partition is signed off in its own folder
report = "$build/signoff/epe_channel/report.json"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the grade's own bar: the functional clock at 160 MHz
[[goal]]
figure = "period_ns"
max = 6.250

# revision C, against 118.77 mW at release 1.3 (run r12)
[[goal]]
figure = "power_mw"
max = 110.0
