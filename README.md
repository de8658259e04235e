# vdv: variable-data print verifier

`vdv` is the print verifier block of an inkjet press inspection ASIC, in
sky130hd. It renders a reference line on the fly from the raster image
processor's run-coded band list (AXI4 read master), tracks the registration
of the paper against it over 5 vertical by `H_OFFSETS` horizontal offsets,
flags missing and extra ink, counts the flags in 32x32 tiles and sends a
record for every failing tile. One instance serves a 4,096-pixel, 300 dpi,
8-bit gray camera segment at 84 MHz, with eight 512x32 SRAMs as its line
ring. The registers sit on a 50 MHz AHB-Lite fabric clock.

<img src="runs/full-pass.png" width="480" alt="routed vdv: the L outline with the met5 straps over four SRAMs above the notch and four to its left">

The block is **not signed off**. The RTL is frozen at commit `3da8cf5`,
after the cases of a second design review, and meets placed timing at both
clocks. The full pass on the frozen RTL (RTL `3da8cf5`, flow `55be434` and
`50aeffb`) went through scan stitching, both clock trees, global route
without overflow, detailed route capped at four passes, fill, the abstract
and GDS. It ends with 1,751 routing violations, setup met at ss, hold 14 ps
short at ff (36 ps in total), and 12 SRAM clock pins outside the port window in the
project's routed check. The sign-off command's timing groups ran on that
layout: setup passes with +1.832 ns, and hold at ff, slew and clock slew
fail (signoff/pending). The rest of the sign-off run, the ECO round that
follows it and the 87.5 MHz revision are open.

## Targets and results

| target | specified | measured | run (commit) |
|---|---|---|---|
| core clock, base | 84.0 MHz (11.904 ns) | placed WNS +2.354 ns, TNS 0, ideal clocks; +1.647 ns after the tree; +2.811 ns routed (flow's extraction) | full pass on the frozen RTL (`3da8cf5` to `50aeffb`) |
| core clock, ECO | 87.5 MHz (11.428 ns) | placed WNS +2.092 ns on the base netlist with ideal clocks, no ECO yet | full pass on the frozen RTL |
| accumulator paths at 11.904 ns | 0.5 ns of slack | 4.846 ns, placed | full pass on the frozen RTL |
| cells | about 36,000, `H_OFFSETS` 7 to 15 | 49,075 at 7 offsets (46,624 without buffers and ties); 7 is the nearest setting of 7, 9 and 11 | full pass on the frozen RTL; size bracket (`292f013`) |
| SRAMs | eight 512x32 | eight `sky130_sram_2kbyte_1rw1r_32x512_8` | full pass on the frozen RTL |
| reference rate | a 1,536-run line in 2,090 cycles or fewer | 2,064 at read latency 32, 2,061 at 64 | testbench `workload` and `axi +latency=64` on `3da8cf5` |
| outline | 1.6:1 less its lower-right quarter, 46% to start | 3,585.24 x 2,241.28 um, notch 1,792.62 x 1,120.64 um, 46.37% on the frozen RTL | floorplan check in the full pass |
| pins | camera on the notch edge, AXI4 on top, AHB-Lite and records on the left | every port on its side | floorplan check in the full pass |
| port registers | within 3% of the period or 500 ps of the mean (with macros) | 0 outside at ss and ff, after the tree, at global route and routed | full pass on the frozen RTL |
| SRAM pin slew (R8) | the SDC's limit, with a driver beside each pin | 144 switching pins within 0.057 ns at ss, 32 tied off | routed check, full pass |
| clock at SRAM pins | within the port window of the registers' mean (own check) | 12 of 16 pins 0.52 to 0.72 ns early at ss, all inside at ff | routed check, full pass |
| signal routing | met1 to met4 | met1 to met4, no global-route overflow; 1,751 detailed-route violations after four capped passes and an antenna pass (met1 shorts and spacing) | full pass on the frozen RTL |
| static IR drop | 3% per rail | not run | |
| corners | setup ss 100C 1.60 V, hold ss and ff | sign-off timing on the routed layout, three modes, three corners: setup +1.832 ns, hold -0.019 ns at ff on 3 SRAM address inputs (0.037 ns in all); slew, capacitance and clock-slew misses behind the clock stage's delay buffers (signoff/pending) | `signoff run --only timing` on the full pass (`cf68d0c`) |
| ECO touch | 3% of instances | not started | |
| coverage | 90% of lines and branches | 99.5% of lines, 99.3% of branches | `make ci` in a clean clone (`16546bb`) |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | `make ci` in a clean clone (`16546bb`) |

Run records are in [runs/](runs/runs.rst). Timing figures are at
ss_100C_1v60 with 5% derates and the SRAMs' 10%, on their typical-only
Liberty view, so SRAM arcs are estimates.

## What is closed and what is open

Closed: specification, interface and design review (doc/), with the review
cases R24 to R28 built and covered; the reference model and the
self-checking testbench (twelve runs, all passing on `3da8cf5`); the
full-size RTL, frozen at `3da8cf5` as the specification states;
constraints for the `func`, `capture` and `shift` modes; the flow from
synthesis through the L floorplan, power grid, scan, placement, clock trees
and global route; and the placed-timing and freeze gates at both periods.
The scan chains are stitched by placement (seven of 1,731 or 1,732
flip-flops on `core_clk`, one of 870 on `fabric_clk`). The clock stage holds
every port register within the sign-off window at ss and ff, and global
route has no overflow.

Open:

- Detailed routing is capped at four passes and leaves 1,751 violations
  (met1 shorts and spacing in the upper-left logic quadrant) and 3 nets over
  the antenna ratio. The fourth pass cut the count tenfold, so more passes
  are the next step.
- The routed check fails on 12 SRAM clock pins, 0.52 to 0.72 ns early at ss
  (signoff/pending). The clock stage balanced them on placement estimates.
  It also put one delay buffer in front of both clock pins of an SRAM, which
  gives four of them a 1.26 ns slew. Each pin needs its own buffer, judged on
  routed parasitics.
- Sign-off timing on the routed layout fails hold at ff by 19 ps on three
  SRAM address inputs, and slew, capacitance and clock slew behind the
  clock stage's delay buffers, which are one `clkbuf_2` whatever their load
  (2,122 slew misses at ss, 388 clock pins over 150 ps at tt). The 85 antenna
  diodes add slew misses too. Each is in signoff/pending. The delay buffers
  must be sized for their load, and hold repaired after the antenna repair
  or in an ECO stage on the routed database, not yet written.
- The other sign-off groups (gate-level simulation, equivalence, structure,
  crossings, layout, antennas, power and IR drop, DRC and LVS) and the three
  faults of the routed check have not run on the routed layout. The
  scan-shift run (all eight chains) and the four-state check pass on the
  final netlist of the full pass.
- The placement stage's change that keeps the SRAM pin drivers fixed
  (`16546bb`) is checked by CI to placement only; the full pass ran before
  it, and its placement has one driver 10.06 um from its pin.
- The 87.5 MHz ECO revision.

Known weaknesses: the cell count exceeds the estimate of about 36,000 at
the lowest `H_OFFSETS` setting. Five mutants survive the bench on the
frozen RTL: a band-mask bit that only pages of over 1,024 lines reach, two
that change one accumulator's sum only where it cannot win the argmin (a
level bit and a carry bit), a re-prime bit of the centre stream, and the
automatic apply after a core reset asked while the core is still in reset,
which the held request then carries out unchanged. None has a better test
yet. A zero-delay RTL
simulation cannot show a peer flag changing inside a setup window, so the
fix for review row R26 rests on the cycle counts in the specification. The
bench does not time the fetcher, so the page that starts at v = +10 in
`page_carry` relies on about 150 cycles of margin in rendering its first
needed line. Page numbers wrapping past 255 and a `NEXT_PAGE` write during
a core reset are not covered. The layout picture is drawn from the DEF by
KLayout and shows a white strip at the notch's inner edge that is not part
of the layout.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, coverage and mutants checks, synthesis and the flow to detailed
placement, `signoff run --early` on the placed database, and the floorplan
check. Other targets: `make synth`, `make place`, `make scan`, `make cts`,
`make route` and `make final` (each stage redone only when its inputs
change), `make check-floorplan`, `make early`, `make image`, `make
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
