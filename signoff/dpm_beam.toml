include = "signoff/dpm_beam.limits.toml"
design = "designs/dpm_beam.json"

[files]
synth = "build/dpm_beam/synth/dpm_beam.v"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/dpm_beam/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpm_beam/shift.sdc"]
