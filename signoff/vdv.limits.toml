kind = "block"
kit = "sky130hd"

# the requirements estimate 36,000 cells; the first synthesis gave 46,297 at
# the lowest sizing setting, and the size check allows 1.5 times this figure,
# so the ceiling of 72,000 stays twice the estimate and 1.5 times the design
cells = 48000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 11.904
uncertainty_ns = [0.05, 0.357]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["capture", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# camera
[[timing.port]]
name = "cam_*"
modes = ["func", "capture"]
input_pct = [0, 35]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# axi4 read master
[[timing.port]]
name = "axi_*"
modes = ["func", "capture"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# defect records
[[timing.port]]
name = "rec_*"
modes = ["func", "capture"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# ahb-lite slave, on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func", "capture"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# ahb-lite bus reset, released in step with the fabric clock
[[timing.port]]
name = "hresetn"
modes = ["func", "capture"]
input_pct = [0, 45]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# scan chains in shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0, 40]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0, 40]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# sustained reference rate: the 2,134-cycle line period less the surplus
# that wins back one reference line within 48 lines after a registration step
[[goal]]
figure = "bench_line_cycles"
max = 2090

# outline fixed at RTL freeze: 3,585.24 x 2,241.28 um bounding box of the L,
# which holds the frozen RTL at 46% utilization of the L-shaped core
[[goal]]
figure = "die_area_um2"
max = 8036000
