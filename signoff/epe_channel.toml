include = "signoff/epe_channel.limits.toml"
design = "designs/epe_channel.json"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
