include = "signoff/marsica_hx.limits.toml"
design = "design.json"

[files]
synth = "build/synth/marsica_hx.synth.v"
odb = "build/final/marsica_hx.odb"
gds = "build/final/marsica_hx.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/marsica_hx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/marsica_hx_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/marsica_hx_bist.sdc"]
