include = "signoff/dory_mus.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/dory_mus.v"
def = "build/route/dory_mus.def"
gds = "build/gds/dory_mus.gds"

[[mode]]
name = "func"
sdc = ["constraints/dory_mus.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/dory_mus.scan.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
