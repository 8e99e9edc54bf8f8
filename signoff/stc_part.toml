include = "signoff/stc_part.limits.toml"
design = "designs/stc_part.json"

[files]
synth = "build/stc_part/synth.v"
def = "build/stc_part/6_final.def"
gds = "build/stc_part/stc_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/stc_part/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/stc_part/scan.sdc"]

[timing]
max_slew_ns = 0.75

# Port budgets, as constraints/stc_part/ports.sdc sets them
[[timing.port]]
name = ["*"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = ["cell_in*"]
input_ns = [-0.2, 9.0]

[[timing.port]]
name = ["density*"]
input_ns = [-0.05, 6.5]

[[timing.port]]
name = ["cfg_write", "cfg_addr*"]
input_ns = [0.0, 7.5]

[[timing.port]]
name = ["cfg_wdata*"]
input_ns = [0.0, 8.5]

[[timing.port]]
name = ["core_rst_n"]
input_ns = [0.0, 6.5]

[[timing.port]]
name = ["scan_en", "test_mode"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_in*"]
input_ns = [-0.15, 9.0]

[[timing.port]]
name = ["cfg_rdata*"]
output_ns = [0.0, 7.0]
load_ff = 140

[[timing.port]]
name = ["tap_cells*"]
output_ns = [-0.05, 6.5]
load_ff = 155

[[timing.port]]
name = ["obj_data*"]
output_ns = [-0.15, 9.5]
load_ff = 145

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 8.0]
load_ff = 65

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the two chains after placement"

# Hand-off views, committed under views/ and written again by make handoff
[[rebuilt]]
committed = "views/stc_part/*.lef"
built = "build/handoff/stc_part/*.lef"

[[rebuilt]]
committed = "views/stc_part/*.lib"
built = "build/handoff/stc_part/*.lib"

[[rebuilt]]
committed = "views/stc_part/*.sdc"
built = "build/handoff/stc_part/*.sdc"

[[rebuilt]]
committed = "views/stc_part/*.tsv"
built = "build/handoff/stc_part/*.tsv"

# Full and empty positions in turn, within and across crossings, as the gated registers behind
# the output must never show a previous crossing's object or sums
[[extra_bench]]
top = "stc_part_alternate_tb"
files = ["tb/directed/stc_part_alternate_tb.sv"]
plusargs = ["+test=part_alternate"]
