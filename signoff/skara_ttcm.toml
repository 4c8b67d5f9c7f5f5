include = "signoff/skara_ttcm.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
