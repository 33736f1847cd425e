include = "signoff/bharani.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/bharani/base/1_synth.v"
odb = "build/flow/results/ihp-sg13g2/bharani/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/bharani/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
