# release 1.3 of epe_top: the short-pulse rule as a metal-only ECO on revision
# B, with revision B's locked limits, port budgets and the patched sources
include = "signoff/epe_top.limits.toml"
name = "epe_top-eco"
design = "designs/epe_top_eco.json"

[vars]
build = "build/eco"
base = "build"

[files]
# the top's RTL is unchanged and takes the partition as a black box, so revision
# B's synthesis is the top's
synth = "$base/epe_top/1_synth/epe_top.v"
def = "$build/epe_top/final/epe_top.def"
gds = "$build/epe_top/final/epe_top.gds"

# no [frozen] table and no cell goals: the ECO changes the partition alone, so the top's
# final layout is revision B's, and a comparison of a layout with itself proves nothing.
# this configuration signs off the top around the ECO partition's abstract, GDS and
# timing views. the partition's configuration holds the ECO's frozen layers and cells,
# and make eco-top-layout holds the top's final DEF at release 1.2's SHA-256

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
lef = "$build/epe_channel/abstract/epe_channel.lef"
gds = "$build/epe_channel/final/epe_channel.gds"
lib = { slow = "$build/epe_channel/abstract/epe_channel_slow_1p08V_125C.lib", typical = "$build/epe_channel/abstract/epe_channel_typ_1p20V_25C.lib", fast = "$build/epe_channel/abstract/epe_channel_fast_1p32V_m40C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
