# vdv: variable-data print verifier

`vdv` is the print verifier block of an inkjet press inspection ASIC, in
sky130hd. It renders a reference line on the fly from the raster image
processor's run-coded band list (AXI4 read master), tracks the registration
of the paper against it over 5 vertical by `H_OFFSETS` horizontal offsets,
flags missing and extra ink, counts the flags in 32x32 tiles and sends a
record for every failing tile. One instance serves a 4,096-pixel, 300 dpi,
8-bit gray camera segment at 84 MHz, with eight 512x32 SRAMs as its line
ring. The registers sit on a 50 MHz AHB-Lite fabric clock.

<img src="runs/closure-clock-stage.png" width="640" alt="final vdv layout of flow 651e019: standard cells coloured by unit, four SRAMs above the notch and four to its left, the legend in the notch">

The block is **not signed off**. The RTL is frozen at commit `3da8cf5`.

The last complete sign-off run is the closure baseline: one `make signoff`
on the layout of flow `e8d5966` (project commit `0aade98`), recorded in
[runs/closure-baseline.rst](runs/closure-baseline.rst) and runs/signoff.csv.
It ended in SIGNOFF FAIL with 26 checks passed, among them DRC, LVS,
routing, antennas, equivalence, crossings, setup and hold in all three modes
at all three corners (setup +0.679 ns, hold +0.042 ns), power (145.8 mW), IR
drop (0.36%), the bench, gate-level simulation, coverage and mutants. The
scan-shift run, the four-state check and the routed check passed on it.
It missed 33 slew limits at ss and 19 at tt, all on the `clk` tree, and 93
clock pins over 150 ps at tt.

Since then the flow has changed at the clock stage and after it:

- hold repair keeps 1.5 ns of setup slack in its first pass, and the port
  delay buffers are sized for clock-pin slew
  ([runs/closure-hold-margin.rst](runs/closure-hold-margin.rst));
- the floorplan places each bus's pins in bit order, so builds repeat
  ([runs/reproducible-build.rst](runs/reproducible-build.rst));
- the macro tree of `clk` (SRAM clock pins and clock-gate inputs) is
  clustered in pairs within 100 um, which gives it three levels instead of
  one, and weak `a2111oi` drivers are upsized before the repairs after the
  tree, where one had made `repair_design` crash
  ([runs/closure-clock-stage.rst](runs/closure-clock-stage.rst));
- the routed ECO stage runs in the flow as two rounds that split slow clock
  nets and repair hold on the extraction
  ([runs/route-eco.rst](runs/route-eco.rst)), and `make final` starts from
  its database;
- the global route, ECO and final reports read the constraints again once
  the parasitics are in, so the port budgets count from clock arrivals with
  wires (on the baseline layout the flow's routed setup then reads +0.770 ns
  against the sign-off command's +0.679, where it read +1.263 before).

None of these has been through a complete sign-off run. The flow as
committed (`651e019`) has been built from its placement to GDS with `make
final`: 0 detailed-route violations, no antenna net after the ECO rounds,
setup +1.901 ns and hold +0.283 ns at ss and +0.050 ns at ff, no slew,
capacitance or fanout miss at either corner, and every port register inside
its window, all on the flow's own extraction. Two SRAM clock pins sit 0.039
ns outside the window at ss (-0.539 ns from the mean), and the routed check
fails on those two and passes every other item. Every miss known
from the earlier sign-off runs is listed in signoff/pending.

The 87.5 MHz revision is built as ECO rounds on the base's routed database
(`make eco-round-1`). On the baseline layout the first round added 12 hold
buffers and passed the sign-off command's equivalence, RTL and frozen
checks, with +0.420 ns of setup at 11.428 ns, and `make eco-round-1`,
`eco-equiv-1` and `eco-gds-1` now run end to end from the committed
Makefile ([runs/eco-rounds-make.rst](runs/eco-rounds-make.rst)). Neither
revision has had a complete sign-off run since the baseline, and release
1.0 is not declared.

## Targets and results

| target | specified | measured | run (commit) |
|---|---|---|---|
| core clock, base | 84.0 MHz (11.904 ns) | sign-off setup +0.679 ns (func, ss, `rec_ready` input), hold +0.042 ns at ff; with hold repair keeping a setup margin, +1.588 ns setup and -0.102 ns hold at tt (SRAM 4 inputs) | closure baseline (`e8d5966`, complete run); hold-margin run (`454dfa1`, timing group only) |
| core clock, ECO | 87.5 MHz (11.428 ns) | sign-off setup +0.417 ns on the base's routed layout (func, ss, `rec_ready` input), no failing endpoint at ss or ff; +0.420 ns setup and +0.051 ns hold at sign-off after round 1 | ECO analysis (`e8d5966` layout); first ECO round |
| accumulator paths at 11.904 ns | 0.5 ns of slack | 4.485 ns, placed | converged route |
| cells | about 36,000, `H_OFFSETS` 7 to 15 | 49,075 at 7 offsets (46,624 without buffers and ties); 7 is the nearest setting of 7, 9 and 11 | converged route; size bracket (`292f013`) |
| SRAMs | eight 512x32 | eight `sky130_sram_2kbyte_1rw1r_32x512_8` | converged route |
| reference rate | a 1,536-run line in 2,090 cycles or fewer | 2,064 at read latency 32, 2,061 at 64 | testbench `workload` and `axi +latency=64` on `3da8cf5` |
| outline | 1.6:1 less its lower-right quarter, 46% to start | 3,585.24 x 2,241.28 um, notch 1,792.62 x 1,120.64 um, 46.37% on the frozen RTL | floorplan check in the full pass |
| pins | camera on the notch edge, AXI4 on top, AHB-Lite and records on the left | every port on its side | floorplan check in the full pass |
| port registers | within 3% of the period or 500 ps of the mean (with macros) | 0 of 175 over at every corner, worst 0.417 ns at ss; 0.367 ns on the hold-margin layout | closure baseline; hold-margin run |
| SRAM pin slew (R8) | the SDC's limit, with a driver beside each pin | 144 switching pins within 0.067 ns at ss, 32 tied off | routed check, closure baseline |
| clock at SRAM pins | within the port window of the registers' mean (own check) | all 16 inside at both corners on the baseline (-0.321 to +0.117 ns); 8 of 16 late by 0.76 to 1.26 ns at ss on the hold-margin layout; 2 of 16 early by 0.020 and 0.039 ns at ss on the committed flow | routed check, closure baseline, hold-margin run and `make final` of `651e019` |
| signal routing | met1 to met4 | met1 to met4, no global-route overflow, 0 detailed-route violations, 0 nets over the antenna ratio (sign-off routing and antenna pass); 3 antenna nets on the hold-margin layout; 0 violations and 0 antenna nets after the ECO rounds of `651e019` (flow checks) | closure baseline; hold-margin run; `make final` of `651e019` |
| static IR drop | 3% per rail | 0.36% on VPWR, 0.34% on VGND (static, tt) | closure baseline |
| corners | setup ss 100C 1.60 V, hold ss and ff | three modes at three corners: setup +0.679 ns, hold +0.042 ns (ff); slew misses at ss and tt and clock-slew misses at tt (signoff/pending) | closure baseline |
| ECO touch | 3% of instances | 12 of 63,904 instances (fill and taps left out), limit 1,917 | first ECO round |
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

- A complete sign-off run of the committed flow, and the two SRAM clock
  pins 0.039 ns early at ss. Before the ECO rounds one `clk` net
  (`clknet_3_0_0_clk`, 16 pins, worst 0.82 ns) was over the slew limit and
  all 16 SRAM clock pins were inside the window. The first round split that
  net, and its delay take-back, made to half a stage on the mean of each
  group, left two SRAM pins under it just outside
  ([runs/closure-clock-stage.rst](runs/closure-clock-stage.rst)).
- The figures in signoff/pending are from the hold-margin layout, the last
  one the sign-off command timed: 34 slew misses at ss on the `clk` tree,
  SRAMs 4 to 7 up to 1.26 ns late with four hold misses at tt, 2 clock pins
  over 150 ps at tt and 3 antenna nets. They stay listed until a sign-off
  run of the new layout shows them gone.
- The three faults of the routed check cannot pass their clean copy while
  the routed check fails on the layout they copy (pending).
- The 87.5 MHz revision: rounds run end to end on the baseline layout, no
  complete sign-off run. Its clock-tree misses are the base's.
- doc/pin_order.txt still holds the baseline's pin order and is renewed by
  `make handoff` from the next final database.
- Release 1.0.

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
load on the build machine. The
layout picture colours each cell by its unit. Most gates carry no
hierarchical name after synthesis, so they take the unit of the cells they
drive, which leaves the borders between units approximate. The flow's own
extraction uses the platform's nominal rules, where the sign-off command
uses the kit's maximum and minimum RC. On the baseline layout, with the
constraints read after the parasitics, the flow's routed setup read +0.770
ns against the sign-off command's +0.679 ns. The floorplan used to place the
bits of each bus in an order that changed from run to run, so the converged
route, the flow of `e8d5966` and the hold-margin layout each have an order
that a rebuild does not repeat, and doc/pin_order.txt holds the baseline's.
Each bus is now placed in bit order, and builds in three checkouts gave
identical databases through detailed placement. `synth.v` still names the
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
(1,550 s), beside a clock stage, a global route and an ECO round of other builds.

Other targets: `make synth`, `make place`, `make scan`, `make cts`, `make
route` and `make final` (each stage redone only when its inputs change),
`make route-eco` (the two rounds of the routed ECO stage, which `make final` starts from), `make
check-floorplan`, `make early`, `make image`, `make power-sources`, `make
x-after-reset`, `make scan-shift`, `make check-routed`, `make handoff` (GDS,
LEF, Liberty at three corners, netlists, SPEF and SDC of one revision, read
back and checked, in build/handoff/), `make eco-round-N` (an ECO round of the
87.5 MHz revision into build/eco/), `make eco-equiv-N` (the sign-off
equivalence checks on a round), `make eco-touch-count` and `make signoff`,
which rebuilds the layout to GDS, builds the hand-off views and runs the
sign-off command and the project's own checks. Results go to `build/`, which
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
