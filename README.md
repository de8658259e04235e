# vdv: variable-data print verifier

`vdv` is the print verifier block of an inkjet press inspection ASIC, in
sky130hd. It renders a reference line on the fly from the raster image
processor's run-coded band list (AXI4 read master), tracks the registration
of the paper against it over 5 vertical by `H_OFFSETS` horizontal offsets,
flags missing and extra ink, counts the flags in 32x32 tiles and sends a
record for every failing tile. One instance serves a 4,096-pixel, 300 dpi,
8-bit gray camera segment at 84 MHz, with eight 512x32 SRAMs as its line
ring. The registers sit on a 50 MHz AHB-Lite fabric clock. The block ships
in two revisions, the base (`vdv`) at 84 MHz and the ECO revision
(`vdv_eco`) at 87.5 MHz, which is made by timing ECO rounds on the base's
layout.

<img src="runs/page-fix-layout.png" width="640" alt="final layout of the fixed base of release 1.1, release make of 11c2313: standard cells coloured by unit, four SRAMs above the notch and four to its left, the legend in the notch">

## Targets and results

Every figure below is release 1.1's (project commit `11c2313`, tag `v1.1`),
from its release make (record [runs/release-1.1.rst](runs/release-1.1.rst))
unless the run column names another run. Release 1.0's figures are in
[runs/release-1.0.rst](runs/release-1.0.rst).

**Figures of release 1.1**

| target | specified | base (84 MHz) | ECO revision (87.5 MHz) | run (commit) |
|---|---|---|---|---|
| core clock | 84.0 MHz (11.904 ns) for the base, 87.5 MHz (11.428 ns) for the ECO revision | SIGNOFF PASS, setup +1.823 ns (func, ss), hold +0.050 ns (ff), no failing endpoint in any mode or corner | SIGNOFF PASS, setup +1.561 ns (func, ss), hold +0.050 ns (ff), with no edit by the rounds | release 1.1 make (`11c2313`) |
| accumulator paths at 11.904 ns | 0.5 ns of slack | 4.485 ns, placed | not applicable | converged route (`d26e8e2`) |
| cells | about 36,000, `H_OFFSETS` 7 to 15 | 48,695 synthesized from the fixed RTL at 7 offsets (46,339 logic cells by the sign-off command's count), 7 being the nearest setting of 7, 9 and 11 | the base's netlist | release 1.1 make (`11c2313`), size bracket (`292f013`) |
| SRAMs | eight 512x32 | eight `sky130_sram_2kbyte_1rw1r_32x512_8` | the base's | converged route (`d26e8e2`) |
| reference rate | a 1,536-run line in 2,090 cycles or fewer | 2,064 cycles at read latency 32, 2,061 at 64 | 2,064 cycles at read latency 32 | testbench `workload` and `axi +latency=64` on `3da8cf5`, 2,064 also in both sign-off runs of the release 1.1 make (`11c2313`) |
| outline | 1.6:1 less its lower-right quarter, 46% to start | 3,585.24 x 2,241.28 um, notch 1,792.62 x 1,120.64 um, 46.37% on the frozen RTL | the base's (`frozen` check) | floorplan check in the full pass on the frozen RTL (`3da8cf5`), `frozen` against release 1.0 in the release 1.1 make (`11c2313`) |
| pins | camera on the notch edge, AXI4 on top, AHB-Lite and records on the left | every port on its side | the base's pins and pin order (`frozen` check) | floorplan check in the full pass on the frozen RTL (`3da8cf5`), `frozen` in the release 1.1 make (`11c2313`) |
| port registers | within 3% of the period or 500 ps of the mean (with macros) | 0 of 176 core and 0 of 482 fabric port registers over at every corner, worst 0.377 ns at ss (core) | 0 of 176 core port registers over, worst 0.377 ns at ss | release 1.1 make (`11c2313`) |
| SRAM pin slew (R8) | the SDC's limit, with a driver beside each pin | 144 switching pins within 0.069 ns at ss, 32 tied off | not run, the base's layout | routed check in the release 1.1 make (`11c2313`) |
| clock at SRAM pins | within the port window of the registers' mean (own check) | all 16 inside at both corners, -0.272 to +0.282 ns at ss | not run, the base's layout | routed check in the release 1.1 make (`11c2313`) |
| signal routing | met1 to met4 | met1 to met4, 0 router violations, 0 nets over the antenna ratio, 3.552 m of wire | the base's wiring, 0 DRC violations, routing and antenna checks passed | release 1.1 make (`11c2313`) |
| static IR drop | 3% per rail | 0.365% on VPWR, 0.339% on VGND (static, tt, 147.0 mW) | 0.374% on VPWR, 0.348% on VGND (151.1 mW on the workload at 11.428 ns) | release 1.1 make (`11c2313`) |
| corners | setup ss 100C 1.60 V, hold ss and ff | three modes at three corners pass setup and hold, no slew, capacitance or fanout miss, register clock pins at tt at most 145.71 ps of 150 | three modes at three corners pass, no slew miss at ss, register clock pins at tt at most 145.71 ps of 150 | release 1.1 make (`11c2313`) |
| ECO touch | 3% of instances | not applicable (the page fix, a functional ECO, touched 39 of 63,530 instances, within its budget of 84) | 0 of 63,569 instances (fill and taps left out), limit 1,907 | release 1.1 make (`11c2313`) |
| coverage | 90% of lines and branches | 99.869% of lines, 99.662% of branches | passed on the same RTL and bench | release 1.1 make (`11c2313`) |
| mutants | 85% of 30, 70% of 20 in control | 100% and 100% | passed on the same RTL and bench | release 1.1 make (`11c2313`) |

Timing figures are at ss_100C_1v60 with 5% derates and the SRAMs' 10%, on
their typical-only Liberty view, so SRAM arcs are estimates. In release 1.1,
as in release 1.0, the two revisions share one layout and netlist, since the
87.5 MHz rounds edited nothing, and their views differ only in the period
they are timed at. The base is the choice unless the chip must run the press
at 208 m/min (Integration notes, section Choosing a revision). Run records
are in [runs/](runs/runs.rst).

## What is closed and what is open

Release 1.1 is the current release. Main holds its function with the page
fix folded into the sources (rtl/, model/, tb/ and design.json), so the
base is built from them by the full flow, and work goes on toward release
1.2, a new layout with a planned clock tree and at least 5% less power for
both revisions. The figures above stay release 1.1's until release 1.2 is
declared.

Release 1.2 so far (record
[runs/planned-clock-tree.rst](runs/planned-clock-tree.rst)):

- The power budget of release 1.1 is in the specification (section Power),
  made by `make power-budget` from release 1.1's sign-off power runs, with
  its levers. The clock-tree plan, its targets and the insertion floor that
  the floorplan sets are in section Clock tree. The project's clock report
  (`make clock-report`, and `make clock-report-cts` at the tree stage)
  measures the targets at three corners and fails on release 1.1 and on
  the fault `late_sram_clock_driver`.
- Each SRAM port is now clocked only in the cycles that access it. The
  bench passes 16 of 16 on it, coverage is unchanged and mutants are 29 of
  30 (the survivor is listed below).
- Layouts 1 to 3 with trees of the project's own were routed. The best,
  layout 2, gives 113.85 mW on the locked workload (goal 139.7 mW, release
  1.1 147.03 mW) and meets the `clk` and `hclk` spreads (0.343 and 0.226 ns
  at ss), the clock-pin slew (105.7 ps at tt) and the SRAM and port-register
  windows. It misses the `clk` mean insertion (4.096 ns against 3.0), the
  `hclk` mean (2.031 ns against 1.5) and hold at ff (+0.023 ns against
  +0.05), and its sign-off run failed `electrical` on `scan_en`'s slew to
  the SRAM port gates. The flow at `f0084d8` and after repairs
  `scan_en` in the routed rounds and rebalances branches in the first round
  only. Layout 4 (that flow, placed at a density of 0.45) could not be
  taken through its first routed eco round: the clock tree and the repairs
  had filled the fetch FIFO's 200 um squares to 74%, and the round's hold
  buffers and delay cells there did not route. Main now places at 0.34
  (`ece337b`), where those squares end at 55%, and moves logic that
  placement leaves in an SRAM channel out of it (`ca6f288`). On that flow
  `make signoff` runs through (layout 5, run F, record
  [runs/route-eco-access.rst](runs/route-eco-access.rst), stage inputs of
  `381193d`). Its `vdv` sign-off gave SIGNOFF PASS (30 checks passed;
  `lock`, `frozen`, `levels` and `record` not applicable, `lock` because
  that checkout had no locked copy beside it), with setup +1.071 ns (func,
  ss), hold +0.050 ns (ff), 115.08 mW and 0.282% IR drop, and its
  four-state check, scan-shift run and routed check passed. The final stage's clock
  figures at ss: `clk` mean 3.904 ns with registers 3.720 to 4.079 ns,
  `hclk` mean 2.048 ns with registers 1.916 to 2.164 ns, so both spreads
  and hold meet their targets and both means miss them. `make clock-report`
  was not run on it, so the clock-pin slew at tt is not measured. The
  87.5 MHz rounds edited nothing (touch count 0). Its `vdv_eco` sign-off gave SIGNOFF PASS too (30
  passed; `lock`, `rebuilt`, `levels` and `record` not applicable), with
  setup +0.809 ns at 11.428 ns, hold +0.050 ns (ff), 117.81 mW and 0.291% IR
  drop. That `make signoff`, which ran every stage
  from detailed placement on (synthesis to global placement were copied
  from run D, with the same inputs), took 2 h 42 min and exited with 0.
- The specification derives a `clk` mean near 3.2 ns for ideal stage loads
  on this floorplan and at least 1.56 ns on `hclk`, so the insertion
  targets sit at or below the floor. Layout 2 carries about 0.8 ns more than
  that floor in its lines (67 side by side from the pin) and its gated
  subtrees, which is the work still open.
- No release make has run on layout 5, and it is not declared a release.
  The sign-off configurations carry the power goals (139.7 and 143.5 mW),
  which release 1.1's layout would miss and layout 5 meets (115.08 and
  117.81 mW).

On main, `make ci` passes (runs/ci-history.rst).

Release 1.1 is project commit `11c2313` (tag `v1.1`). Both of its revisions
are signed off: one `make signoff SIGNOFF_FLAGS=--release THREADS=8` in a
clean clone with an empty build folder and an empty HOME (22 December, 19:09
to 22:18) rebuilt release 1.0's layout, found it equal to release 1.0,
applied the page fix, built both revisions' views and gave SIGNOFF PASS
under the release bars for `vdv` (33 checks passed) and `vdv_eco` (32
passed), and the fixed base's four-state check, scan-shift run and routed
check passed in the same make (record
[runs/release-1.1.rst](runs/release-1.1.rst)). Every figure of both sign-off
reports equals the record make's of `99a4b12`
([runs/record-run-1.1.rst](runs/record-run-1.1.rst)) except the RTL
simulation's run time.

Release 1.0 is project commit `14a4b77` (tag `v1.0`), signed off in its
release make (record [runs/release-1.0.rst](runs/release-1.0.rst)). Its RTL
is frozen at commit `3da8cf5`, and its layout is that of flow `fa67268`.
It stays buildable, and its one known functional miss is the page-number
alias below.

Closed in release 1.0 are the specification, interface and design review
(doc/), with review cases R24 to R28 built and covered, the reference model
and the self-checking testbench, the full-size RTL, the constraints for the
`func`, `capture` and `shift` modes, the flow from synthesis through the L
floorplan, power grid, scan, placement, clock trees, routing, the routed ECO
rounds, fill and GDS, and the placed-timing and freeze gates at both
periods. The hand-off views of both revisions are built by
`make signoff`, and the pin order (doc/pin_order.txt) is held to the rebuilt
layout by the sign-off command's `rebuilt` check. The scan chains are
stitched by placement (seven of 1,731 or 1,732 flip-flops on `core_clk`, one
of 870 on `fabric_clk`), and the scan-shift run and the four-state check
pass on the final netlist.

Closed in release 1.1 is the page fix (design review row R29): the
passed-page rule in the specification, the RTL patch and the model, the
bench case `page_alias` and the edge cases `wrap_base_before`,
`wrap_core_reset`, `wrap_fabric_reset`, `wrap_late_base` and
`wrap_read_stall` in the sign-off bench runs, and the functional ECO on
release 1.0's routed layout, held to release 1.0 by the `frozen` check.

Closed on main since release 1.1 (commit `d6b95b2`, documents only, no RTL,
bench or layout change): the interface, the specification and the
integration notes now agree with the RTL and with each other on errors of
band table and line index entries, the line gap, record bit 31, the record
stall limit, `COMMAND.NEXT_ARMED` and its lag behind `STATUS.NEXT_TAKEN`,
pages without a base, the take of the next base, when `REG_INIT` is used,
`NEXT_PAGE` during a core reset, and they give the fresh copy after a core
reset, `axi_rready`, reserved bits and `REG_NOW` bits 31:16. Each statement
was checked by reading the RTL, except the record stall limit of 13 cycles,
which the integration notes now take from the interface. No run measured
them.

Closed on main since then: `make signoff` on a clean checkout, which
stopped in the base's first routed eco round, runs through again (record
[runs/route-eco-access.rst](runs/route-eco-access.rst)). Placement is at a
density of 0.34 (`ece337b`); detailed placement moves logic out of the SRAM
channels (`ca6f288`); the routed eco round checks placement before it
routes, and takes its whole-block route also when a route ends with
violations (`ece337b`); the fault `eco_clock_buffer` finds a clock buffer
of main's own tree (`381193d`). Run F's figures come from the stage inputs
of `381193d`; the commits after it change comments and documents only,
which still changes the content of two stage scripts, so a `make signoff`
at a later commit runs every stage again.

Open items:

- The detailed router can lose a pin's access point (DRT-1231) in a routed
  eco round, and the flow does not prevent it; it retries. Each of the five
  pins lost in runs A to C of
  [runs/route-eco-access.rst](runs/route-eco-access.rst) was a
  flip-flop's `RESET_B` whose shape reaches 0.055 um past a gcell boundary
  at a multiple of 7 gcells with all its access points on the near side,
  which is probably where the router's first pass divides the block; this
  was read from the layouts, not proven in the router. The round first
  takes up the wires of every net on the named cell, then every signal wire
  for a route of the whole block, which is also taken when a route ends
  with violations, and it stops if that fails. On layout 5 no round lost a
  pin or needed a retry, so the retries have run only on the abandoned
  placements (a probe took both retries to the end on the 0.38 placement and
  stopped with 1,838 violations, as it should). The pin of the report that
  raised this, `din0[3]` of `u_ring.u_ram[4]`, and the `din0` pins that
  layout 4's first run lost here do not fit the pattern and were not
  examined.
- Control mutant 92 can't be caught by any bench: it is equivalent from reset,
  as read from the RTL (runs/ci-history.rst). Under heavy load the sign-off
  command has once left it a survivor (19 of 20, still above the bar). In
  the release 1.1 make the mutants check caught 20 of 20 and proved one
  control mutant equivalent.
- The clock-pin margin at tt is 4 ps (145.71 ps against 150), on three
  registers that the pin buffers of the base's second routed ECO round made
  slower. It passes, and the layout is frozen for both revisions.

Known weaknesses:

- Mutant 14 of the gated RTL, the enable of one SRAM read-port gate stuck
  at 1, survives the bench. It clocks that port in every cycle as release
  1.1 did, which no output shows, and the locked bench has no power check.
- The routed eco rounds' incremental global route wrote its congestion
  report under a garbled name in the checkout's root, so until `cb14bd0` the
  rounds could not see an overflowing incremental route. They now read the
  router's log and report it, and the detailed route's violation count
  stays the gate.

- The cell count exceeds the estimate of about 36,000 at the lowest
  `H_OFFSETS` setting.
- A zero-delay RTL simulation cannot show a peer flag changing inside a
  setup window, so the fix for review row R26 rests on the cycle counts in
  the specification.
- Release 1.0 only (fixed in release 1.1): a page that starts 256 pages
  after the fetcher's last take, with no base written in between, is tracked
  and compared against the lines that the page with the same 8-bit number
  left in the ring, where the interface allows only underruns. The bench
  case `page_alias` fails on release 1.0's RTL.
- The page-start margin that `page_carry` checks (100 cycles at v = +10,
  against the specification's 48) is timed by the render bound of 512 + R
  cycles from the AXI4 read data, not by the renderer's own speed.
- The bench's twelve runs simulated for 15.4 s (`vdv`) and 20.9 s
  (`vdv_eco`) in the release 1.1 make (`rtl_simulation_s`, commit
  `11c2313`), and for 21.8 s in the record make of `99a4b12`, against the
  command's 40 s budget; the time moves with the load on the build
  machine.
- In hand runs of the bench's `camera` case on the fixed RTL, Verilator's
  all-ones initial state (`+verilator+rand+reset+1`) fired the tracker's
  deadline assertion at the first clock edge (6 ns), and one of five random
  initial states (seeds 2 to 6) did the same. The bench holds
  `rst_n` low from time zero without an edge, so the reset synchronizers keep
  their initial ones until that edge and the core domain runs one cycle from
  its initial state. The sign-off runs give no `+verilator+rand+reset` and
  start from zeros, which don't show it, and the four-state check passes.
- The page fix's twelve antenna diodes on clock leaf nets are new loads of
  release 1.0's clock tree in release 1.1. The sign-off command's `frozen` check judges
  them and passes.
- The layout picture colours each cell by its unit. Most gates carry no
  hierarchical name after synthesis and take the unit of the cells they
  drive, so the borders between units are approximate.
- Up to global route the flow's timing rests on estimates. After detailed
  routing the stages extract with the kit's rules for each corner. On the
  layout of `892e36d` the flow's final setup of +1.901 ns (nominal rules)
  compares with the sign-off command's +1.823 ns.
- Bus pins are placed in bit order, so builds repeat (three checkouts gave
  identical databases through detailed placement). Layouts from before that
  change, among them the closure baseline, have pin orders that a rebuild
  does not repeat.
- `synth.v` names the checkout's path in its source attributes, while
  `1_synth.odb` is identical between checkouts.

## What changed from 1.0

Release 1.1 adds the passed-page rule (specification, section Passed
pages). The fetcher's page counts as passed once the scan is more than one
page beyond it, and a passed page holds no slot, page-table entry or base
decision until the next take. The rule reaches the layout as a functional
ECO on release 1.0's routed database (specification, section Page fix). Its
RTL is a patch, [eco/page_alias.patch](eco/page_alias.patch), which make
applies to a copy of the frozen sources, so the frozen RTL still builds
release 1.0. The ECO adds one flip-flop (`u_fetch.page_passed`) and 20 gates
in free rows, and the new flip-flop follows `u_fetch.has_page` in its scan
chain, so the scan chain list is written again. The hand-off views of both
revisions are built again from the fixed layout, and the 87.5 MHz
revision's timing rounds start from the fixed base. The LEF, the pins and
their order, the outline and the clock tree stay those of release 1.0,
except that the new flip-flop is one more sink on an existing clock leaf.
The base's sign-off configuration holds its ports, pins, pin order,
outline, placement and clock tree to release 1.0 in a `frozen` table, with
the new flip-flop as the one exception.

## Rebuilding the revisions

Each release is rebuilt and signed off from its own commit, against that
commit's limits and testbench. Tags do not travel with the repository, so
the commits are given here.

| release | project commit | release make |
|---|---|---|
| 1.1 | `11c2313` | `git checkout 11c2313 && make signoff SIGNOFF_FLAGS=--release THREADS=8`, 3 hours 9 minutes on the 15-core build machine from an empty build folder |
| 1.0 | `14a4b77` | `git checkout 14a4b77 && make signoff SIGNOFF_FLAGS=--release THREADS=8` |

In a clone with no locked copy beside it, as any user of the repository has
it, the sign-off command's `lock` check is not applicable. A `signoff run
signoff/vdv.toml --only lock` in such clones of `11c2313` and `14a4b77`
printed `N/A lock there is no ../shared/lock, so nothing was compared`
(record [runs/release-1.2-sources.rst](runs/release-1.2-sources.rst)).

On main, `make signoff` builds the base from synthesis to GDS, builds its
hand-off views and signs it off, and makes the 87.5 MHz revision by timing
rounds on the base's final database and signs it off, the two sign-off
runs side by side. `make signoff-base` and `make signoff-eco` do the same
for one revision. Such a run records its figures in runs/signoff.csv, and
each of the two sign-off commands holds a lock file in the build folder
while it runs, so that one never rewrites the file with the other's rows
missing. `make signoff SIGNOFF_FLAGS=--release` applies the release bars to
both revisions, and it compares its figures with runs/signoff.csv and does
not rewrite it.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it needs.
It starts the sign-off command's lock, design, bench, coverage and mutants checks beside
synthesis and the flow to detailed placement, which fails on an
unconstrained endpoint or an unconnected supply. On the placed database,
`signoff run --early` and the floorplan check run side by side. Past CI runs
and their times are in [runs/ci-history.rst](runs/ci-history.rst).

Each flow stage (`make synth`, `place`, `scan`, `cts`, `route`,
`route-eco`, `final`) is redone only when its inputs change. Other targets
are `make check-floorplan`, `early`, `image`, `power-sources`,
`x-after-reset`, `scan-shift` and `check-routed`, `make handoff` (GDS, LEF,
Liberty at three corners, netlists, SPEF and SDC of one revision, read back
and checked, in build/handoff/), `make clock-report` and
`clock-report-cts` (clock figures against the clock-tree targets),
`make power-budget` (the power budget of a sign-off run), and `make eco-round-N`, `eco-equiv-N` and
`eco-touch-count` for the 87.5 MHz revision's rounds in build/eco/.

Do not dry-run the sign-off targets. Their recipes call `$(MAKE)`, so `make
-n signoff-base` runs the sign-off command for real and, outside a release,
rewrites runs/signoff.csv from whatever build folder is linked. Results go
to `build/`, which is never committed.

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys with slang, Verilator, Icarus Verilog, KLayout and the
sky130A kit in `$PDK_ROOT`, including `sky130_sram_macros`.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of release 1.0, one module per file, `vdv` at the top |
| model/, tb/ | reference model and self-checking testbench of release 1.0 |
| flow/ | constraints by mode, ORFS configuration, Tcl stages |
| eco/ | ECO scripts, and the page fix's patch of rtl/, model/, tb/ and design.json for release 1.1 |
| scripts/ | the floorplan and routed checks, the scan-shift and four-state netlist runs |
| signoff/ | sign-off configuration, locked limits, feed points |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and records |
