# vdv: variable-data print verifier

`vdv` is the print verifier block of an inkjet press inspection ASIC, in
sky130hd. It renders a reference line on the fly from the raster image
processor's run-coded band list (AXI4 read master), tracks the registration
of the paper against it over 5 vertical by `H_OFFSETS` horizontal offsets,
flags missing and extra ink, counts the flags in 32x32 tiles and sends a
record for every failing tile. One instance serves a 4,096-pixel, 300 dpi,
8-bit gray camera segment at 84 MHz, with eight 512x32 SRAMs as its line
ring. The registers sit on a 50 MHz AHB-Lite fabric clock.

<img src="runs/converged-route.png" width="480" alt="routed vdv: the L outline with the met5 straps over four SRAMs above the notch and four to its left">

The block is **not signed off**. The RTL is frozen at commit `3da8cf5`,
after the cases of a second design review. The converged route (RTL
`3da8cf5`, flow `d26e8e2`) took it from synthesis to GDS with no
detailed-route violation, and the complete sign-off run on that layout
ended in SIGNOFF FAIL with 24 checks passed. DRC, LVS, routing,
equivalence, crossings, setup and hold in all three modes at all three
corners, power and IR drop pass, as do the bench, gate-level simulation,
coverage and mutants. Antennas (4 nets), slew (1,524 pins at ss, most on
long nets with antenna diodes), one capacitance pin, clock slew at tt (82
pins), one late port register and the declaration of `hresetn` fail. So do
the three faults of the routed check, which cannot pass their clean copy
while that check fails, and the slack check, on a pending row that nothing
failed any more. `hresetn` is now declared correctly, the row is removed,
and every other miss is in signoff/pending with its figure. The flow of
`e8d5966` moves the fixes for the clock misses and the slew ahead of
routing. It is routed to GDS in a build folder of its own, where the
routed check passes, but the sign-off command has not run on it. The ECO
stage on the routed database repairs its 33 slew misses in two rounds
(runs/route-eco.rst), and the 87.5 MHz revision is open.

## Targets and results

| target | specified | measured | run (commit) |
|---|---|---|---|
| core clock, base | 84.0 MHz (11.904 ns) | placed WNS +2.192 ns, TNS 0, ideal clocks; +1.549 ns after the tree; sign-off setup +0.461 ns on the routed layout (func, ss, `rec_ready` input) | converged route (`d26e8e2`); its sign-off run |
| core clock, ECO | 87.5 MHz (11.428 ns) | placed WNS +1.931 ns on the base netlist with ideal clocks, no ECO yet | converged route |
| accumulator paths at 11.904 ns | 0.5 ns of slack | 4.485 ns, placed | converged route |
| cells | about 36,000, `H_OFFSETS` 7 to 15 | 49,075 at 7 offsets (46,624 without buffers and ties); 7 is the nearest setting of 7, 9 and 11 | converged route; size bracket (`292f013`) |
| SRAMs | eight 512x32 | eight `sky130_sram_2kbyte_1rw1r_32x512_8` | converged route |
| reference rate | a 1,536-run line in 2,090 cycles or fewer | 2,064 at read latency 32, 2,061 at 64 | testbench `workload` and `axi +latency=64` on `3da8cf5` |
| outline | 1.6:1 less its lower-right quarter, 46% to start | 3,585.24 x 2,241.28 um, notch 1,792.62 x 1,120.64 um, 46.37% on the frozen RTL | floorplan check in the full pass |
| pins | camera on the notch edge, AXI4 on top, AHB-Lite and records on the left | every port on its side | floorplan check in the full pass |
| port registers | within 3% of the period or 500 ps of the mean (with macros) | sign-off: 1 of 175 over at ss, 0.735 ns late (`u_compare.u_tiles.g_ring[7].entry[139]`); with `e8d5966`, 0 over routed (flow's reading, worst +0.350 ns) | sign-off run of the converged route; routed flow run of `e8d5966` |
| SRAM pin slew (R8) | the SDC's limit, with a driver beside each pin | 144 switching pins within 0.088 ns at ss, 32 tied off | routed check, converged route |
| clock at SRAM pins | within the port window of the registers' mean (own check) | 8 of 16 pins 0.52 to 0.71 ns early at ss, all inside at ff; with `e8d5966`, all 16 inside (-0.321 to +0.117 ns) | routed check, converged route and `e8d5966` |
| signal routing | met1 to met4 | met1 to met4, no global-route overflow, 0 detailed-route violations (sign-off routing passes); 4 nets over the antenna ratio | converged route and its sign-off run |
| static IR drop | 3% per rail | 0.36% on VPWR, 0.33% on VGND (static, tt) | sign-off run of the converged route |
| corners | setup ss 100C 1.60 V, hold ss and ff | sign-off timing, three modes, three corners: setup met (+0.461 ns), hold met (+0.055 ns at ff); slew, capacitance and clock-slew misses (signoff/pending) | sign-off run of the converged route |
| ECO touch | 3% of instances | not started | |
| coverage | 90% of lines and branches | 99.9% of lines, 99.7% of branches | `make ci` in a clean clone (`e8d5966`) |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | sign-off run of the converged route; `make ci` in a clean clone (`e8d5966`) |

Run records are in [runs/](runs/runs.rst). Timing figures are at
ss_100C_1v60 with 5% derates and the SRAMs' 10%, on their typical-only
Liberty view, so SRAM arcs are estimates.

## What is closed and what is open

Closed: specification, interface and design review (doc/), with the review
cases R24 to R28 built and covered; the reference model and the
self-checking testbench (twelve runs, all passing, every drawn mutant
caught); the full-size RTL, frozen at `3da8cf5` as the specification
states; constraints for the `func`, `capture` and `shift` modes; the flow
from synthesis through the L floorplan, power grid, scan, placement, clock
trees, global and detailed route, fill and GDS; the placed-timing and
freeze gates at both periods; and a complete sign-off run on the routed
layout, with each miss listed in signoff/pending and its figures recorded
in runs/signoff.csv. The scan chains are
stitched by placement (seven of 1,731 or 1,732 flip-flops on `core_clk`, one
of 870 on `fabric_clk`), and the scan-shift run and the four-state check
pass on the final netlist.

Open:

- Slew: 1,524 pins over the 0.75 ns limit at ss, 101 at tt and 13 at ff,
  worst 1.923 ns on antenna diodes of one net, and one driver at 243.4 fF
  against 198.7. The routed database had them, since repair ran on
  placement estimates with no margin. `e8d5966` repairs with a 50% slew
  margin after the tree and on the global routes, not yet routed to
  sign-off.
- Clocks: one port register 0.735 ns after the mean at ss, and 82 clock
  pins over 150 ps of slew at tt (worst 308 ps at
  `u_track.delay_data[230]`). The routed check fails on 8 SRAM clock pins,
  0.52 to 0.71 ns early at ss. `e8d5966` moves late port registers up one
  level of the tree and balances the SRAM pins in up to eight rounds (0
  outside after the tree); the clock slew is not yet analysed.
- Antennas: 4 nets over the ratio after one repair round (worst
  SRAM 6 `csb1` on met3). More rounds, or a diode beside the SRAM pin, are
  next.
- `hresetn` was declared a synchronous reset in design.json, while the
  fabric registers take it asynchronously (released in step with `hclk`, as
  the architecture has it). With the declaration corrected, the sign-off rtl
  check passes (`signoff run --only rtl`, `13ff3bc`); the complete run
  still showed the old declaration.
- Setup keeps only +0.461 ns at sign-off on the `rec_ready` input into the
  record FIFO, which hold repair on the global routes delayed by about 1.2
  ns. The 87.5 MHz revision needs about 0.5 ns more.
- The ECO stage on the routed database (`make route-eco`) now converges.
  On the routed layout of `e8d5966`, two rounds of electrical edits split
  the two clock nets with the 33 slew misses, took back the arrival shift
  with delay buffers and repaired hold, and routed to zero violations in
  four passes each: no slew miss, setup +0.846 ns, hold +0.223 ns at ss
  and +0.051 ns at ff on a fresh extraction. `make final` now starts from
  its database. The sign-off command has not run on it.
- Faults: the three faults of the routed check cannot pass their clean
  copy while the routed check fails on this layout (pending). The rotated
  SRAM fault failed in its build, because copies of a project over 3 GB
  leave out large built files. It now names the placed and synthesized
  databases it needs, and `make check-floorplan` no longer rebuilds the
  placement, which in a copy of the project would have undone the planted
  rotation. With both, the fault is caught
  (`signoff run --only faults`, 1 of 4 items passed).
- The flow of `e8d5966` (build folder of its own, same placement): routed
  setup +1.263 ns, hold +0.268 ns at ss and +0.027 ns at ff, 0 port
  registers and 0 SRAM clock pins outside the window, no antenna net, and
  the routed check passes in full. Its slew report still has 33 pins over
  0.75 ns at ss, led by leaf clock buffers on a clock net with antenna
  diodes, which the ECO stage repairs. The sign-off command has not run on
  it.
- The 87.5 MHz ECO revision.

Known weaknesses: the cell count exceeds the estimate of about 36,000 at
the lowest `H_OFFSETS` setting. A zero-delay RTL
simulation cannot show a peer flag changing inside a setup window, so the
fix for review row R26 rests on the cycle counts in the specification. The
bench does not time the fetcher, so the page that starts at v = +10 in
`page_carry` relies on about 150 cycles of margin in rendering its first
needed line. Page numbers wrapping past 255 and a `NEXT_PAGE` write during
a core reset are not covered. `build/flow/synth.sdc` holds the checkout's
absolute path, so make redoes synthesis and every later stage in a copy of
the project. The bench's twelve runs take 35 s alone and
50 s on the loaded build machine, against the command's 40 s budget. The
layout picture is drawn from the DEF by KLayout and shows a white strip at
the notch's inner edge that is not part of the layout.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, coverage and mutants checks, synthesis and the flow to detailed
placement, `signoff run --early` on the placed database, and the floorplan
check. Other targets: `make synth`, `make place`, `make scan`, `make cts`,
`make route`, `make route-eco` (two ECO rounds on the routed database, timed
on their own extraction) and `make final` (each stage redone only when its
inputs change), `make check-floorplan`, `make early`, `make image`, `make
power-sources`, `make x-after-reset`, `make scan-shift`, `make check-routed`
and `make signoff`, which rebuilds the layout to GDS and runs the sign-off
command and the project's own checks. Results go to `build/`, which is never committed.

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys with slang, Verilator, Icarus Verilog, KLayout and the
sky130A kit in `$PDK_ROOT`, including `sky130_sram_macros`.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, `vdv` at the top |
| model/, tb/ | reference model and self-checking testbench |
| flow/ | constraints by mode, ORFS configuration, Tcl stages |
| scripts/ | the floorplan and routed checks, the scan-shift and four-state netlist runs |
| signoff/ | sign-off configuration, locked limits, feed points |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and records |
