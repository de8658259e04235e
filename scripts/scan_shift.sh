#!/bin/bash
set -euo pipefail

netlist=${NETLIST:-build/flow/final.v}
chains=${CHAINS:-build/flow/scan_chains.txt}
work=${SIM_BUILD:-build/sim}/scan_shift
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
mkdir -p "$work"

for file in "$netlist" "$chains"; do
  [ -f "$file" ] || { echo "scan-shift: $file does not exist"; exit 1; }
done

# the list holds a line "chain N PORT LENGTH" ahead of each chain's flip-flops, scan_in first
awk '/^chain [0-9]+/ { chain = $2; count[chain] = 0; stated[chain] = $4; next }
     NF && !/^#/ { count[chain]++ }
     END {
       for (c in count) {
         if (stated[c] != "" && stated[c] != count[c]) {
           printf "scan-shift: chain %d states %s flip-flops and lists %d\n", c, stated[c], count[c] > "/dev/stderr"
           bad = 1
         }
         printf "+length%d=%d\n", c, count[c]
       }
       exit bad
     }' "$chains" > "$work/lengths"

# every listed flip-flop must be an instance of the netlist
awk '/^[ \t]*sky130_fd_sc_hd__/ { name = $2; gsub(/\\/, "", name); print name }' "$netlist" | sort -u > "$work/instances"
awk '!/^chain [0-9]+/ && NF && !/^#/ { gsub(/\\/, "", $1); print $1 }' "$chains" | sort -u > "$work/listed"
missing=$(comm -23 "$work/listed" "$work/instances" | wc -l)
if [ "$missing" -ne 0 ]; then
  echo "scan-shift: $missing listed flip-flops are not in $netlist, for example:"
  comm -23 "$work/listed" "$work/instances" | head -n 5
  exit 1
fi

# same run-time copy of the sram model as in x_after_reset.sh
awk '/^reg .* mem \[/ { next } { print } /^ *input +clk0;/ { print "reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" }' \
  "$sram" > "$work/sram.v"

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$work/sim.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work/sram.v" "$netlist" tests/scan_shift_tb.sv

status=0
vvp -n "$work/sim.vvp" $(cat "$work/lengths") > "$work/sim.log" 2>&1 || status=$?
grep -E '^(SCAN-SHIFT|chain )|FATAL|ERROR' "$work/sim.log" || true
if [ $status -ne 0 ] || ! grep -qx 'SCAN-SHIFT PASS' "$work/sim.log"; then
  echo "scan-shift failed on $netlist, log in $work/sim.log"
  exit 1
fi
