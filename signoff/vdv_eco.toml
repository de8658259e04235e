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

# the workload that gives power runs the core clock at the revision's period, as the func mode signs it off
[power]
workload = "test=workload +period_ns=11.428"

# rounds may resize, add or move cells, and every other part of the base stays as it was routed
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

[[goal]]
figure = "period_ns"
max = 11.428

# release 1.2: 5% under release 1.1's 151.07 mW on the locked workload at this period (specification, section Power)
[[goal]]
figure = "power_mw"
max = 143.5

[[goal]]
figure = "eco_touched_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"

# the specification's 3% of the base's instances, fill and tap cells left out as eco/touch_count.tcl does
# the base's count is the round's less what it added and plus what it removed, and placed_cells leaves out the
# eight srams, which the count includes
[[goal]]
figure = "eco_touched_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed + 8)"
max = 3.0

# the touch count must reject a round over its limit, and a round that moves one clock-tree cell
# the first fault moves 4% of the base's counted instances, so its share reads 4.00% on any base over 20,000 of them
[[fault]]
name = "eco_moved_cells"
build = "openroad -exit -no_splash -no_init tests/faults/eco_moved_cells.tcl"
command = "make eco-touch-count"
says = "touched, 4.00% of the base"
needs = ["build/flow/final.odb", "build/eco/round-1/final.odb"]

[[fault]]
name = "eco_clock_buffer"
build = "openroad -exit -no_splash -no_init tests/faults/eco_clock_buffer.tcl"
command = "make eco-touch-count"
says = "touch count: 1 clock-tree cells touched"
needs = ["build/flow/final.odb", "build/eco/round-1/final.odb"]
