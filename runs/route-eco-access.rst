Routed eco rounds on a clean checkout
=====================================

``make signoff`` on a clean checkout of ``0eec446`` stops in the base's
first routed eco round (``build/flow/route_eco_1.odb``): the detailed route
loses the access point of one pin after another (DRT-1231), and the stage
gives up. No sign-off of ``vdv`` or ``vdv_eco`` follows. This record gives
the runs made on this machine to find the cause, what they showed, and what
is still open. Every run used 8 threads unless it says otherwise.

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

Findings
--------

* The round's placement is illegal. ``check_placement`` on run A's
  database fails on 23 overlaps, each a delay cell on top of the branch
  buffer that it drives (``clk_pad_clk_branch_core_3_2`` over
  ``clk_branch_core_3``, and so on). The routed database passes. The
  rebalancing takes delay cells out and adds new ones beside their branch
  under freed names, and a new cell that has the name and master of a
  removed one was counted as unchanged, so it was locked where it was
  created and never legalized. These are the round's 23 moved cells. The
  round checks placement only after routing, so its detailed routes ran on
  the overlaps. ``settle_changes`` now counts a cell as unchanged only with
  its master, place and orientation as before.
* The overlaps are not the only cause. Probe e1 has no rebalancing and a
  legal placement, and its whole-block route still stalls in the FIFO
  region, and every variant loses the same two reset pins. In run A's
  database no cell within 5 um of either flip-flop, in its own row or the
  rows above and below, was added, resized or moved by the round.
* The whole-block route itself works: on the routed database without
  edits it ends clean (probe e4). What the round adds, even the hold
  buffers alone (probe e1), is what the router cannot fit over the fetch
  FIFO.
* The pins that the router names differ between machines: the report that
  this run answers names ``u_ring.u_ram[4]``'s ``din0[3]``, layout 4's
  first run named reset pins and ``din0`` pins of the same SRAM, and this
  machine's runs name two reset pins. Why they differ was not examined.

.. figure:: route-eco-stall.png
   :width: 100%

   Run A's database as the stage left it, cells coloured by unit and each
   router violation a red square: most lie over the fetch FIFO (red cells)
   by the top edge. Drawn by ``BUILD=... LAYOUT_STAGE=route_eco_1_failed
   LAYOUT_DRC=route_eco_1_drc.rpt LAYOUT_PNG=runs/route-eco-stall.png
   klayout -b -r flow/scripts/layout_image.py`` from a DEF written from
   ``route_eco_1_failed.odb``.

Open
----

``make signoff`` on main still does not reach a final database. The fix of
the round's locking has not been through a detailed route. Not run: the
second routed round, the final stage, either sign-off run and the 87.5 MHz
revision's rounds.
