Routed eco rounds on a clean checkout
=====================================

``make signoff`` on a clean checkout of ``0eec446`` stops in the base's
first routed eco round (``build/flow/route_eco_1.odb``): the detailed route
loses the access point of one pin after another (DRT-1231), and the stage
gives up. No sign-off of ``vdv`` or ``vdv_eco`` follows. This record gives
the runs made on this machine to find the cause, what they showed, the
change that let ``make signoff`` run through (a placement density of 0.34
instead of 0.45, commit ``ece337b``), and what is still open. Every run used
8 threads unless it says otherwise. Runs A and B and probes e1 to e5 were
made first, runs C to E and probe f1 later the same day (24 December).

Runs
----

Routed database
  ``make route`` from an empty build folder at ``688773b``, whose stage
  inputs up to detailed routing are those of ``0eec446``. Global route: no
  gcell over. Detailed route: violations per pass 34,914, 13,499, 11,969,
  1,530, 59, 14, 3, 3, 0, then the antenna round (208 diodes) 3,570, 755,
  557, 7, 0. Setup at global route +1.277 ns (ss), hold after the stage's
  repair -0.004 ns (ff).

Run A: ``make signoff`` at ``688773b``
  Same build folder. The first round's edits: 189 delay cells added to
  branches and 95 taken out, 286 hold buffers, and in all 418 cells added,
  34 resized, 23 moved and 38 removed, 1,762 nets to route. The detailed
  route stopped in its first pass with DRT-1231 on
  ``u_cam_in.line_errors[2]$_DFF_PN0_/RESET_B``. The first retry took up
  the six nets of that flip-flop and lost
  ``u_track.u_lookup.match[37]$_DFF_PN0_/RESET_B`` instead. The second
  retry took up all 59,445 signal wires and routed the whole block from the
  saved guides. It lost no pin, but its violations per pass were 41,426,
  21,131, 19,502, 8,009, 6,665 and then 6,614 to 6,630 for 25 more passes,
  and the stage stopped with 6,614 violations (5,338 shorts, 1,246 metal
  spacing, 19 cut spacing, 11 cut shorts). 3,682 of them lie in x 1,200
  to 1,800 um, y 2,000 um and above, where the fetch FIFO stands by the
  top edge; the placed cells fill 74% of the 200 um squares there.

Run B: ``make signoff`` at ``6e9071d``
  As run A, but the second retry routed every net globally again before the
  detailed route (no gcell reported over). The same two pins were lost, in
  the same order, and the detailed route ended at 6,614 violations after
  passes of 41,077, 20,133, 18,469, 8,149, 6,675, then 6,614 to 6,630. A new
  global route therefore made no difference, and it was taken out of the
  flow again.

Probe e1: the round without branch rebalancing
  ``route_eco.tcl`` on a copy of the routed database with an edits file
  that leaves out ``rebalance_branches`` (7 threads). 249 cells added, none
  resized, moved or removed. The same two pins were lost in the same order,
  and the whole-block route (after a new global route) ended at 4,074
  violations (3,357 shorts), 2,265 of them in the same part of the FIFO.
  Its placement passed ``check_placement``.

Probe e2: the round without hold repair
  Lost the same first pin; stopped by hand during its second retry.

Probe e3: a wider first retry
  The first retry also took up every net with a wire over a cell on the
  lost pin's net (43 wires). The second pin was lost as before; stopped by
  hand during the whole-block route.

Probe e5: the round's edits with the locking fix
  ``route_eco.tcl`` at the fix below, stopped after the edits and their
  legalization: 418 cells added, 34 resized, 22 moved and 38 removed, and
  ``check_placement`` passed. It was not routed.

Probe e4: the routed database with no edits
  Every signal wire taken up and the whole block routed again in detail
  from the saved guides, as the second retry does (7 threads). It lost no
  pin and ended with no violation: 34,736, 14,182, 12,638, 1,471, 59, 24,
  10, 10, 0, close to the flow's own detailed route.

Density of the fetch FIFO's squares
  The placed cells of each 200 um square were summed from the databases by
  a script in a scratch folder (not in the repository). At 0.45, in the
  routed database of run A's build, the densest squares lie over the fetch
  FIFO by the top edge (x 1,200 to 1,800 um, y 2,000 um and above), at 74%,
  74% and 67%. In the square at x 1,200, y 2,000, the FIFO's named cells fill
  34.4%, 11.8% unnamed logic, 19.4% clock tree (leaf, pad, branch and
  drive buffers), 4.2% repair, 1.5% wire, 1.3% hold and 0.8% load buffers.
  The placed database there was 45% to 47%, near the placer's target, so
  the clock tree and the repairs grow a register-dense square by about 1.6
  times before the first routed round adds to it. The FIFO's 2,861
  registers have 26,623 um2 of clock tree, 35% of their own area, against
  8% to 9% for the tracker's and the comparator's registers.

Run C: placement at 0.38
  ``make signoff`` with the place density at 0.38 and the round's
  placement check (below), in run A's build folder, whose synthesis was
  kept (run A's results were copied aside first). Placed: densest square 41%, the FIFO's 38% to 39%. Global route: no
  gcell over; setup +0.949 ns (ss) and hold +0.032 ns (ff) after its
  repairs. Detailed route: 33,455, 14,711, 12,347, 2,138, 261, 76, 31, 17,
  17, 0, then the antenna round 2,440, 344, 272, 0. Routed: the FIFO's
  squares at 61%, 61% and 56%; before the round +1.091 ns (ss) and +0.019 ns
  (ff). The round added 137 delay cells to branches and took out 5, and
  277 hold buffers, 409 cells in all, with 1,329 nets to route. The
  detailed route lost three reset pins in its first pass,
  ``u_compare.line_tile[4]$_DFFE_PN0P_/RESET_B``,
  ``u_track.target[54]$_DFF_PN0_/RESET_B`` and
  ``u_track.rd_addr[2]$_DFF_PN0_/RESET_B``. The first retry took up the 18
  wires of those cells' nets and ended after 30 passes at 1,838 violations
  (5,021, 2,210, 2,072, 1,851, then 1,838 for 27 passes): 1,477 shorts, 356
  metal spacing, 3 cut spacing, 1 cut short and 1 minimum hole, about 570 of
  them in the FIFO's squares and the rest spread over the block. The stage
  stopped there, as the flow then did on violations.

Probe f1: the new retries on run C's database
  ``route_eco.tcl`` at ``ece337b`` on a copy of run C's routed database and
  extraction (6 threads). It repeated run C's round to the same 1,838
  violations, then took up all 61,038 signal wires and routed the whole
  block from the saved guides: 36,428, 16,927, 15,212, 3,934, 2,024, 1,854,
  then 1,841 to 1,838 for 24 passes, 25 minutes, and the stage stopped with
  ``the detailed route ends with violations with every signal wire taken
  up`` and wrote its failed database. 0.38 is therefore not enough.

Run D: placement at 0.34
  ``make route-eco`` in a second checkout with the place density at 0.34
  (otherwise as run C), on a build folder with synthesis copied from run
  A's. Placed: densest square 38%, the FIFO's 34% to 35%. Global route: no
  gcell over; setup +0.782 ns (ss), hold +0.036 ns (ff). Detailed route:
  32,080, 12,764, 11,024, 1,556, 150, 38, 23, 23, 0, then the antenna round
  2,994, 514, 399, 44, 5, 1, 1, 0. Routed: the FIFO's squares at 55%, 55%
  and 54%; before the round +0.831 ns (ss) and -0.007 ns (ff). The first
  round added 55 delay cells and took out 3, 154 hold buffers, 209 cells in
  all, lost no pin and routed clean: 931, 107, 42, 4, 2, 2, 0, and after 20
  antenna diodes 408, 54, 27, 11, 11, 0. Its second round was stopped, since
  the retry change below made the round run again anyway.

Run E: ``make signoff`` at ``ece337b``
  In the main checkout, on run D's build folder, whose stages up to the
  extraction of the routed database have the same inputs as ``ece337b``
  and were not run again. The first round repeated run D's exactly (the
  same cells and violations per pass). The second round added 77 cells and
  routed clean (473, 13, 4, 0). Neither round retried. The final stage's
  own timing on the flow's extraction: setup +1.015 ns (ss), hold +0.048 ns
  (ff), ``clk`` mean 3.916 ns at ss with registers from 3.765 to 4.101 ns.
  The 87.5 MHz rounds added 3 cells and then 1 (touch count 4, 0.01%, limit
  1,937), each routed clean without a retry, and round 2 times setup
  +0.750 ns (func, ss) and hold +0.049 ns (ff).
  ``vdv``: SIGNOFF FAIL, 30 checks passed, ``faults`` failed, ``frozen``,
  ``levels`` and ``record`` not applicable (``record`` wrote its 15 figures).
  The fault ``rotated_sram`` is judged by ``make check-floorplan``, and that
  command failed on the clean copy: the floorplan check found two inverters
  of the logic, ``_48132_`` and ``_48188_`` (``clkinv_4``), inside SRAM
  channels of the placed database. Its figures: setup +1.013 ns (func, ss),
  hold +0.048 ns (ff), 115.05 mW, IR drop 0.281%, no DRC or router
  violation. The four-state check, the scan-shift run and the routed check
  passed. ``vdv_eco``: SIGNOFF FAIL, 30 checks passed, ``faults`` failed,
  ``rebuilt``, ``levels`` and ``record`` not applicable. Its fault
  ``eco_clock_buffer`` moved a clock buffer by the name that the stock tree
  builder gave release 1.1's tree (``clkbuf_leaf_0_clk_regs``), which
  main's own tree does not have, so the fault's build stopped. From
  ``381193d`` it moves the first buffer by name that drives a register's
  clock pin (``clk_leaf_core_0`` on run E's database), and the touch count
  rejects it (``touch count: 1 clock-tree cells touched``). ``vdv_eco``'s
  figures: setup +0.752 ns (func, ss, at 11.428 ns), hold +0.049 ns (ff),
  117.77 mW, IR drop 0.291%, no DRC or router violation.

Run F: ``make signoff`` at ``ca6f288`` (and ``381193d``)
  In a clean checkout of ``ca6f288``, on a build folder with run D's stages
  up to global placement copied in; from detailed placement on, every
  stage ran. Detailed placement moved the two inverters out of their
  channels (37.7 and 76.4 um) and the floorplan check passed. Before the
  sign-off runs the checkout was moved to ``381193d``, which changes only
  the fault ``eco_clock_buffer`` (see run E's ``vdv_eco``), so no stage
  input differs. Global route: no gcell over; setup +0.762 ns (ss), hold
  +0.036 ns (ff). Detailed route: 31,591, 12,542, 11,069, 1,552, 204, 25,
  2, 2, 0, then the antenna round 2,727, 351, 225, 22, 0. Routed: the
  FIFO's squares at 55%, 55% and 53%; before the round +0.913 ns (ss) and
  -0.007 ns (ff). The first round added 48 delay cells and took out 2, 148
  hold buffers, 206 cells in all with 10 antenna diodes, and routed clean
  without a retry: 878, 82, 67, 0, then 175, 42, 23, 0. The second round
  added 94 cells and routed clean (377, 25, 13, 0). The final stage's own
  timing: setup +1.073 ns (ss), hold +0.050 ns (ff); ``clk`` mean 3.904 ns
  at ss with registers from 3.720 to 4.079 ns, ``hclk`` mean 2.048 ns with
  registers from 1.916 to 2.164 ns. ``vdv``: SIGNOFF PASS, 30 checks
  passed, ``lock``, ``frozen``, ``levels`` and ``record`` not applicable
  (``lock`` because the checkout had no locked copy beside it; ``record``
  wrote its 15 figures, which are now runs/signoff.csv with
  ``vdv_eco``'s). Its figures:
  setup +1.071 ns (func, ss), hold +0.050 ns (ff), 115.08 mW of which
  28.15 mW in the clock tree, IR drop 0.282%, 3.728 m of wire, no DRC or
  router violation, 64,571 placed cells. All four of its faults were
  caught, ``rotated_sram`` among them, whose clean run is the floorplan
  check. The four-state check, the scan-shift run and the routed check
  passed. The 87.5 MHz
  rounds added, removed and moved nothing (touch count 0).
  ``vdv_eco``: SIGNOFF PASS, 30 checks passed, ``lock``, ``rebuilt``,
  ``levels`` and ``record`` not applicable; both of its faults were caught,
  ``eco_clock_buffer`` among them. Its figures: setup +0.809 ns (func, ss,
  at 11.428 ns), hold +0.050 ns (ff), 117.81 mW, IR drop 0.291%, no DRC
  or router violation. The make exited with 0 after 2 h 42 min, from detailed placement on.

Findings
--------

* The cause of the stalled routes is the fill of the fetch FIFO's squares.
  The placer packs each region to its target density, and the clock tree
  and the repairs then add about 60% to a square full of registers, most
  of all over the FIFO, whose clock tree is four times as dense per
  register as the rest. At 0.45 those squares were 74% filled before the
  round, and nothing the round added there could be routed (runs A and B,
  probe e1), although the unedited database routed clean (probe e4). At
  0.38 they were 61% filled, and even a whole-block route of the round's
  additions stalled at 1,838 violations (run C, probe f1). At 0.34 they are
  55% filled, and both routed rounds of the base and both 87.5 MHz rounds
  routed clean without a retry (runs D and E).
* The round's placement was illegal at first. ``check_placement`` on run
  A's database fails on 23 overlaps, each a delay cell on top of the branch
  buffer that it drives (``clk_pad_clk_branch_core_3_2`` over
  ``clk_branch_core_3``, and so on). The rebalancing takes delay cells out
  and adds new ones beside their branch under freed names, and a new cell
  that had the name and master of a removed one was counted as unchanged,
  so it was locked where it was created and never legalized.
  ``settle_changes`` now counts a cell as unchanged only with its master,
  place and orientation as before, and the round now runs
  ``check_placement`` before it routes and stops on a failure.
* Every pin that the router lost in runs A to C (two in runs A and B,
  three in run C) is the ``RESET_B`` pin of an ``sdfrbp`` flip-flop whose
  shape reaches 0.055 um past a gcell boundary at a multiple of 7 gcells
  (48.3 um) in x, at 241.5, 1,014.3, 241.5, 1,014.3 and 1,110.9 um, while
  all three of its preferred access points lie on the near side. The round
  changed none of those flip-flops (and in run A no cell within 5 um). The five boundaries
  are where the router's first pass divides the block, if its route boxes
  are 7 gcells wide as they appear to be; the router's source was read but
  not run under a debugger, so that is the likely mechanism, not a proven
  one. The flow does not avoid it: at 0.34 the rounds simply lost no pin.
  The retries stay, and the last one is now also taken when a route ends
  with violations.
* The pin in the report that this run answers, ``u_ring.u_ram[4]``'s
  ``din0[3]``, does not fit that pattern: its shape crosses the gcell
  boundary at y = 2,187.3 um (gcell 317, not a multiple of 7). Layout 4's
  first run on this machine also lost ``din0`` pins of that SRAM. Why those
  pins were lost, and why the pins named differ between machines and runs,
  was not examined.

.. figure:: route-eco-stall.png
   :width: 100%

   Run A's database as the stage left it, cells coloured by unit and each
   router violation a red square: most lie over the fetch FIFO (red cells)
   by the top edge. Drawn by ``BUILD=... LAYOUT_STAGE=route_eco_1_failed
   LAYOUT_DRC=route_eco_1_drc.rpt LAYOUT_PNG=runs/route-eco-stall.png
   klayout -b -r flow/scripts/layout_image.py`` from a DEF written from
   ``route_eco_1_failed.odb``.

.. figure:: layout-5.png
   :width: 100%

   Layout 5, run F's final database (``make final``'s picture), cells
   coloured by unit, with the fetch FIFO (red) along the top edge.

Open
----

* The router's loss of access points is retried, not prevented. On layout
  5 no round needed a retry, so the retries have only run on the 0.45 and
  0.38 placements, where the last one was seen to stop the round with its
  failed database as it should (probe f1).
* The lost ``din0`` pins of ``u_ring.u_ram[4]`` in the report and in
  layout 4's first run were not examined.
* 0.34 was reached in three tries (0.45, 0.38, 0.34); no lower density was
  tried, and the margin that 0.34 leaves is only known as 55% in the
  densest squares against 61%, where the round did not route.
* Run F's sign-off runs did not compare the locked limits (``lock`` not
  applicable in that checkout). ``signoff run ... --only lock`` in the main
  checkout at ``381193d`` passed for ``vdv`` (3 of 3) and ``vdv_eco`` (2
  of 2).
