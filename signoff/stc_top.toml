include = ["signoff/stc_top.limits.toml", "signoff/faults.toml"]
design = "designs/stc_top.json"

[files]
synth = "build/stc_top/synth.v"
def = "build/stc_top/6_final.def"
gds = "build/stc_top/stc_top.gds"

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
# core_rst_n clears u_reset_sync, which releases the core_clk domain's reset, and reaches the
# hclk domain only as data to the two-flop synchroniser u_ahb_slave.u_core_sync. hresetn reaches
# the core domain through one. In scan mode test_mode routes core_rst_n round the
# synchronisers, which the entry after these covers.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.u_sync.first_stage", "u_reset_sync.u_sync.q"]
modes = ["func"]
reason = "asynchronous core reset, released in the core_clk domain through u_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_ahb_slave.u_core_sync.first_stage"]
modes = ["func"]
reason = "the AHB slave's view of the core reset: its fall and its rise reach the slave's control registers only through the two-flop synchroniser u_ahb_slave.u_core_sync"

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
reason = "test_mode bypasses the core reset's synchronisers, so the tester drives the core domain's resets and the slave's view of them directly, and holds core_rst_n while the clocks shift"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches chains 8 to 11 after placement"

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

# Power
# The core is fed from the chip's ring at the ends of its met4 and met5 straps on the core
# boundary, as make top-power-sources prints them from the routed layout.
[power]
sources.VDD = [
  ["met4", 1033.390, 2180.440],
  ["met4", 1033.390, 6.440],
  ["met4", 1087.670, 2180.440],
  ["met4", 1087.670, 6.440],
  ["met4", 110.630, 2180.440],
  ["met4", 110.630, 6.440],
  ["met4", 1141.950, 2180.440],
  ["met4", 1141.950, 6.440],
  ["met4", 1196.230, 2180.440],
  ["met4", 1196.230, 6.440],
  ["met4", 1250.510, 2180.440],
  ["met4", 1250.510, 6.440],
  ["met4", 1304.790, 2180.440],
  ["met4", 1304.790, 6.440],
  ["met4", 1359.070, 2180.440],
  ["met4", 1359.070, 6.440],
  ["met4", 1413.350, 2180.440],
  ["met4", 1413.350, 6.440],
  ["met4", 1467.630, 2180.440],
  ["met4", 1467.630, 6.440],
  ["met4", 1521.910, 2180.440],
  ["met4", 1521.910, 6.440],
  ["met4", 1576.190, 2180.440],
  ["met4", 1576.190, 6.440],
  ["met4", 1630.470, 2180.440],
  ["met4", 1630.470, 6.440],
  ["met4", 164.910, 2180.440],
  ["met4", 164.910, 6.440],
  ["met4", 1684.750, 2180.440],
  ["met4", 1684.750, 6.440],
  ["met4", 1739.030, 2180.440],
  ["met4", 1739.030, 6.440],
  ["met4", 1793.310, 2180.440],
  ["met4", 1793.310, 6.440],
  ["met4", 1847.590, 2180.440],
  ["met4", 1847.590, 6.440],
  ["met4", 1901.870, 2180.440],
  ["met4", 1901.870, 6.440],
  ["met4", 1956.150, 2180.440],
  ["met4", 1956.150, 6.440],
  ["met4", 219.190, 2180.440],
  ["met4", 219.190, 6.440],
  ["met4", 273.470, 2180.440],
  ["met4", 273.470, 6.440],
  ["met4", 327.750, 2180.440],
  ["met4", 327.750, 6.440],
  ["met4", 382.030, 2180.440],
  ["met4", 382.030, 6.440],
  ["met4", 436.310, 2180.440],
  ["met4", 436.310, 6.440],
  ["met4", 490.590, 2180.440],
  ["met4", 490.590, 6.440],
  ["met4", 544.870, 2180.440],
  ["met4", 544.870, 6.440],
  ["met4", 56.350, 2180.440],
  ["met4", 56.350, 6.440],
  ["met4", 599.150, 2180.440],
  ["met4", 599.150, 6.440],
  ["met4", 653.430, 2180.440],
  ["met4", 653.430, 6.440],
  ["met4", 707.710, 2180.440],
  ["met4", 707.710, 6.440],
  ["met4", 761.990, 2180.440],
  ["met4", 761.990, 6.440],
  ["met4", 816.270, 2180.440],
  ["met4", 816.270, 6.440],
  ["met4", 870.550, 2180.440],
  ["met4", 870.550, 6.440],
  ["met4", 924.830, 2180.440],
  ["met4", 924.830, 6.440],
  ["met4", 979.110, 2180.440],
  ["met4", 979.110, 6.440],
  ["met5", 16.640, 1011.840],
  ["met5", 16.640, 1039.040],
  ["met5", 16.640, 1066.240],
  ["met5", 16.640, 1093.440],
  ["met5", 16.640, 1120.640],
  ["met5", 16.640, 114.240],
  ["met5", 16.640, 1147.840],
  ["met5", 16.640, 1175.040],
  ["met5", 16.640, 11.900],
  ["met5", 16.640, 1202.240],
  ["met5", 16.640, 1229.440],
  ["met5", 16.640, 1256.640],
  ["met5", 16.640, 1283.840],
  ["met5", 16.640, 1311.040],
  ["met5", 16.640, 1338.240],
  ["met5", 16.640, 1365.440],
  ["met5", 16.640, 1392.640],
  ["met5", 16.640, 141.440],
  ["met5", 16.640, 1419.840],
  ["met5", 16.640, 1447.040],
  ["met5", 16.640, 1474.240],
  ["met5", 16.640, 1501.440],
  ["met5", 16.640, 1528.640],
  ["met5", 16.640, 1555.840],
  ["met5", 16.640, 1583.040],
  ["met5", 16.640, 1610.240],
  ["met5", 16.640, 1637.440],
  ["met5", 16.640, 1664.640],
  ["met5", 16.640, 168.640],
  ["met5", 16.640, 1691.840],
  ["met5", 16.640, 1719.040],
  ["met5", 16.640, 1746.240],
  ["met5", 16.640, 1773.440],
  ["met5", 16.640, 1800.640],
  ["met5", 16.640, 1827.840],
  ["met5", 16.640, 1855.040],
  ["met5", 16.640, 1882.240],
  ["met5", 16.640, 1909.440],
  ["met5", 16.640, 1936.640],
  ["met5", 16.640, 195.840],
  ["met5", 16.640, 1963.840],
  ["met5", 16.640, 1991.040],
  ["met5", 16.640, 2018.240],
  ["met5", 16.640, 2045.440],
  ["met5", 16.640, 2072.640],
  ["met5", 16.640, 2099.840],
  ["met5", 16.640, 2127.040],
  ["met5", 16.640, 2154.240],
  ["met5", 16.640, 2181.440],
  ["met5", 16.640, 223.040],
  ["met5", 16.640, 250.240],
  ["met5", 16.640, 277.440],
  ["met5", 16.640, 304.640],
  ["met5", 16.640, 32.640],
  ["met5", 16.640, 331.840],
  ["met5", 16.640, 359.040],
  ["met5", 16.640, 386.240],
  ["met5", 16.640, 413.440],
  ["met5", 16.640, 440.640],
  ["met5", 16.640, 467.840],
  ["met5", 16.640, 495.040],
  ["met5", 16.640, 522.240],
  ["met5", 16.640, 549.440],
  ["met5", 16.640, 576.640],
  ["met5", 16.640, 59.840],
  ["met5", 16.640, 603.840],
  ["met5", 16.640, 631.040],
  ["met5", 16.640, 658.240],
  ["met5", 16.640, 685.440],
  ["met5", 16.640, 712.640],
  ["met5", 16.640, 739.840],
  ["met5", 16.640, 767.040],
  ["met5", 16.640, 794.240],
  ["met5", 16.640, 821.440],
  ["met5", 16.640, 848.640],
  ["met5", 16.640, 87.040],
  ["met5", 16.640, 875.840],
  ["met5", 16.640, 903.040],
  ["met5", 16.640, 930.240],
  ["met5", 16.640, 957.440],
  ["met5", 16.640, 984.640],
  ["met5", 1986.200, 1011.840],
  ["met5", 1986.200, 1039.040],
  ["met5", 1986.200, 1066.240],
  ["met5", 1986.200, 1093.440],
  ["met5", 1986.200, 1120.640],
  ["met5", 1986.200, 114.240],
  ["met5", 1986.200, 1147.840],
  ["met5", 1986.200, 1175.040],
  ["met5", 1986.200, 11.900],
  ["met5", 1986.200, 1202.240],
  ["met5", 1986.200, 1229.440],
  ["met5", 1986.200, 1256.640],
  ["met5", 1986.200, 1283.840],
  ["met5", 1986.200, 1311.040],
  ["met5", 1986.200, 1338.240],
  ["met5", 1986.200, 1365.440],
  ["met5", 1986.200, 1392.640],
  ["met5", 1986.200, 141.440],
  ["met5", 1986.200, 1419.840],
  ["met5", 1986.200, 1447.040],
  ["met5", 1986.200, 1474.240],
  ["met5", 1986.200, 1501.440],
  ["met5", 1986.200, 1528.640],
  ["met5", 1986.200, 1555.840],
  ["met5", 1986.200, 1583.040],
  ["met5", 1986.200, 1610.240],
  ["met5", 1986.200, 1637.440],
  ["met5", 1986.200, 1664.640],
  ["met5", 1986.200, 168.640],
  ["met5", 1986.200, 1691.840],
  ["met5", 1986.200, 1719.040],
  ["met5", 1986.200, 1746.240],
  ["met5", 1986.200, 1773.440],
  ["met5", 1986.200, 1800.640],
  ["met5", 1986.200, 1827.840],
  ["met5", 1986.200, 1855.040],
  ["met5", 1986.200, 1882.240],
  ["met5", 1986.200, 1909.440],
  ["met5", 1986.200, 1936.640],
  ["met5", 1986.200, 195.840],
  ["met5", 1986.200, 1963.840],
  ["met5", 1986.200, 1991.040],
  ["met5", 1986.200, 2018.240],
  ["met5", 1986.200, 2045.440],
  ["met5", 1986.200, 2072.640],
  ["met5", 1986.200, 2099.840],
  ["met5", 1986.200, 2127.040],
  ["met5", 1986.200, 2154.240],
  ["met5", 1986.200, 2181.440],
  ["met5", 1986.200, 223.040],
  ["met5", 1986.200, 250.240],
  ["met5", 1986.200, 277.440],
  ["met5", 1986.200, 304.640],
  ["met5", 1986.200, 32.640],
  ["met5", 1986.200, 331.840],
  ["met5", 1986.200, 359.040],
  ["met5", 1986.200, 386.240],
  ["met5", 1986.200, 413.440],
  ["met5", 1986.200, 440.640],
  ["met5", 1986.200, 467.840],
  ["met5", 1986.200, 495.040],
  ["met5", 1986.200, 522.240],
  ["met5", 1986.200, 549.440],
  ["met5", 1986.200, 576.640],
  ["met5", 1986.200, 59.840],
  ["met5", 1986.200, 603.840],
  ["met5", 1986.200, 631.040],
  ["met5", 1986.200, 658.240],
  ["met5", 1986.200, 685.440],
  ["met5", 1986.200, 712.640],
  ["met5", 1986.200, 739.840],
  ["met5", 1986.200, 767.040],
  ["met5", 1986.200, 794.240],
  ["met5", 1986.200, 821.440],
  ["met5", 1986.200, 848.640],
  ["met5", 1986.200, 87.040],
  ["met5", 1986.200, 875.840],
  ["met5", 1986.200, 903.040],
  ["met5", 1986.200, 930.240],
  ["met5", 1986.200, 957.440],
  ["met5", 1986.200, 984.640],
]
sources.VSS = [
  ["met4", 1006.250, 2180.440],
  ["met4", 1006.250, 6.440],
  ["met4", 1060.530, 2180.440],
  ["met4", 1060.530, 6.440],
  ["met4", 1114.810, 2180.440],
  ["met4", 1114.810, 6.440],
  ["met4", 1169.090, 2180.440],
  ["met4", 1169.090, 6.440],
  ["met4", 1223.370, 2180.440],
  ["met4", 1223.370, 6.440],
  ["met4", 1277.650, 2180.440],
  ["met4", 1277.650, 6.440],
  ["met4", 1331.930, 2180.440],
  ["met4", 1331.930, 6.440],
  ["met4", 137.770, 2180.440],
  ["met4", 137.770, 6.440],
  ["met4", 1386.210, 2180.440],
  ["met4", 1386.210, 6.440],
  ["met4", 1440.490, 2180.440],
  ["met4", 1440.490, 6.440],
  ["met4", 1494.770, 2180.440],
  ["met4", 1494.770, 6.440],
  ["met4", 1549.050, 2180.440],
  ["met4", 1549.050, 6.440],
  ["met4", 1603.330, 2180.440],
  ["met4", 1603.330, 6.440],
  ["met4", 1657.610, 2180.440],
  ["met4", 1657.610, 6.440],
  ["met4", 1711.890, 2180.440],
  ["met4", 1711.890, 6.440],
  ["met4", 1766.170, 2180.440],
  ["met4", 1766.170, 6.440],
  ["met4", 1820.450, 2180.440],
  ["met4", 1820.450, 6.440],
  ["met4", 1874.730, 2180.440],
  ["met4", 1874.730, 6.440],
  ["met4", 192.050, 2180.440],
  ["met4", 192.050, 6.440],
  ["met4", 1929.010, 2180.440],
  ["met4", 1929.010, 6.440],
  ["met4", 1983.290, 2180.440],
  ["met4", 1983.290, 6.440],
  ["met4", 246.330, 2180.440],
  ["met4", 246.330, 6.440],
  ["met4", 29.210, 2180.440],
  ["met4", 29.210, 6.440],
  ["met4", 300.610, 2180.440],
  ["met4", 300.610, 6.440],
  ["met4", 354.890, 2180.440],
  ["met4", 354.890, 6.440],
  ["met4", 409.170, 2180.440],
  ["met4", 409.170, 6.440],
  ["met4", 463.450, 2180.440],
  ["met4", 463.450, 6.440],
  ["met4", 517.730, 2180.440],
  ["met4", 517.730, 6.440],
  ["met4", 572.010, 2180.440],
  ["met4", 572.010, 6.440],
  ["met4", 626.290, 2180.440],
  ["met4", 626.290, 6.440],
  ["met4", 680.570, 2180.440],
  ["met4", 680.570, 6.440],
  ["met4", 734.850, 2180.440],
  ["met4", 734.850, 6.440],
  ["met4", 789.130, 2180.440],
  ["met4", 789.130, 6.440],
  ["met4", 83.490, 2180.440],
  ["met4", 83.490, 6.440],
  ["met4", 843.410, 2180.440],
  ["met4", 843.410, 6.440],
  ["met4", 897.690, 2180.440],
  ["met4", 897.690, 6.440],
  ["met4", 951.970, 2180.440],
  ["met4", 951.970, 6.440],
  ["met5", 16.640, 100.640],
  ["met5", 16.640, 1025.440],
  ["met5", 16.640, 1052.640],
  ["met5", 16.640, 1079.840],
  ["met5", 16.640, 1107.040],
  ["met5", 16.640, 1134.240],
  ["met5", 16.640, 1161.440],
  ["met5", 16.640, 1188.640],
  ["met5", 16.640, 1215.840],
  ["met5", 16.640, 1243.040],
  ["met5", 16.640, 1270.240],
  ["met5", 16.640, 127.840],
  ["met5", 16.640, 1297.440],
  ["met5", 16.640, 1324.640],
  ["met5", 16.640, 1351.840],
  ["met5", 16.640, 1379.040],
  ["met5", 16.640, 1406.240],
  ["met5", 16.640, 1433.440],
  ["met5", 16.640, 1460.640],
  ["met5", 16.640, 1487.840],
  ["met5", 16.640, 1515.040],
  ["met5", 16.640, 1542.240],
  ["met5", 16.640, 155.040],
  ["met5", 16.640, 1569.440],
  ["met5", 16.640, 1596.640],
  ["met5", 16.640, 1623.840],
  ["met5", 16.640, 1651.040],
  ["met5", 16.640, 1678.240],
  ["met5", 16.640, 1705.440],
  ["met5", 16.640, 1732.640],
  ["met5", 16.640, 1759.840],
  ["met5", 16.640, 1787.040],
  ["met5", 16.640, 1814.240],
  ["met5", 16.640, 182.240],
  ["met5", 16.640, 1841.440],
  ["met5", 16.640, 1868.640],
  ["met5", 16.640, 1895.840],
  ["met5", 16.640, 19.040],
  ["met5", 16.640, 1923.040],
  ["met5", 16.640, 1950.240],
  ["met5", 16.640, 1977.440],
  ["met5", 16.640, 2004.640],
  ["met5", 16.640, 2031.840],
  ["met5", 16.640, 2059.040],
  ["met5", 16.640, 2086.240],
  ["met5", 16.640, 209.440],
  ["met5", 16.640, 2113.440],
  ["met5", 16.640, 2140.640],
  ["met5", 16.640, 2167.840],
  ["met5", 16.640, 236.640],
  ["met5", 16.640, 263.840],
  ["met5", 16.640, 291.040],
  ["met5", 16.640, 318.240],
  ["met5", 16.640, 345.440],
  ["met5", 16.640, 372.640],
  ["met5", 16.640, 399.840],
  ["met5", 16.640, 427.040],
  ["met5", 16.640, 454.240],
  ["met5", 16.640, 46.240],
  ["met5", 16.640, 481.440],
  ["met5", 16.640, 508.640],
  ["met5", 16.640, 535.840],
  ["met5", 16.640, 563.040],
  ["met5", 16.640, 590.240],
  ["met5", 16.640, 617.440],
  ["met5", 16.640, 644.640],
  ["met5", 16.640, 671.840],
  ["met5", 16.640, 699.040],
  ["met5", 16.640, 726.240],
  ["met5", 16.640, 73.440],
  ["met5", 16.640, 753.440],
  ["met5", 16.640, 780.640],
  ["met5", 16.640, 807.840],
  ["met5", 16.640, 835.040],
  ["met5", 16.640, 862.240],
  ["met5", 16.640, 889.440],
  ["met5", 16.640, 916.640],
  ["met5", 16.640, 943.840],
  ["met5", 16.640, 971.040],
  ["met5", 16.640, 998.240],
  ["met5", 1986.200, 100.640],
  ["met5", 1986.200, 1025.440],
  ["met5", 1986.200, 1052.640],
  ["met5", 1986.200, 1079.840],
  ["met5", 1986.200, 1107.040],
  ["met5", 1986.200, 1134.240],
  ["met5", 1986.200, 1161.440],
  ["met5", 1986.200, 1188.640],
  ["met5", 1986.200, 1215.840],
  ["met5", 1986.200, 1243.040],
  ["met5", 1986.200, 1270.240],
  ["met5", 1986.200, 127.840],
  ["met5", 1986.200, 1297.440],
  ["met5", 1986.200, 1324.640],
  ["met5", 1986.200, 1351.840],
  ["met5", 1986.200, 1379.040],
  ["met5", 1986.200, 1406.240],
  ["met5", 1986.200, 1433.440],
  ["met5", 1986.200, 1460.640],
  ["met5", 1986.200, 1487.840],
  ["met5", 1986.200, 1515.040],
  ["met5", 1986.200, 1542.240],
  ["met5", 1986.200, 155.040],
  ["met5", 1986.200, 1569.440],
  ["met5", 1986.200, 1596.640],
  ["met5", 1986.200, 1623.840],
  ["met5", 1986.200, 1651.040],
  ["met5", 1986.200, 1678.240],
  ["met5", 1986.200, 1705.440],
  ["met5", 1986.200, 1732.640],
  ["met5", 1986.200, 1759.840],
  ["met5", 1986.200, 1787.040],
  ["met5", 1986.200, 1814.240],
  ["met5", 1986.200, 182.240],
  ["met5", 1986.200, 1841.440],
  ["met5", 1986.200, 1868.640],
  ["met5", 1986.200, 1895.840],
  ["met5", 1986.200, 19.040],
  ["met5", 1986.200, 1923.040],
  ["met5", 1986.200, 1950.240],
  ["met5", 1986.200, 1977.440],
  ["met5", 1986.200, 2004.640],
  ["met5", 1986.200, 2031.840],
  ["met5", 1986.200, 2059.040],
  ["met5", 1986.200, 2086.240],
  ["met5", 1986.200, 209.440],
  ["met5", 1986.200, 2113.440],
  ["met5", 1986.200, 2140.640],
  ["met5", 1986.200, 2167.840],
  ["met5", 1986.200, 236.640],
  ["met5", 1986.200, 263.840],
  ["met5", 1986.200, 291.040],
  ["met5", 1986.200, 318.240],
  ["met5", 1986.200, 345.440],
  ["met5", 1986.200, 372.640],
  ["met5", 1986.200, 399.840],
  ["met5", 1986.200, 427.040],
  ["met5", 1986.200, 454.240],
  ["met5", 1986.200, 46.240],
  ["met5", 1986.200, 481.440],
  ["met5", 1986.200, 508.640],
  ["met5", 1986.200, 535.840],
  ["met5", 1986.200, 563.040],
  ["met5", 1986.200, 590.240],
  ["met5", 1986.200, 617.440],
  ["met5", 1986.200, 644.640],
  ["met5", 1986.200, 671.840],
  ["met5", 1986.200, 699.040],
  ["met5", 1986.200, 726.240],
  ["met5", 1986.200, 73.440],
  ["met5", 1986.200, 753.440],
  ["met5", 1986.200, 780.640],
  ["met5", 1986.200, 807.840],
  ["met5", 1986.200, 835.040],
  ["met5", 1986.200, 862.240],
  ["met5", 1986.200, 889.440],
  ["met5", 1986.200, 916.640],
  ["met5", 1986.200, 943.840],
  ["met5", 1986.200, 971.040],
  ["met5", 1986.200, 998.240],
]

# Table and running-sum accesses right after CTRL.UPDATE_EN clears while traffic runs
[[extra_bench]]
top = "stc_top_table_ready_tb"
files = ["tb/ahb_master.sv", "tb/vector_player.sv", "tb/directed/stc_top_table_ready_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# core_rst_n while an AHB transfer waits, with the slave's state split at the edge of the fall
[[extra_bench]]
top = "stc_top_core_reset_tb"
files = ["tb/ahb_master.sv", "tb/vector_player.sv", "tb/directed/stc_top_core_reset_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
