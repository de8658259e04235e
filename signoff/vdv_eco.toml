# the 87.5 MHz revision, timing rounds on the base's routed database (make eco-round-N)
include = ["signoff/vdv.limits.toml", "signoff/vdv_power.toml", "signoff/vdv_common.toml"]

# the round under judgement; -D round=build/flow times the base's own layout at the revision's period
[vars]
round = "build/eco/round-1"

[files]
synth = "build/flow/synth.v"
odb = "$round/final.odb"
gds = "$round/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/vdv_eco_func.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/vdv_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/vdv_shift.sdc"]

# rounds may resize, add or move cells, and every other part of the base stays as it was routed
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

[[goal]]
figure = "period_ns"
max = 11.428

# 3% of the base's 63,904 instances, fill and tap cells left out (eco/touch_count.tcl counts them the same way)
[[goal]]
figure = "eco_touched_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 1917

# the touch count must reject a round over its limit, and a round that moves one clock-tree cell
[[fault]]
name = "eco_moved_cells"
build = "openroad -exit -no_splash -no_init tests/faults/eco_moved_cells.tcl"
command = "make eco-touch-count"
says = "touch count: 2556 touched, 4.00% of the base"
needs = ["build/flow/final.odb", "build/eco/round-1/final.odb"]

[[fault]]
name = "eco_clock_buffer"
build = "openroad -exit -no_splash -no_init tests/faults/eco_clock_buffer.tcl"
command = "make eco-touch-count"
says = "touch count: 1 clock-tree cells touched"
needs = ["build/flow/final.odb", "build/eco/round-1/final.odb"]
