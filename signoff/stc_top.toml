include = "signoff/stc_top.limits.toml"
design = "designs/stc_top.json"

[files]
synth = "build/stc_top/synth.v"
def = "build/stc_top/final.def"
gds = "build/stc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stc_top/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/stc_top/scan.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
