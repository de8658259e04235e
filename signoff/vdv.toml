# the feed points follow the power grid, so a script writes them (make power-sources)
include = ["signoff/vdv.limits.toml", "signoff/vdv_power.toml", "signoff/vdv_common.toml"]

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# release 1.2: 5% under release 1.1's 147.03 mW on the locked workload (specification, section Power)
[[goal]]
figure = "power_mw"
max = 139.7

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
needs = ["build/flow/final.odb"]

[[fault]]
name = "cell_in_notch"
build = "openroad -exit -no_splash -no_init tests/faults/cell_in_notch.tcl"
command = "make check-routed"
says = "FAIL  no instance in the notch"
needs = ["build/flow/final.odb"]

[[fault]]
name = "weak_sram_driver"
build = "openroad -exit -no_splash -no_init tests/faults/weak_sram_driver.tcl"
command = "make check-routed"
says = "FAIL  switching limited pins"
needs = ["build/flow/final.odb"]
