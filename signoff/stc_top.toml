include = ["signoff/stc_top.limits.toml", "signoff/stc_top.common.toml", "signoff/faults.toml"]
design = "designs/stc_top.json"

[files]
synth = "build/stc_top/synth.v"
def = "build/stc_top/6_final.def"
gds = "build/stc_top/stc_top.gds"
