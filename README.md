# vdv: variable-data print verifier

`vdv` is the print verifier block of an inkjet press inspection ASIC, in
sky130hd. It renders a reference line on the fly from the raster image
processor's run-coded band list (AXI4 read master), tracks the registration
of the paper against it over 5 vertical by `H_OFFSETS` horizontal offsets,
flags missing and extra ink, counts the flags in 32x32 tiles and sends a
record for every failing tile. One instance serves a 4,096-pixel, 300 dpi,
8-bit gray camera segment at 84 MHz, with eight 512x32 SRAMs as its line
ring. The registers sit on a 50 MHz AHB-Lite fabric clock.

<img src="runs/placement-h7.png" width="480" alt="placed vdv: the L outline with four SRAMs above the notch and four to its left">

The block is **not signed off**. The front end is complete at full size and
meets placed timing at both clocks. A first back-end pass stitched the scan
chains, built the clock trees and routed globally, and was stopped in
detailed routing. Routing, GDS, the full sign-off run and the 87.5 MHz ECO
revision are open.

## Targets and results

| target | specified | measured | run (commit) |
|---|---|---|---|
| core clock, base | 84.0 MHz (11.904 ns) | placed WNS +0.852 ns with TNS 0 and ideal clocks, and -0.619 ns at global route on the `hresetn` crossing bound alone | placement at H_OFFSETS 7 (`bd5e247`), first back-end pass (`203ce24`) |
| core clock, ECO | 87.5 MHz (11.428 ns) | placed WNS +0.590 ns on the base netlist with ideal clocks, and no ECO yet | placement at H_OFFSETS 7 (`bd5e247`) |
| accumulator paths at 11.904 ns | 0.5 ns of slack | 4.33 ns | placement at H_OFFSETS 7 (`bd5e247`) |
| cells | about 36,000, `H_OFFSETS` 7 to 15 | 46,297 at 7 offsets (44,055 without buffers and ties), nearest of 7, 9 and 11 | size bracket (`292f013`) |
| SRAMs | eight 512x32 | eight `sky130_sram_2kbyte_1rw1r_32x512_8` | placement at H_OFFSETS 7 (`bd5e247`) |
| reference rate | a 1,536-run line in 2,090 cycles or fewer | 2,064 at read latency 32, 2,061 at 64 | sign-off function run (`c9ac803`) |
| outline | 1.6:1 less its lower-right quarter, 46% to start | 3,585.24 x 2,241.28 um, notch 1,792.62 x 1,120.64 um, 45.99% | placement at H_OFFSETS 7 (`bd5e247`) |
| pins | camera on the notch edge, AXI4 on top, AHB-Lite and records on the left | every port on its side | floorplan check (`bd5e247`) |
| signal routing | met1 to met4 | set in the flow, detailed routing not finished | |
| static IR drop | 3% per rail | not run | |
| corners | setup ss 100C 1.60 V, hold ss and ff | hold +0.178 ns at ss and +0.031 ns at ff, setup +1.518 ns at ff, at global route without extracted parasitics | first back-end pass (`203ce24`) |
| ECO touch | 3% of instances | not started | |
| coverage | 90% of lines and branches | 99.4% lines, 99.2% branches | sign-off function run (`c9ac803`) |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | sign-off function run (`c9ac803`) |

Run records are in [runs/](runs/runs.rst). Timing figures are at
ss_100C_1v60 with 5% derates and the SRAMs' 10%, on their typical-only
Liberty view, so SRAM arcs are estimates.

## What is closed and what is open

Closed at commit `bd5e247`: specification, interface and design review
(doc/), the reference model and the self-checking testbench (eleven runs,
all passing), the full-size RTL, constraints for the `func`, `capture` and
`shift` modes, the flow from synthesis through the L floorplan, power grid,
scan flop replacement and placement, and the placed-timing and freeze gates
at both periods. At commit `203ce24` the scan chains are stitched (seven of
1,691 flip-flops on `core_clk`, one of 806 on `fabric_clk`), and the
project's scan-shift simulation passes on the stitched netlist. The
four-state check of the control outputs after reset passes on the
synthesized netlist.

Open:

- The clock tree spreads the core clock over 2.06 ns at ss, and 197 port
  registers lie more than 300 ps from the mean. The clock gates' branches
  arrive late.
- Global route leaves an overflow of 261 at the pin edges of two SRAMs, and
  detailed routing did not converge (14,051 violations after three passes).
- The `hresetn` input budget and its crossing bound into the core domain
  count the fabric clock tree twice (-0.619 ns).
- Fill, GDS and the LEF abstract of the L on the real design.
- A full `signoff run`, with gate-level simulation, equivalence, crossings,
  structure, timing with parasitics at every corner, power, IR drop, DRC and
  LVS.
- The scan-shift and four-state runs on the final netlist, and the routed
  slew check on the 144 SRAM address pins.
- RTL freeze, which follows the first full pass.
- The 87.5 MHz ECO revision.

Known weaknesses: seven mutants survive the bench (a band-mask bit that only
pages of over 1,024 lines reach, a lost reset in a status synchronizer, two
that change one accumulator's sum only where it cannot win the argmin, a
re-read of the centre stream at a line's first beat, an early apply-done and
one run-FIFO entry's clock enable). The review rows R16, R17, R18 and R24 are
only partly covered by bench runs, as doc/design_review.rst states. The
layout picture is drawn from the DEF by KLayout and shows a white strip at
the notch's inner edge that is not part of the layout.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, coverage and mutants checks, synthesis and the flow to detailed
placement, `signoff run --early` on the placed database, and the floorplan
check. Other targets: `make synth`, `make place`, `make scan`, `make cts`,
`make route` and `make final` (each stage redone only when its inputs
change), `make check-floorplan`, `make early`, `make image`, `make
power-sources`, `make x-after-reset` and `make scan-shift`. Results go to `build/`, which is never committed.

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys with slang, Verilator, Icarus Verilog, KLayout and the
sky130A kit in `$PDK_ROOT`, including `sky130_sram_macros`.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, `vdv` at the top |
| model/, tb/ | reference model and self-checking testbench |
| flow/ | constraints by mode, ORFS configuration, Tcl stages |
| scripts/ | the floorplan check, the scan-shift and four-state netlist runs |
| signoff/ | sign-off configuration, locked limits, feed points |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and records |
