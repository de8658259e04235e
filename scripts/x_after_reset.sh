#!/bin/bash
set -euo pipefail

netlist=${NETLIST:-build/flow/synth.v}
work=${SIM_BUILD:-build/sim}/x_after_reset
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
mkdir -p "$work"

# icarus cannot bind the memory in the model's messages before its declaration, so a
# run-time copy declares it first and is otherwise unchanged
awk '/^reg .* mem \[/ { next } { print } /^ *input +clk0;/ { print "reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" }' \
  "$sram" > "$work/sram.v"

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s x_after_reset_tb -o "$work/sim.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work/sram.v" "$netlist" tests/x_after_reset_tb.sv

# the sram model reports every access, so only the bench's own lines are shown
status=0
vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1 || status=$?
grep -E '^(X-AFTER-RESET|sampled)|FATAL|ERROR' "$work/sim.log" || true
if [ $status -ne 0 ] || ! grep -qx 'X-AFTER-RESET PASS' "$work/sim.log"; then
  echo "x-after-reset failed on $netlist, log in $work/sim.log"
  exit 1
fi
