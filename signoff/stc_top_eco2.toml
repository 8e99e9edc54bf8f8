# Release 2.2: version 3 as a metal-only fix on release 2.1's routed top
include = ["signoff/stc_top.limits.toml", "signoff/stc_top.common.toml"]
design = "designs/stc_top_eco2.json"

[files]
synth = "build/stc_top_eco2/synth.v"
def = "build/stc_top_eco2/6_final.def"
gds = "build/stc_top_eco2/stc_top.gds"

# The fix moves no cell and reroutes only the nets whose loads change, besides the new ones
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

# Hand-off views, committed under views/ and written again by make handoff
[[rebuilt]]
committed = "views/stc_top/*.lef"
built = "build/handoff/stc_top/*.lef"

[[rebuilt]]
committed = "views/stc_top/*.lib"
built = "build/handoff/stc_top/*.lib"

[[rebuilt]]
committed = "views/stc_top/*.sdc"
built = "build/handoff/stc_top/*.sdc"

# Release 2.1's routed top, as the build makes it from committed files. The fix keeps its base
# layers and every wire on via3 and above.
[frozen]
start = "build/stc_top/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["via3", "met4", "via4", "met5"]
except = ["spare_54_flop"]
reason = "the spare flop spare_54_flop holds PHASE_LOST, a new sink of the core_clk leaf net that clocks u_regs.trunc_seen"
