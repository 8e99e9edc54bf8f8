include = "signoff/stc_part.limits.toml"
design = "designs/stc_part.json"

[files]
synth = "build/stc_part/synth.v"
def = "build/stc_part/final.def"
gds = "build/stc_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stc_part/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/stc_part/scan.sdc"]
