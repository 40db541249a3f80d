include = "signoff/chubut_ddc.limits.toml"
design = "design.json"

[files]
synth = "build/chubut_ddc/synth/chubut_ddc.v"
def = "build/chubut_ddc/final/chubut_ddc.def"
gds = "build/chubut_ddc/final/chubut_ddc.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
