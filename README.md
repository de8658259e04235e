# vdv: variable-data print verifier

`vdv` is the print verifier block of an inkjet press inspection ASIC, in
sky130hd. It renders a reference line on the fly from the raster image
processor's run-coded band list (AXI4 read master), tracks the registration
of the paper against it over 5 vertical by `H_OFFSETS` horizontal offsets,
flags missing and extra ink, counts the flags in 32x32 tiles and sends a
record for every failing tile. One instance serves a 4,096-pixel, 300 dpi,
8-bit gray camera segment at 84 MHz, with eight 512x32 SRAMs as its line
ring. The registers sit on a 50 MHz AHB-Lite fabric clock.

<img src="runs/closure-tt-clock-pins.png" width="640" alt="final vdv layout of flow fa67268: standard cells coloured by unit, four SRAMs above the notch and four to its left, the legend in the notch">

**Release 1.0** is project commit `14a4b77` (tag `v1.0`); the commits after
it change only records and documents. Both revisions are **signed off**: SIGNOFF PASS with the release bars for the 84 MHz base (`vdv`) and
for the 87.5 MHz revision (`vdv_eco`), in the release make of `14a4b77`
(record [runs/release-1.0.rst](runs/release-1.0.rst)). The RTL is frozen
at commit `3da8cf5`, and the layout is that of flow `fa67268`.

How the release was made: a clean clone of project commit `7ea5304`, with
an empty build folder, rebuilt both revisions from synthesis to GDS and
their hand-off views with `make signoff SIGNOFF_FLAGS=--release
THREADS=8`. The routed, final and ECO round-2 databases and the views of
both revisions came out byte-identical to those of the build of `fa67268`,
and the GDS files equal as layouts (KLayout `strmcmp`). The sign-off
command did not run in that make, since the Makefile gave it `--record`
beside `--release` (fixed in `5c6b8b2`), and a release run of the base then
failed only its record check, against a runs/signoff.csv that a stray run
had cut (restored in `b74d643`); record
[runs/release-run-7ea5304.rst](runs/release-run-7ea5304.rst). The same
checkout, pulled to `14a4b77`, ran `make signoff SIGNOFF_FLAGS=--release
THREADS=8` again in the same build folder: no stage input had changed, so
nothing was rebuilt, and both sign-off runs passed. The release therefore
rests on two makes in one clean checkout and build folder, the second of
which rebuilt nothing.

- **Base, 84 MHz**: **SIGNOFF PASS** for `vdv` with `--release` (32
  passed; `frozen` and `levels` not applicable). Setup +1.823 ns at ss and
  hold +0.050 ns at ff, the worst core port register 0.377 ns from the mean
  (window 0.5 ns), the worst register clock pin at tt 145.71 ps (limit
  150), no slew, capacitance or fanout miss at any corner, power 147.0 mW,
  static IR drop 0.365% on VPWR and 0.339% on VGND; DRC, LVS, routing,
  antennas, equivalence, crossings, the bench, gate-level simulation,
  coverage, mutants, the four faults of the routed check and the record
  (17 of 17) passed. The scan-shift run, the four-state check and the
  routed check (SRAM clock pins -0.272 to +0.282 ns from the registers'
  mean at ss) passed in the same make. 100 of the run's 101 figures equal
  those of the sign-off run of `fa67268` (the other is the RTL
  simulation's run time).
- **ECO revision, 87.5 MHz**: **SIGNOFF PASS** for `vdv_eco` with
  `--release` (32 passed; `rebuilt` and `levels` not applicable), in the
  same make and in the release run of `7ea5304` before it. Both ECO rounds
  found nothing to repair at 11.428 ns, so the revision is the base's
  layout timed at the new period, with 0 of 63,530 instances touched
  (limit 1,905). Setup is +1.561 ns at 11.428 ns and hold +0.050 ns;
  `frozen` 6 of 6, goals 4 of 4, the equivalence and RTL checks of both
  rounds' netlists, power 151.1 mW on the workload at 11.428 ns, IR drop
  0.374% on VPWR and 0.348% on VGND, DRC, LVS, the two ECO faults and the
  record check (19 of 19) passed.

The two revisions share one layout and netlist, since the ECO rounds edited
nothing; their views differ in the period they are timed at. The base is
the choice unless the chip must run the press at 208 m/min (Integration
notes, section Choosing a revision).

The ECO rounds of the base now time the typical corner and mend register
clock pins over 135 ps there: a weak clock buffer is resized, and slow
registers get a clock buffer beside each close group of them. They also
look up each load pin of a split clock net by itself, which put back the
two clock-gate pins that the run of `6a79bd8` had left on the slow net,
and with them the port registers inside the window.

## Targets and results

| target | specified | measured | run (commit) |
|---|---|---|---|
| core clock, base | 84.0 MHz (11.904 ns) | sign-off setup +1.823 ns (func, ss), hold +0.050 ns (ff), no failing endpoint in any mode or corner; +0.679 ns at the closure baseline | release 1.0 run (`14a4b77`), SIGNOFF PASS; equal in the sign-off run of `fa67268`; closure baseline (`e8d5966`) |
| core clock, ECO | 87.5 MHz (11.428 ns) | sign-off setup +1.561 ns (func, ss), hold +0.050 ns (ff), with no edit by the rounds | release 1.0 run (`14a4b77`), SIGNOFF PASS; equal in the release run of `7ea5304` |
| accumulator paths at 11.904 ns | 0.5 ns of slack | 4.485 ns, placed | converged route |
| cells | about 36,000, `H_OFFSETS` 7 to 15 | 49,067 synthesized at 7 offsets (46,616 logic cells by the sign-off command's count); 7 is the nearest setting of 7, 9 and 11 | release 1.0 run (`14a4b77`); size bracket (`292f013`) |
| SRAMs | eight 512x32 | eight `sky130_sram_2kbyte_1rw1r_32x512_8` | converged route |
| reference rate | a 1,536-run line in 2,090 cycles or fewer | 2,064 at read latency 32, 2,061 at 64 | testbench `workload` and `axi +latency=64` on `3da8cf5` |
| outline | 1.6:1 less its lower-right quarter, 46% to start | 3,585.24 x 2,241.28 um, notch 1,792.62 x 1,120.64 um, 46.37% on the frozen RTL | floorplan check in the full pass |
| pins | camera on the notch edge, AXI4 on top, AHB-Lite and records on the left | every port on its side | floorplan check in the full pass |
| port registers | within 3% of the period or 500 ps of the mean (with macros) | 0 of 176 core and 0 of 482 fabric port registers over at every corner, worst 0.377 ns at ss (core) | release 1.0 run (`14a4b77`) |
| SRAM pin slew (R8) | the SDC's limit, with a driver beside each pin | 144 switching pins within 0.069 ns at ss, 32 tied off | routed check in the release 1.0 run (`14a4b77`) |
| clock at SRAM pins | within the port window of the registers' mean (own check) | all 16 inside at both corners, -0.272 to +0.282 ns at ss | routed check in the release 1.0 run (`14a4b77`) |
| signal routing | met1 to met4 | met1 to met4, 0 router violations, 0 nets over the antenna ratio, 3.551 m of wire | release 1.0 run (`14a4b77`) |
| static IR drop | 3% per rail | 0.365% on VPWR, 0.339% on VGND (static, tt, 147.0 mW) | release 1.0 run (`14a4b77`) |
| corners | setup ss 100C 1.60 V, hold ss and ff | three modes at three corners pass setup and hold; no slew, capacitance or fanout miss; register clock pins at tt at most 145.71 ps of 150 | release 1.0 run (`14a4b77`) |
| ECO touch | 3% of instances | 0 of 63,530 instances (fill and taps left out), limit 1,905 | release 1.0 run (`14a4b77`) |
| coverage | 90% of lines and branches | 99.9% of lines, 99.7% of branches | release 1.0 run (`14a4b77`) |
| mutants | 85% of 30, 70% of 20 in control | 100% and 100% | release 1.0 run (`14a4b77`) |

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
trees, global and detailed route, the routed ECO rounds, fill and GDS; the
placed-timing and freeze gates at both periods; the hand-off views of both
revisions, built by `make signoff`; and the pin order (doc/pin_order.txt),
held to the rebuilt layout by the sign-off command's `rebuilt` check, which
passed on the layout of `fa67268`. Both revisions are signed off with the
release bars (SIGNOFF PASS in the release make of `14a4b77`), which is
release 1.0. Every closure class of the base passes in that run: electrical, clocks (clock-pin slew at tt,
port registers and SRAM clock pins), antennas, setup margin (+1.823 ns
against an aim of about +1.0), hold and the routed check's faults. The scan
chains are stitched by placement (seven of 1,731 or 1,732 flip-flops on
`core_clk`, one of 870 on `fabric_clk`), and the scan-shift run and the
four-state check pass on the final netlist.

Open:

- The clock-pin margin at tt is 4 ps (145.71 ps against 150), on three
  registers that the second round's pin buffers on their net made slower.
  It passes, and the layout is frozen for both revisions.
- The bench case `page_alias` fails, as listed in signoff/pending (see the
  known weaknesses below).

Times of the release, at 8 threads on the 15-core build machine: in the
clean-clone make of `7ea5304`, synthesis to detailed route 111 minutes,
the base's ECO rounds, final stage and GDS 80, the ECO revision's rounds,
GDS and views 65; in the release make of `14a4b77`, the base's sign-off
command 68 minutes and the ECO revision's 56, side by side, and the base's
netlist runs 8 more.

Known weaknesses: the cell count exceeds the estimate of about 36,000 at
the lowest `H_OFFSETS` setting. A zero-delay RTL
simulation cannot show a peer flag changing inside a setup window, so the
fix for review row R26 rests on the cycle counts in the specification. A
page that starts 256 pages after the fetcher's last take, with no base
written in between, is tracked and compared against the lines that the
page with the same 8-bit number left in the ring, where the interface allows
only underruns. The bench case `page_alias` shows it outside the sign-off
runs, and it is listed in signoff/pending. The page-start margin that
`page_carry` checks (100 cycles at v = +10, against the specification's 48)
is timed by the render bound of 512 + R cycles from the AXI4 read data, not
by the renderer's own speed. The bench's twelve runs took 37.6 s in the sign-off run of
`51d12a1`, against the command's 40 s budget, and this figure moves with the
load on the build machine; the bench check passed in both sign-off runs of
`892e36d`. The
layout picture colours each cell by its unit. Most gates carry no
hierarchical name after synthesis, so they take the unit of the cells they
drive, which leaves the borders between units approximate. Before the ECO rounds, the flow
times its estimates and its own extraction: after detailed routing the
stages now extract with the kit's rules for each corner, but up to global
route the timing rests on estimates. On the layout of `892e36d` the flow's
final setup of +1.901 ns (nominal rules) compares with the sign-off
command's +1.823 ns. The floorplan places each bus's pins in bit order, so
builds repeat (three checkouts gave identical databases through detailed
placement); layouts before that change, among them the closure baseline,
have orders that a rebuild does not repeat. `synth.v` still names the
checkout's path in its source attributes, while `1_synth.odb` is identical.
In the clean-clone CI run of `50d65aa`, at the heavier load, the mutants
check left control mutant 92 (`u_cdc.u_status_ack_sync.stage2` never reset)
as a survivor, 19 of 20, where other runs of the same RTL and bench set it
aside or proved it equivalent.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. The sign-off command's lock, design, bench, coverage and mutants
checks start at once, beside synthesis and the flow to detailed placement,
which fails on an unconstrained endpoint or an unconnected supply. On the
placed database, `signoff run --early` and the floorplan check then run
side by side. In a clean clone of `99c3d15`, before the bench's faster
build, `.ci/run` passed in 52 minutes on the shared build machine at a load
of 6 to 26 (18 on average) on its 15 cores; the bench's C++ compile set that
time (run record [Reproducible build and CI
time](runs/reproducible-build.rst)). The bench now builds in seconds, and a
clean clone of `23be773` passed `.ci/run` with an empty HOME in 29 minutes.
The function checks took 14 of them, and the flow to detailed placement with
its two checks the rest. A clean clone of `9ba921d` passed in 25.8 minutes
(1,550 s), beside a clock stage, a global route and an ECO round of other builds,
a clean clone of `a243ca6` in 39 minutes (2,340 s) beside a sign-off
run and two flow runs of other builds, and a clean clone of `12083e9` in 27
minutes (1,607 s) beside a rebuild of the flow from synthesis. A clean
clone of `5a0bc1e` then failed after 509 s: under `make ci`'s `-j3`, the
flow's synthesis rule of OpenROAD-flow-scripts, which names two targets,
ran yosys twice at once, and one run read the other's half-written
memory report. Synthesis now runs its sub-make serially (`a198c68`), and a
clean clone of `a198c68` passed `.ci/run` with an empty HOME in 26 minutes
(1,579 s), beside the sign-off run of the ECO revision.

Other targets: `make synth`, `make place`, `make scan`, `make cts`, `make
route` and `make final` (each stage redone only when its inputs change),
`make route-eco` (the two rounds of the routed ECO stage, which `make final` starts from), `make
check-floorplan`, `make early`, `make image`, `make power-sources`, `make
x-after-reset`, `make scan-shift`, `make check-routed`, `make handoff` (GDS,
LEF, Liberty at three corners, netlists, SPEF and SDC of one revision, read
back and checked, in build/handoff/), `make eco-round-N` (an ECO round of the
87.5 MHz revision into build/eco/), `make eco-equiv-N` (the sign-off
equivalence checks on a round), `make eco-touch-count` and `make signoff`,
which builds both revisions: `make signoff-base` rebuilds the base's layout
to GDS, builds its hand-off views and runs the sign-off command and the
project's own checks on it, and `make signoff-eco` runs the 87.5 MHz
revision's ECO rounds on that layout, streams the last round's GDS, builds
its views in build/handoff/vdv_eco and runs the sign-off command on it. The two run side by side once the base's layout is built.
`make signoff SIGNOFF_FLAGS=--release` applies the release bars to both; such a run compares its figures with
runs/signoff.csv and does not rewrite it. Do not dry-run the sign-off targets: their recipes call `$(MAKE)`,
so `make -n signoff-base` runs the sign-off command for real (and, outside a release, rewrites
runs/signoff.csv from whatever build folder is linked). Results go to `build/`, which
is never committed.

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
