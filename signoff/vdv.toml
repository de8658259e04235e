# the feed points follow the power grid, so a script writes them (make power-sources)
include = ["signoff/vdv.limits.toml", "signoff/vdv_power.toml", "signoff/vdv_common.toml"]

# the base is release 1.0's layout with the page fix, whose rounds are proved against the fixed rtl resynthesized
# -D round=build/fix/edit judges the edit round before its repair
[vars]
round = "build/fix/repair"

[files]
synth = "build/fix/flow/synth.v"
odb = "$round/final.odb"
gds = "$round/final.gds"

# the fix adds cells in free rows and one flip-flop on a clock leaf, and every other part of release 1.0 stays
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_fetch.page_passed$_DFF_PN0_"]
reason = "the page fix's passed flag is a new flip-flop, a new sink of an existing clock leaf"

[[mode]]
name = "func"
sdc = ["flow/constraints/vdv_func.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/vdv_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/vdv_shift.sdc"]

# the pin order handed to chip integration is the one that the final database gives (make handoff)
[[rebuilt]]
committed = "doc/pin_order.txt"
built = "build/handoff/vdv/pin_order.txt"

# the floorplan check must reject a macro in the wrong orientation
[[fault]]
name = "rotated_sram"
build = "openroad -exit -no_splash -no_init tests/faults/rotate_sram.tcl"
command = "make check-floorplan"
says = "FAIL"
needs = ["build/flow/placed.odb", "build/flow/1_synth.odb"]

[[fault]]
name = "late_sram_clock"
build = "openroad -exit -no_splash -no_init tests/faults/late_sram_clock.tcl"
command = "make check-routed"
says = "FAIL  u_ring.u_ram\\[0\\].u_line_ram.u_sram/clk1"
needs = ["build/fix/repair/final.odb"]

[[fault]]
name = "cell_in_notch"
build = "openroad -exit -no_splash -no_init tests/faults/cell_in_notch.tcl"
command = "make check-routed"
says = "FAIL  no instance in the notch"
needs = ["build/fix/repair/final.odb"]

[[fault]]
name = "weak_sram_driver"
build = "openroad -exit -no_splash -no_init tests/faults/weak_sram_driver.tcl"
command = "make check-routed"
says = "FAIL  switching limited pins"
needs = ["build/fix/repair/final.odb"]
