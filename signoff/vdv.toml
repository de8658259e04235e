include = "signoff/vdv.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/vdv_func.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/vdv_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/vdv_shift.sdc"]

# the flow's copy of the lef adds antenna gate areas to the inputs (make views)
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { slow = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

[[timing.macro_pin]]
name = ["u_ring.u_ram*u_sram/addr0*", "u_ring.u_ram*u_sram/addr1*", "u_ring.u_ram*u_sram/wmask0*"]
reason = "the sram liberty limits these pins to a 0.04 ns transition, which no sky130hd cell gives at ss_100C_1v60 even on a bare pin (buf_12 about 42 ps); each switching pin has its own buf_12 placed beside it and is held to the sdc's design limit, and wmask0 is tied high"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the rtl ties scan_out low and the chains are stitched after global placement, so equivalence compares functional mode"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and reaches each clock only through vdv_reset_sync (u_core_reset, u_core_peer)"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture", "shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds the reset steady through capture and shift"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_peer.stage1", "u_fabric_peer.stage2"]
modes = ["func"]
reason = "hresetn is timed on the fabric clock and reaches the core domain only as the peer-in-reset flag, through vdv_reset_sync"

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["capture", "shift"]
reason = "test_mode hands hresetn straight to the core's peer-in-reset flag, and the tester holds it steady through capture and shift"

# apply and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.apply_toggle", "u_cdc.apply_ack", "u_cdc.status_toggle", "u_cdc.status_ack"]
reason = "handshake toggles, each taken through a vdv_sync on the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.cfg_held", "u_cdc.status_held"]
reason = "held copies, stable from their toggle until its acknowledge returns, and loaded on the receiving side only after the synchronized toggle has been stable for two cycles"

# clock, reset and test pins, which carry no budget
[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "hclk"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "rst_n"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "test_mode"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "scan_en"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# the functional ports keep their budgets in shift mode, for which the specification gives none
[[timing.port]]
name = "cam_*"
modes = ["shift"]
input_pct = [0, 35]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "hresetn"
modes = ["shift"]
input_pct = [0, 45]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# the scan ports keep their shift budget in the functional modes
[[timing.port]]
name = "scan_in*"
modes = ["func", "capture"]
input_pct = [0, 40]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
output_pct = [0, 40]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# the chip grid feeds the block only at both ends of each met5 strap (the notch edge for the lower straps)
[power]
sources.VPWR = [
  ["met5", 0.80, 38.08], ["met5", 1808.16, 38.08],
  ["met5", 0.80, 65.28], ["met5", 1808.16, 65.28],
  ["met5", 0.80, 92.48], ["met5", 1808.16, 92.48],
  ["met5", 0.80, 119.68], ["met5", 1808.16, 119.68],
  ["met5", 0.80, 146.88], ["met5", 1808.16, 146.88],
  ["met5", 0.80, 174.08], ["met5", 1808.16, 174.08],
  ["met5", 0.80, 201.28], ["met5", 1808.16, 201.28],
  ["met5", 0.80, 228.48], ["met5", 1808.16, 228.48],
  ["met5", 0.80, 255.68], ["met5", 1808.16, 255.68],
  ["met5", 0.80, 282.88], ["met5", 1808.16, 282.88],
  ["met5", 0.80, 310.08], ["met5", 1808.16, 310.08],
  ["met5", 0.80, 337.28], ["met5", 1808.16, 337.28],
  ["met5", 0.80, 364.48], ["met5", 1808.16, 364.48],
  ["met5", 0.80, 391.68], ["met5", 1808.16, 391.68],
  ["met5", 0.80, 418.88], ["met5", 1808.16, 418.88],
  ["met5", 0.80, 446.08], ["met5", 1808.16, 446.08],
  ["met5", 0.80, 473.28], ["met5", 1808.16, 473.28],
  ["met5", 0.80, 500.48], ["met5", 1808.16, 500.48],
  ["met5", 0.80, 527.68], ["met5", 1808.16, 527.68],
  ["met5", 0.80, 554.88], ["met5", 1808.16, 554.88],
  ["met5", 0.80, 582.08], ["met5", 1808.16, 582.08],
  ["met5", 0.80, 609.28], ["met5", 1808.16, 609.28],
  ["met5", 0.80, 636.48], ["met5", 1808.16, 636.48],
  ["met5", 0.80, 663.68], ["met5", 1808.16, 663.68],
  ["met5", 0.80, 690.88], ["met5", 1808.16, 690.88],
  ["met5", 0.80, 718.08], ["met5", 1808.16, 718.08],
  ["met5", 0.80, 745.28], ["met5", 1808.16, 745.28],
  ["met5", 0.80, 772.48], ["met5", 1808.16, 772.48],
  ["met5", 0.80, 799.68], ["met5", 1808.16, 799.68],
  ["met5", 0.80, 826.88], ["met5", 1808.16, 826.88],
  ["met5", 0.80, 854.08], ["met5", 1808.16, 854.08],
  ["met5", 0.80, 881.28], ["met5", 1808.16, 881.28],
  ["met5", 0.80, 908.48], ["met5", 1808.16, 908.48],
  ["met5", 0.80, 935.68], ["met5", 1808.16, 935.68],
  ["met5", 0.80, 962.88], ["met5", 1808.16, 962.88],
  ["met5", 0.80, 990.08], ["met5", 1808.16, 990.08],
  ["met5", 0.80, 1017.28], ["met5", 1808.16, 1017.28],
  ["met5", 0.80, 1044.48], ["met5", 1808.16, 1044.48],
  ["met5", 0.80, 1071.68], ["met5", 1808.16, 1071.68],
  ["met5", 0.80, 1098.88], ["met5", 1808.16, 1098.88],
  ["met5", 0.80, 1126.08], ["met5", 1808.16, 1126.08],
  ["met5", 0.80, 1153.28], ["met5", 3620.32, 1153.28],
  ["met5", 0.80, 1180.48], ["met5", 3620.32, 1180.48],
  ["met5", 0.80, 1207.68], ["met5", 3620.32, 1207.68],
  ["met5", 0.80, 1234.88], ["met5", 3620.32, 1234.88],
  ["met5", 0.80, 1262.08], ["met5", 3620.32, 1262.08],
  ["met5", 0.80, 1289.28], ["met5", 3620.32, 1289.28],
  ["met5", 0.80, 1316.48], ["met5", 3620.32, 1316.48],
  ["met5", 0.80, 1343.68], ["met5", 3620.32, 1343.68],
  ["met5", 0.80, 1370.88], ["met5", 3620.32, 1370.88],
  ["met5", 0.80, 1398.08], ["met5", 3620.32, 1398.08],
  ["met5", 0.80, 1425.28], ["met5", 3620.32, 1425.28],
  ["met5", 0.80, 1452.48], ["met5", 3620.32, 1452.48],
  ["met5", 0.80, 1479.68], ["met5", 3620.32, 1479.68],
  ["met5", 0.80, 1506.88], ["met5", 3620.32, 1506.88],
  ["met5", 0.80, 1534.08], ["met5", 3620.32, 1534.08],
  ["met5", 0.80, 1561.28], ["met5", 3620.32, 1561.28],
  ["met5", 0.80, 1588.48], ["met5", 3620.32, 1588.48],
  ["met5", 0.80, 1615.68], ["met5", 3620.32, 1615.68],
  ["met5", 0.80, 1642.88], ["met5", 3620.32, 1642.88],
  ["met5", 0.80, 1670.08], ["met5", 3620.32, 1670.08],
  ["met5", 0.80, 1697.28], ["met5", 3620.32, 1697.28],
  ["met5", 0.80, 1724.48], ["met5", 3620.32, 1724.48],
  ["met5", 0.80, 1751.68], ["met5", 3620.32, 1751.68],
  ["met5", 0.80, 1778.88], ["met5", 3620.32, 1778.88],
  ["met5", 0.80, 1806.08], ["met5", 3620.32, 1806.08],
  ["met5", 0.80, 1833.28], ["met5", 3620.32, 1833.28],
  ["met5", 0.80, 1860.48], ["met5", 3620.32, 1860.48],
  ["met5", 0.80, 1887.68], ["met5", 3620.32, 1887.68],
  ["met5", 0.80, 1914.88], ["met5", 3620.32, 1914.88],
  ["met5", 0.80, 1942.08], ["met5", 3620.32, 1942.08],
  ["met5", 0.80, 1969.28], ["met5", 3620.32, 1969.28],
  ["met5", 0.80, 1996.48], ["met5", 3620.32, 1996.48],
  ["met5", 0.80, 2023.68], ["met5", 3620.32, 2023.68],
  ["met5", 0.80, 2050.88], ["met5", 3620.32, 2050.88],
  ["met5", 0.80, 2078.08], ["met5", 3620.32, 2078.08],
  ["met5", 0.80, 2105.28], ["met5", 3620.32, 2105.28],
  ["met5", 0.80, 2132.48], ["met5", 3620.32, 2132.48],
  ["met5", 0.80, 2159.68], ["met5", 3620.32, 2159.68],
  ["met5", 0.80, 2186.88], ["met5", 3620.32, 2186.88],
  ["met5", 0.80, 2214.08], ["met5", 3620.32, 2214.08],
  ["met5", 0.80, 2241.28], ["met5", 3620.32, 2241.28],
]
sources.VGND = [
  ["met5", 0.80, 24.48], ["met5", 1808.16, 24.48],
  ["met5", 0.80, 51.68], ["met5", 1808.16, 51.68],
  ["met5", 0.80, 78.88], ["met5", 1808.16, 78.88],
  ["met5", 0.80, 106.08], ["met5", 1808.16, 106.08],
  ["met5", 0.80, 133.28], ["met5", 1808.16, 133.28],
  ["met5", 0.80, 160.48], ["met5", 1808.16, 160.48],
  ["met5", 0.80, 187.68], ["met5", 1808.16, 187.68],
  ["met5", 0.80, 214.88], ["met5", 1808.16, 214.88],
  ["met5", 0.80, 242.08], ["met5", 1808.16, 242.08],
  ["met5", 0.80, 269.28], ["met5", 1808.16, 269.28],
  ["met5", 0.80, 296.48], ["met5", 1808.16, 296.48],
  ["met5", 0.80, 323.68], ["met5", 1808.16, 323.68],
  ["met5", 0.80, 350.88], ["met5", 1808.16, 350.88],
  ["met5", 0.80, 378.08], ["met5", 1808.16, 378.08],
  ["met5", 0.80, 405.28], ["met5", 1808.16, 405.28],
  ["met5", 0.80, 432.48], ["met5", 1808.16, 432.48],
  ["met5", 0.80, 459.68], ["met5", 1808.16, 459.68],
  ["met5", 0.80, 486.88], ["met5", 1808.16, 486.88],
  ["met5", 0.80, 514.08], ["met5", 1808.16, 514.08],
  ["met5", 0.80, 541.28], ["met5", 1808.16, 541.28],
  ["met5", 0.80, 568.48], ["met5", 1808.16, 568.48],
  ["met5", 0.80, 595.68], ["met5", 1808.16, 595.68],
  ["met5", 0.80, 622.88], ["met5", 1808.16, 622.88],
  ["met5", 0.80, 650.08], ["met5", 1808.16, 650.08],
  ["met5", 0.80, 677.28], ["met5", 1808.16, 677.28],
  ["met5", 0.80, 704.48], ["met5", 1808.16, 704.48],
  ["met5", 0.80, 731.68], ["met5", 1808.16, 731.68],
  ["met5", 0.80, 758.88], ["met5", 1808.16, 758.88],
  ["met5", 0.80, 786.08], ["met5", 1808.16, 786.08],
  ["met5", 0.80, 813.28], ["met5", 1808.16, 813.28],
  ["met5", 0.80, 840.48], ["met5", 1808.16, 840.48],
  ["met5", 0.80, 867.68], ["met5", 1808.16, 867.68],
  ["met5", 0.80, 894.88], ["met5", 1808.16, 894.88],
  ["met5", 0.80, 922.08], ["met5", 1808.16, 922.08],
  ["met5", 0.80, 949.28], ["met5", 1808.16, 949.28],
  ["met5", 0.80, 976.48], ["met5", 1808.16, 976.48],
  ["met5", 0.80, 1003.68], ["met5", 1808.16, 1003.68],
  ["met5", 0.80, 1030.88], ["met5", 1808.16, 1030.88],
  ["met5", 0.80, 1058.08], ["met5", 1808.16, 1058.08],
  ["met5", 0.80, 1085.28], ["met5", 1808.16, 1085.28],
  ["met5", 0.80, 1112.48], ["met5", 1808.16, 1112.48],
  ["met5", 0.80, 1139.68], ["met5", 3620.32, 1139.68],
  ["met5", 0.80, 1166.88], ["met5", 3620.32, 1166.88],
  ["met5", 0.80, 1194.08], ["met5", 3620.32, 1194.08],
  ["met5", 0.80, 1221.28], ["met5", 3620.32, 1221.28],
  ["met5", 0.80, 1248.48], ["met5", 3620.32, 1248.48],
  ["met5", 0.80, 1275.68], ["met5", 3620.32, 1275.68],
  ["met5", 0.80, 1302.88], ["met5", 3620.32, 1302.88],
  ["met5", 0.80, 1330.08], ["met5", 3620.32, 1330.08],
  ["met5", 0.80, 1357.28], ["met5", 3620.32, 1357.28],
  ["met5", 0.80, 1384.48], ["met5", 3620.32, 1384.48],
  ["met5", 0.80, 1411.68], ["met5", 3620.32, 1411.68],
  ["met5", 0.80, 1438.88], ["met5", 3620.32, 1438.88],
  ["met5", 0.80, 1466.08], ["met5", 3620.32, 1466.08],
  ["met5", 0.80, 1493.28], ["met5", 3620.32, 1493.28],
  ["met5", 0.80, 1520.48], ["met5", 3620.32, 1520.48],
  ["met5", 0.80, 1547.68], ["met5", 3620.32, 1547.68],
  ["met5", 0.80, 1574.88], ["met5", 3620.32, 1574.88],
  ["met5", 0.80, 1602.08], ["met5", 3620.32, 1602.08],
  ["met5", 0.80, 1629.28], ["met5", 3620.32, 1629.28],
  ["met5", 0.80, 1656.48], ["met5", 3620.32, 1656.48],
  ["met5", 0.80, 1683.68], ["met5", 3620.32, 1683.68],
  ["met5", 0.80, 1710.88], ["met5", 3620.32, 1710.88],
  ["met5", 0.80, 1738.08], ["met5", 3620.32, 1738.08],
  ["met5", 0.80, 1765.28], ["met5", 3620.32, 1765.28],
  ["met5", 0.80, 1792.48], ["met5", 3620.32, 1792.48],
  ["met5", 0.80, 1819.68], ["met5", 3620.32, 1819.68],
  ["met5", 0.80, 1846.88], ["met5", 3620.32, 1846.88],
  ["met5", 0.80, 1874.08], ["met5", 3620.32, 1874.08],
  ["met5", 0.80, 1901.28], ["met5", 3620.32, 1901.28],
  ["met5", 0.80, 1928.48], ["met5", 3620.32, 1928.48],
  ["met5", 0.80, 1955.68], ["met5", 3620.32, 1955.68],
  ["met5", 0.80, 1982.88], ["met5", 3620.32, 1982.88],
  ["met5", 0.80, 2010.08], ["met5", 3620.32, 2010.08],
  ["met5", 0.80, 2037.28], ["met5", 3620.32, 2037.28],
  ["met5", 0.80, 2064.48], ["met5", 3620.32, 2064.48],
  ["met5", 0.80, 2091.68], ["met5", 3620.32, 2091.68],
  ["met5", 0.80, 2118.88], ["met5", 3620.32, 2118.88],
  ["met5", 0.80, 2146.08], ["met5", 3620.32, 2146.08],
  ["met5", 0.80, 2173.28], ["met5", 3620.32, 2173.28],
  ["met5", 0.80, 2200.48], ["met5", 3620.32, 2200.48],
  ["met5", 0.80, 2227.68], ["met5", 3620.32, 2227.68],
]
