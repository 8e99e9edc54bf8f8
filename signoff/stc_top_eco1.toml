name = "stc_top_eco1"
include = ["signoff/stc_top.limits.toml"]
design = "designs/stc_top_eco1.json"

[files]
synth = "build/stc_top_eco1/synth.v"
def = "build/stc_top_eco1/6_final.def"
gds = "build/stc_top_eco1/stc_top.gds"

# Area and power recovery of the top
# The die and the power on the workload at tt, as release 1.1 aims them; the top's own share of
# the power is a tenth below that of release 1.0 (15.95 of 123.33 mW).
[[goal]]
figure = "die_area_um2"
max = 3450000

[[goal]]
figure = "power_mw"
max = 121.7

[[mode]]
name = "func"
sdc = ["constraints/stc_top/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/stc_top/scan.sdc"]

# Macros
# The SRAM's LEF is the flow's copy, with the antenna gate area of its inputs.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/stc_top/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "stc_part"
lef = "build/stc_top/views/stc_part.lef"
gds = "build/stc_part/stc_part.gds"
lib = { ss_100C_1v60 = "build/stc_part/abstract/stc_part_ss_100C_1v60.lib", tt_025C_1v80 = "build/stc_part/abstract/stc_part_tt_025C_1v80.lib", ff_n40C_1v95 = "build/stc_part/abstract/stc_part_ff_n40C_1v95.lib" }
report = "build/signoff/stc_part/report.json"

# Ports, as constraints/stc_top/drivers.sdc and ports.sdc set them
# Each clock is driven by a clock buffer, and every other input by a buffer of the same size.
[[timing.port]]
name = ["core_clk", "hclk"]
driver = "sky130_fd_sc_hd__clkbuf_4"

[[timing.port]]
name = ["*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# The SRAM's address and mask pins carry a 0.04 ns slew limit in its only Liberty view.
[[timing.macro_pin]]
name = ["g_memory*u_macro/addr0*", "g_memory*u_macro/addr1*", "g_memory*u_macro/wmask0*"]
reason = "the SRAM's view limits address and mask slew to 0.04 ns, which no sky130hd cell meets at any corner; the SDC holds these pins to 0.75 ns like the rest of the design"

# The interface starts a transfer on htrans[1] alone. htrans[0] tells sequential from
# non-sequential beats, which a slave that inserts wait states on every transfer need not know.
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite port kept for the fabric; the slave decodes NONSEQ and SEQ alike from htrans[1]"

# Clock-domain crossings
# The AHB handshake: the request and the acknowledge each cross through a two-flop
# synchroniser (stc_sync), and the address, write data and read data are held while they are up.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req", "u_ahb_core.ack"]
reason = "four-phase handshake between hclk and core_clk; u_ahb_core.u_req_sync and u_ahb_slave.u_ack_sync are two-flop synchronisers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.write", "u_ahb_slave.wdata", "u_ahb_slave.addr"]
reason = "held by the AHB slave while its request is up; the core takes them only after u_req_sync shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_core.rdata", "u_ahb_core.resp_error"]
reason = "held by the core side while its acknowledge is up; the slave takes them only after u_ack_sync shows the acknowledge"

# Resets
# core_rst_n is released through a two-flop synchroniser in each domain, and hresetn reaches
# the core domain through one. In scan mode test_mode routes core_rst_n round the
# synchronisers, which the entry after these covers.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.u_sync.first_stage", "u_reset_sync.u_sync.q", "u_ahb_slave.u_core_reset_sync.u_sync.first_stage", "u_ahb_slave.u_core_reset_sync.u_sync.q"]
modes = ["func"]
reason = "asynchronous core reset, released through u_reset_sync in the core_clk domain and u_ahb_slave.u_core_reset_sync in the hclk domain"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb_core.u_hresetn_sync.first_stage"]
modes = ["func"]
reason = "hresetn is released on an hclk edge and seen in the core_clk domain through the two-flop synchroniser u_ahb_core.u_hresetn_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["scan"]
reason = "test_mode bypasses the reset synchronisers, so the tester drives the resets of both domains directly and holds core_rst_n while the clocks shift"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches chains 8 to 10 after placement"

