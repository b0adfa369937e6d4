include = "signoff/epe_top.limits.toml"
design = "designs/epe_top.json"

[files]
synth = "build/epe_top/synth.v"
def = "build/epe_top/final.def"
gds = "build/epe_top/final.gds"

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

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
