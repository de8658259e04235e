design = "design.json"
# a 3.6 x 2.2 mm die with 49,000 cells and eight srams takes the decks and the gate-level runs past their default time
patience = 3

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
reason = "the rtl ties scan_out low and the chains are stitched after detailed placement, so equivalence compares functional mode"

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
reason = "held copies, stable from their toggle until its acknowledge returns, and loaded on the receiving side only after the synchronized toggle has been stable for four cycles"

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


# ports that the design reads or drives in part, by the interface's definition
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]"]
reason = "every read is 8-byte aligned, so the low three address bits are always 0"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are handled alike, and so are IDLE and BUSY, so only bit 1 decides"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]"]
reason = "SLVERR and DECERR are both errors to the fetcher, and OKAY and EXOKAY both success, so only bit 1 decides"

[[allow]]
what = "unread_input"
names = ["axi_rdata[60]", "axi_rdata[61]", "axi_rdata[62]", "axi_rdata[63]"]
reason = "bits 31:28 of the second run record in each beat are reserved and ignored"
