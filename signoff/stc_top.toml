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

# Power
# The core is fed from the chip's ring at the ends of its met4 and met5 straps on the core
# boundary, as make top-power-sources prints them from the routed layout.
[power]
sources.VDD = [
  ["met4", 1033.390, 2194.040],
  ["met4", 1033.390, 6.440],
  ["met4", 1087.670, 2194.040],
  ["met4", 1087.670, 6.440],
  ["met4", 110.630, 2194.040],
  ["met4", 110.630, 6.440],
  ["met4", 1141.950, 2194.040],
  ["met4", 1141.950, 6.440],
  ["met4", 1196.230, 2194.040],
  ["met4", 1196.230, 6.440],
  ["met4", 1250.510, 2194.040],
  ["met4", 1250.510, 6.440],
  ["met4", 1304.790, 2194.040],
  ["met4", 1304.790, 6.440],
  ["met4", 1359.070, 2194.040],
  ["met4", 1359.070, 6.440],
  ["met4", 1413.350, 2194.040],
  ["met4", 1413.350, 6.440],
  ["met4", 1467.630, 2194.040],
  ["met4", 1467.630, 6.440],
  ["met4", 1521.910, 2194.040],
  ["met4", 1521.910, 6.440],
  ["met4", 1576.190, 2194.040],
  ["met4", 1576.190, 6.440],
  ["met4", 1630.470, 2194.040],
  ["met4", 1630.470, 6.440],
  ["met4", 164.910, 2194.040],
  ["met4", 164.910, 6.440],
  ["met4", 1684.750, 2194.040],
  ["met4", 1684.750, 6.440],
  ["met4", 1739.030, 2194.040],
  ["met4", 1739.030, 6.440],
  ["met4", 1793.310, 2194.040],
  ["met4", 1793.310, 6.440],
  ["met4", 1847.590, 2194.040],
  ["met4", 1847.590, 6.440],
  ["met4", 1901.870, 2194.040],
  ["met4", 1901.870, 6.440],
  ["met4", 1956.150, 2194.040],
  ["met4", 1956.150, 6.440],
  ["met4", 219.190, 2194.040],
  ["met4", 219.190, 6.440],
  ["met4", 273.470, 2194.040],
  ["met4", 273.470, 6.440],
  ["met4", 327.750, 2194.040],
  ["met4", 327.750, 6.440],
  ["met4", 382.030, 2194.040],
  ["met4", 382.030, 6.440],
  ["met4", 436.310, 2194.040],
  ["met4", 436.310, 6.440],
  ["met4", 490.590, 2194.040],
  ["met4", 490.590, 6.440],
  ["met4", 544.870, 2194.040],
  ["met4", 544.870, 6.440],
  ["met4", 56.350, 2194.040],
  ["met4", 56.350, 6.440],
  ["met4", 599.150, 2194.040],
  ["met4", 599.150, 6.440],
  ["met4", 653.430, 2194.040],
  ["met4", 653.430, 6.440],
  ["met4", 707.710, 2194.040],
  ["met4", 707.710, 6.440],
  ["met4", 761.990, 2194.040],
  ["met4", 761.990, 6.440],
  ["met4", 816.270, 2194.040],
  ["met4", 816.270, 6.440],
  ["met4", 870.550, 2194.040],
  ["met4", 870.550, 6.440],
  ["met4", 924.830, 2194.040],
  ["met4", 924.830, 6.440],
  ["met4", 979.110, 2194.040],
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
  ["met5", 1984.360, 1011.840],
  ["met5", 1984.360, 1039.040],
  ["met5", 1984.360, 1066.240],
  ["met5", 1984.360, 1093.440],
  ["met5", 1984.360, 1120.640],
  ["met5", 1984.360, 114.240],
  ["met5", 1984.360, 1147.840],
  ["met5", 1984.360, 1175.040],
  ["met5", 1984.360, 11.900],
  ["met5", 1984.360, 1202.240],
  ["met5", 1984.360, 1229.440],
  ["met5", 1984.360, 1256.640],
  ["met5", 1984.360, 1283.840],
  ["met5", 1984.360, 1311.040],
  ["met5", 1984.360, 1338.240],
  ["met5", 1984.360, 1365.440],
  ["met5", 1984.360, 1392.640],
  ["met5", 1984.360, 141.440],
  ["met5", 1984.360, 1419.840],
  ["met5", 1984.360, 1447.040],
  ["met5", 1984.360, 1474.240],
  ["met5", 1984.360, 1501.440],
  ["met5", 1984.360, 1528.640],
  ["met5", 1984.360, 1555.840],
  ["met5", 1984.360, 1583.040],
  ["met5", 1984.360, 1610.240],
  ["met5", 1984.360, 1637.440],
  ["met5", 1984.360, 1664.640],
  ["met5", 1984.360, 168.640],
  ["met5", 1984.360, 1691.840],
  ["met5", 1984.360, 1719.040],
  ["met5", 1984.360, 1746.240],
  ["met5", 1984.360, 1773.440],
  ["met5", 1984.360, 1800.640],
  ["met5", 1984.360, 1827.840],
  ["met5", 1984.360, 1855.040],
  ["met5", 1984.360, 1882.240],
  ["met5", 1984.360, 1909.440],
  ["met5", 1984.360, 1936.640],
  ["met5", 1984.360, 195.840],
  ["met5", 1984.360, 1963.840],
  ["met5", 1984.360, 1991.040],
  ["met5", 1984.360, 2018.240],
  ["met5", 1984.360, 2045.440],
  ["met5", 1984.360, 2072.640],
  ["met5", 1984.360, 2099.840],
  ["met5", 1984.360, 2127.040],
  ["met5", 1984.360, 2154.240],
  ["met5", 1984.360, 2181.440],
  ["met5", 1984.360, 223.040],
  ["met5", 1984.360, 250.240],
  ["met5", 1984.360, 277.440],
  ["met5", 1984.360, 304.640],
  ["met5", 1984.360, 32.640],
  ["met5", 1984.360, 331.840],
  ["met5", 1984.360, 359.040],
  ["met5", 1984.360, 386.240],
  ["met5", 1984.360, 413.440],
  ["met5", 1984.360, 440.640],
  ["met5", 1984.360, 467.840],
  ["met5", 1984.360, 495.040],
  ["met5", 1984.360, 522.240],
  ["met5", 1984.360, 549.440],
  ["met5", 1984.360, 576.640],
  ["met5", 1984.360, 59.840],
  ["met5", 1984.360, 603.840],
  ["met5", 1984.360, 631.040],
  ["met5", 1984.360, 658.240],
  ["met5", 1984.360, 685.440],
  ["met5", 1984.360, 712.640],
  ["met5", 1984.360, 739.840],
  ["met5", 1984.360, 767.040],
  ["met5", 1984.360, 794.240],
  ["met5", 1984.360, 821.440],
  ["met5", 1984.360, 848.640],
  ["met5", 1984.360, 87.040],
  ["met5", 1984.360, 875.840],
  ["met5", 1984.360, 903.040],
  ["met5", 1984.360, 930.240],
  ["met5", 1984.360, 957.440],
  ["met5", 1984.360, 984.640],
]
sources.VSS = [
  ["met4", 1006.250, 2194.040],
  ["met4", 1006.250, 6.440],
  ["met4", 1060.530, 2194.040],
  ["met4", 1060.530, 6.440],
  ["met4", 1114.810, 2194.040],
  ["met4", 1114.810, 6.440],
  ["met4", 1169.090, 2194.040],
  ["met4", 1169.090, 6.440],
  ["met4", 1223.370, 2194.040],
  ["met4", 1223.370, 6.440],
  ["met4", 1277.650, 2194.040],
  ["met4", 1277.650, 6.440],
  ["met4", 1331.930, 2194.040],
  ["met4", 1331.930, 6.440],
  ["met4", 137.770, 2194.040],
  ["met4", 137.770, 6.440],
  ["met4", 1386.210, 2194.040],
  ["met4", 1386.210, 6.440],
  ["met4", 1440.490, 2194.040],
  ["met4", 1440.490, 6.440],
  ["met4", 1494.770, 2194.040],
  ["met4", 1494.770, 6.440],
  ["met4", 1549.050, 2194.040],
  ["met4", 1549.050, 6.440],
  ["met4", 1603.330, 2194.040],
  ["met4", 1603.330, 6.440],
  ["met4", 1657.610, 2194.040],
  ["met4", 1657.610, 6.440],
  ["met4", 1711.890, 2194.040],
  ["met4", 1711.890, 6.440],
  ["met4", 1766.170, 2194.040],
  ["met4", 1766.170, 6.440],
  ["met4", 1820.450, 2194.040],
  ["met4", 1820.450, 6.440],
  ["met4", 1874.730, 2194.040],
  ["met4", 1874.730, 6.440],
  ["met4", 192.050, 2194.040],
  ["met4", 192.050, 6.440],
  ["met4", 1929.010, 2194.040],
  ["met4", 1929.010, 6.440],
  ["met4", 1983.290, 2194.040],
  ["met4", 1983.290, 6.440],
  ["met4", 246.330, 2194.040],
  ["met4", 246.330, 6.440],
  ["met4", 29.210, 2194.040],
  ["met4", 29.210, 6.440],
  ["met4", 300.610, 2194.040],
  ["met4", 300.610, 6.440],
  ["met4", 354.890, 2194.040],
  ["met4", 354.890, 6.440],
  ["met4", 409.170, 2194.040],
  ["met4", 409.170, 6.440],
  ["met4", 463.450, 2194.040],
  ["met4", 463.450, 6.440],
  ["met4", 517.730, 2194.040],
  ["met4", 517.730, 6.440],
  ["met4", 572.010, 2194.040],
  ["met4", 572.010, 6.440],
  ["met4", 626.290, 2194.040],
  ["met4", 626.290, 6.440],
  ["met4", 680.570, 2194.040],
  ["met4", 680.570, 6.440],
  ["met4", 734.850, 2194.040],
  ["met4", 734.850, 6.440],
  ["met4", 789.130, 2194.040],
  ["met4", 789.130, 6.440],
  ["met4", 83.490, 2194.040],
  ["met4", 83.490, 6.440],
  ["met4", 843.410, 2194.040],
  ["met4", 843.410, 6.440],
  ["met4", 897.690, 2194.040],
  ["met4", 897.690, 6.440],
  ["met4", 951.970, 2194.040],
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
  ["met5", 16.640, 2195.040],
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
  ["met5", 1984.360, 100.640],
  ["met5", 1984.360, 1025.440],
  ["met5", 1984.360, 1052.640],
  ["met5", 1984.360, 1079.840],
  ["met5", 1984.360, 1107.040],
  ["met5", 1984.360, 1134.240],
  ["met5", 1984.360, 1161.440],
  ["met5", 1984.360, 1188.640],
  ["met5", 1984.360, 1215.840],
  ["met5", 1984.360, 1243.040],
  ["met5", 1984.360, 1270.240],
  ["met5", 1984.360, 127.840],
  ["met5", 1984.360, 1297.440],
  ["met5", 1984.360, 1324.640],
  ["met5", 1984.360, 1351.840],
  ["met5", 1984.360, 1379.040],
  ["met5", 1984.360, 1406.240],
  ["met5", 1984.360, 1433.440],
  ["met5", 1984.360, 1460.640],
  ["met5", 1984.360, 1487.840],
  ["met5", 1984.360, 1515.040],
  ["met5", 1984.360, 1542.240],
  ["met5", 1984.360, 155.040],
  ["met5", 1984.360, 1569.440],
  ["met5", 1984.360, 1596.640],
  ["met5", 1984.360, 1623.840],
  ["met5", 1984.360, 1651.040],
  ["met5", 1984.360, 1678.240],
  ["met5", 1984.360, 1705.440],
  ["met5", 1984.360, 1732.640],
  ["met5", 1984.360, 1759.840],
  ["met5", 1984.360, 1787.040],
  ["met5", 1984.360, 1814.240],
  ["met5", 1984.360, 182.240],
  ["met5", 1984.360, 1841.440],
  ["met5", 1984.360, 1868.640],
  ["met5", 1984.360, 1895.840],
  ["met5", 1984.360, 19.040],
  ["met5", 1984.360, 1923.040],
  ["met5", 1984.360, 1950.240],
  ["met5", 1984.360, 1977.440],
  ["met5", 1984.360, 2004.640],
  ["met5", 1984.360, 2031.840],
  ["met5", 1984.360, 2059.040],
  ["met5", 1984.360, 2086.240],
  ["met5", 1984.360, 209.440],
  ["met5", 1984.360, 2113.440],
  ["met5", 1984.360, 2140.640],
  ["met5", 1984.360, 2167.840],
  ["met5", 1984.360, 2195.040],
  ["met5", 1984.360, 236.640],
  ["met5", 1984.360, 263.840],
  ["met5", 1984.360, 291.040],
  ["met5", 1984.360, 318.240],
  ["met5", 1984.360, 345.440],
  ["met5", 1984.360, 372.640],
  ["met5", 1984.360, 399.840],
  ["met5", 1984.360, 427.040],
  ["met5", 1984.360, 454.240],
  ["met5", 1984.360, 46.240],
  ["met5", 1984.360, 481.440],
  ["met5", 1984.360, 508.640],
  ["met5", 1984.360, 535.840],
  ["met5", 1984.360, 563.040],
  ["met5", 1984.360, 590.240],
  ["met5", 1984.360, 617.440],
  ["met5", 1984.360, 644.640],
  ["met5", 1984.360, 671.840],
  ["met5", 1984.360, 699.040],
  ["met5", 1984.360, 726.240],
  ["met5", 1984.360, 73.440],
  ["met5", 1984.360, 753.440],
  ["met5", 1984.360, 780.640],
  ["met5", 1984.360, 807.840],
  ["met5", 1984.360, 835.040],
  ["met5", 1984.360, 862.240],
  ["met5", 1984.360, 889.440],
  ["met5", 1984.360, 916.640],
  ["met5", 1984.360, 943.840],
  ["met5", 1984.360, 971.040],
  ["met5", 1984.360, 998.240],
]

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
