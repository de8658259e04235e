Release 1.1: both revisions signed off with the release bars
============================================================

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran in a clean clone of
project commit ``11c2313`` with an empty build folder, on 22 December 2026
from 19:09 to 22:18, with an empty HOME and only ``PATH``, ``PDK_ROOT``,
``PDK``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``TMPDIR`` in the environment
(``env -i``). It ended with exit status 0 and left the checkout unchanged
(``git status`` empty), since a release run compares its figures with
runs/signoff.csv and does not write it. Release 1.1 is that commit, tag
``v1.1``.

One make did everything: it built release 1.0's layout from synthesis,
checked it against release 1.0's checksums, ran the page fix's edit and
repair rounds, built the base's hand-off views, ran the 87.5 MHz revision's
rounds and views, and ran the two sign-off commands side by side, then the
base's netlist runs.

.. list-table:: the release make of ``11c2313``
   :header-rows: 1

   * - step
     - done at
     - result
   * - synthesis of the frozen RTL, floorplan, power grid
     - 19:10
     -
   * - detailed placement, scan stitching
     - 19:21 and 19:22
     -
   * - clock trees, global route
     - 19:28 and 19:37
     -
   * - detailed routing
     - 20:02
     - ``routed.odb`` byte-identical to the record make's (``8e609be0…``)
   * - routed ECO rounds, final database of release 1.0's layout
     - 20:26
     - ``final.odb`` byte-identical to the record make's (``bf5cd12a…``)
   * - start check against release 1.0
     - 20:34
     - ``final.odb``, ``final.def``, ``final.v``, ``scan_chains.txt``: OK
   * - page fix: edit round, repair round
     - 20:47 and 21:05
     - 37 touched, then 39 touched, of 63,530 (budget 84); 0 clock-tree cells
   * - base hand-off views, read back
     - 21:18
     - all passed
   * - 87.5 MHz rounds 1 and 2
     - 21:23 and 21:33
     - 0 touched of 63,569, limit 1,907 (3.0%)
   * - 87.5 MHz hand-off views, read back
     - 21:42
     - all passed
   * - sign-off command on ``vdv``, ``--release``
     - 21:19 to 21:51
     - SIGNOFF PASS vdv
   * - four-state check, scan-shift run, routed check of the fixed base
     - 21:52 to 21:55
     - X-AFTER-RESET PASS, SCAN-SHIFT PASS, routed check: all passed
   * - sign-off command on ``vdv_eco``, ``--release``
     - 21:42 to 22:18
     - SIGNOFF PASS vdv_eco

The fixed base's final database (``8d5da130…``), the 87.5 MHz revision's
round-2 database (``340e23e5…``), both netlists and the functional ports
reports came out byte-identical to those of the record make of ``99a4b12``
(`Record make of release 1.1 <record-run-1.1.rst>`_). The GDS files differ
as bytes, and KLayout's ``strmcmp`` found each equal as a layout to the
record make's (exit status 0 for ``vdv`` and ``vdv_eco``). The layout
picture of the fixed base and the picture of the fix's cells are
byte-identical to `runs/page-fix-layout.png <page-fix-layout.png>`_ and
`runs/page-fix.png <page-fix.png>`_.

.. image:: page-fix-layout.png
   :width: 640
   :alt: fixed base of release 1.1: standard cells coloured by unit, four SRAMs above the notch and four to its left

The base, ``vdv`` at 11.904 ns
------------------------------

The command's last lines::

   PASS  faults       4 of 4 items passed, 236 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_line_cycles=2064 bench_page_start_margin=100 synth_cells=48695 die_area_um2=8.0355e+06 core_area_um2=7.9126e+06 cell_area_um2=7.6412e+05 wire_length_um=3.5522e+06 power_mw=147.03 period_ns=11.904 setup_slack_ns=1.823 hold_slack_ns=0.050162 timed_endpoints=89557 exceptions=13 excepted_endpoints=10418 max_delays_ns=135.47
   SIGNOFF PASS vdv: 33 passed; not applicable: levels

From build/signoff/vdv/report.json (``release: true``, nothing left out):
lock 2/2, design 14/14, bench 16/16, coverage 3/3, mutants 2/2, gatesim
24/24, size 2/2, equiv 6/6, rtl 6/6, structure 7/7, crossings 10/10, frozen
7/7, placement 4/4, macros 7/7, grid 7/7, routing 5/5, antenna 1/1, power
4/4, ir 2/2, drc 3/3, lvs 10/10, corners 15/15, parasitics 3/3, slack 72/72,
clocks 24/24, electrical 28/28, sdc 30/30, constrained 26/26, exceptions
3/3, rebuilt 1/1, goals 2/2, faults 4/4, record 17/17.

Every figure of the report equals that of the record make's base run except
the RTL simulation's run time (15.4 s against 21.8 s):

- setup +1.823 ns (func, ss_100C_1v60), +3.930 at tt, +4.618 at ff; hold
  +0.050 ns (ff), +0.102 at tt, +0.194 at ss;
- the worst core port register 0.377 ns from the mean (window 0.5 ns), 0 of
  176 core and 0 of 482 fabric port registers over at any corner, the worst
  register clock pin at tt 145.71 ps (limit 150);
- power 147.03 mW on the workload, static IR drop 0.3645% (6.56 mV) on
  VPWR and 0.339% (6.10 mV) on VGND;
- 0 DRC and 0 router violations, 3.552 m of wire on met1 to met4;
- 48,695 synthesized cells, 46,339 logic cells by the command's count, 63,561
  placed instances, 89,557 timed and 10,418 excepted endpoints;
- ``frozen``, against release 1.0: 0 changes to ports, clock tree,
  placement, pins, pin order and outline, with the one clock-tree change that
  the configuration's exception allows (the new flip-flop's sink); 23 cells
  added, 0 removed, resized or moved, 132 nets rerouted;
- the bench 16 of 16 runs, ``page_alias`` and the wrap cases among them; the
  line 2,064 cycles, the page-start margin 100 cycles; coverage 99.869% of
  lines and 99.662% of branches; mutants 30 of 30 and 20 of 20 (one other
  control mutant proved equivalent).

The base's netlist runs::

   sampled 1737 control values after reset, 0 unknown
   X-AFTER-RESET PASS
   chain 2: length 1732 in the list, first one out after 1732 shifts, 0 mismatches over 9 cycles
   SCAN-SHIFT PASS
   pass  176 limited sram pins: 144 switching, 32 tied off
   pass  switching limited pins within 0.10 ns at the slow corner, worst 0.069 ns (0 over: )
   routed check: all passed

The ECO revision, ``vdv_eco`` at 11.428 ns
------------------------------------------

::

   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 28 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_line_cycles=2064 bench_page_start_margin=100 synth_cells=48695 die_area_um2=8.0355e+06 core_area_um2=7.9126e+06 cell_area_um2=7.6412e+05 wire_length_um=3.5522e+06 power_mw=151.07 period_ns=11.428 setup_slack_ns=1.5612 hold_slack_ns=0.050162 timed_endpoints=89557 exceptions=13 excepted_endpoints=10418 max_delays_ns=134.52 eco_touched_cells=0 eco_touched_pct=0
   SIGNOFF PASS vdv_eco: 32 passed; not applicable: rebuilt, levels

Checks as for the base, with lock 1/1, frozen 6/6, goals 4/4, faults 2/2
and record 19/19; ``rebuilt`` lists no view in this configuration. Every
figure equals that of the record make's ECO run except the RTL simulation's
run time (20.9 s against 17.5 s): setup +1.561 ns at 11.428 ns (func, ss),
hold +0.050 ns (ff), 0 instances added, removed, resized or moved by the
rounds (limit 1,907, 3% of 63,569), power 151.07 mW on the workload at
11.428 ns, IR drop 0.374% (6.73 mV) on VPWR and 0.348% (6.26 mV) on VGND,
0 DRC violations.

What this run settles
---------------------

Release 1.1 is project commit ``11c2313`` (tag ``v1.1``). One make from a
clean clone with an empty build folder rebuilt release 1.0's layout, found
it equal to release 1.0, applied the page fix as a functional ECO, built both
revisions' views and gave SIGNOFF PASS with the release bars for ``vdv`` and
``vdv_eco``, and the fixed base's four-state, scan-shift and routed checks
passed. Unlike release 1.0, the release rests on this one make.

Times at 8 threads per tool on the 15-core build machine: 3 hours 9 minutes
for the whole make, of which 72 minutes to detailed routing, 39 minutes for
the page fix's rounds and the base's views, 24 minutes for the 87.5 MHz
rounds and views, 32 and 36 minutes for the two sign-off commands, which
overlapped.
