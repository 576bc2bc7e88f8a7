include = "signoff/dpm_top.limits.toml"
design = "designs/dpm_top.json"
patience = 3

[files]
synth = "build/dpm_top/synth/dpm_top.v"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/dpm_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpm_top/shift.sdc"]
