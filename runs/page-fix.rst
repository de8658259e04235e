Page fix on the layout of release 1.0
=====================================

The page fix (*Variable-data print verifier specification*, sections Passed
pages and Page fix) was carried into the final database of release 1.0 by
``make fix THREADS=8``, the edit round with the scripts of project commit
``cad8fda`` and the repair round with those of ``c9674aa`` (22 December,
06:22 to 07:30), in a build folder that holds the layout of release 1.0 as
the clean-clone build of ``7ea5304`` made it. The start check compared that layout with release 1.0's by
content::

   final.odb: OK
   final.def: OK
   final.v: OK
   scan_chains.txt: OK

The fixed RTL was synthesized as the base was (71 s), and its netlist is the
reference of the equivalence proofs.

.. image:: page-fix.png
   :width: 640
   :alt: the rows around the fix in the fetcher and tracker: the fix's gates and flip-flop in red, the diode and buffers added for them in orange, other cells grey

The picture (``make fix-image``) shows a 620 x 196 um window over the
fetcher and the tracker. The cluster in the middle is the passed flag's
flip-flop with its gates beside ``u_fetch.has_page``, the gate on the left
forms the take beside the take counter, and the row of gates at the bottom
right sits beside the tracker's eight ``free_fetch`` registers.

Edit round
----------

The edits added 20 gates and the flip-flop, which was stitched into chain 2
between ``u_fetch.has_page`` and ``u_fetch.arm_own``. Legalization with
every start cell locked moved the flip-flop 13.2 um and no gate more than
5.9 um. The round's lines::

   page fix: u_fetch.page_passed$_DFF_PN0_ scanned between u_fetch.has_page$_DFFE_PN0P_ and u_fetch.arm_own$_DFF_PN0_
   route eco: cells added 21, resized 0, moved 0, removed 0; nets touched 82 (41 with wires over changed cells), nets to route 82
   route eco round: cells added 37, resized 0, moved 0, removed 0; nets rerouted 112; drc per pass 237 32 20 2 2 0 | 216 35 28 0; antenna rounds 1, antenna nets 0

The first detailed route left one antenna violation, on the take's net
(met3 side area ratio 408 against 400), and the repair put in 16 diodes:
one on that net, three on start nets rerouted beside new cells, and twelve on
clock leaf nets whose wires over new cells were taken up. The edited layout
then missed the slew limit at ss on the take's net (2.35 ns against 0.75 at
``page_fix_take/X``, a ``xor2_1`` driving about 300 um and its diode), and
setup at ss fell from +1.813 to +1.706 ns on the same net.

Repair round
------------

The repair round left every start cell and every net but the fix's 40 nets
untouched::

   page fix repair: 21 cells, 1 diodes and 40 nets of the fix free, 111662 cells and 59870 nets kept
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0039] Resized 2 instances.
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   route eco round: cells added 2, resized 2, moved 0, removed 0; nets rerouted 16; drc per pass 62 0; antenna rounds 0, antenna nets 0

Both resized cells are the fix's own. The touch count against release 1.0::

   touch count: 63530 base instances, fill and tap cells left out
   touch count: added 39, removed 0, resized 0, moved 0
   touch count: 39 touched, 0.06% of the base, budget 84
   touch count: 0 clock-tree cells touched
   touch count: PASS

Timing
------

Each database was extracted with the kit's rules at each corner and timed in
every mode (``eco/timing.tcl``, at 11.904 ns). Worst slack in ns:

.. list-table::
   :header-rows: 1

   * - mode and check
     - corner
     - release 1.0
     - edit round
     - repair round
   * - func setup
     - ss
     - +1.813
     - +1.706
     - +1.814
   * - func setup
     - tt
     - +3.938
     - +3.938
     - +3.938
   * - func setup
     - ff
     - +4.631
     - +4.631
     - +4.631
   * - func hold
     - ss, tt, ff
     - +0.194, +0.102, +0.050
     - +0.194, +0.102, +0.050
     - +0.194, +0.102, +0.050
   * - capture and shift setup
     - ss, tt, ff
     - +14.108, +17.143, +17.836
     - the same
     - the same
   * - capture and shift hold
     - ss, tt, ff
     - +0.194, +0.102, +0.050
     - the same
     - the same
   * - pins over a slew, capacitance or fanout limit
     - ss, tt, ff
     - 0, 0, 0
     - 14, 13, 4
     - 0, 0, 0

No endpoint fails in any mode at any corner, before or after the rounds.

Proofs
------

A trial database with the edits alone, unrouted, passed ``equiv`` (6 of 6,
against the resynthesized fixed RTL), ``rtl`` (6 of 6, against the fixed
RTL) and ``frozen`` (7 of 7, the new flip-flop allowed as the clock tree's
one change). On the routed edit round, ``make fix-equiv`` passed ``equiv``
6 of 6 and ``rtl`` 6 of 6. The repair round is proved by the sign-off run.

Bench case for a held read of the passed page
---------------------------------------------

A hand mutant of the fixed RTL that takes ``has_page`` in place of the held
page in ``u_fetch.fetch_on_scan`` passed every bench run. The flag differs
only when the fetcher's page has been passed, its number has come round
again with the scan one page beyond it, and a read burst of its started
line is still to be issued. The fetcher then still counts as rendering, and
the mutant holds back a base that the passed-page rule takes at once.

The case ``wrap_read_stall``, chained onto the drift run, makes that state.
The bench's memory holds the first run burst of the anchor page's last line
while blank pages carry the page count round, the base for the page after
page 256 is armed within that page's first line, and the case expects it
to be taken at once (``STATUS.NEXT_TAKEN``, ``COMMAND.NEXT_ARMED``,
``CUR_BASE``). The held read is then released, the anchor's started line
must be read to its end, and the next page is compared against the model.
The case checks its own stimulus: the held burst heads the read queue and
the line's last run word is still to be requested when the numbers come
round.

On the fixed RTL the bench check passed 16 of 16 (``signoff run --only
bench``), with the line::

   CASE wrap_read_stall PASS in 27554 cycles

With the mutant written into the patch's line, ``make fix-source`` and the
same check failed the drift run alone (15 of 16 items passed)::

   fail run/test=drift,then=wrap_core_reset,wrap_read_stall: BENCH FAIL STATUS.NEXT_TAKEN for the next page's base while a read of the passed anchor is held: got 0 (0x0), expected 1 (0x1)

The case adds 27,553 cycles to the drift run, about 0.3 s of wall time.

Attempts that failed
--------------------

* The first edit run followed a draft of the rule that gated the tracker's
  page-table hit with the fetcher's page. A review of the rule showed that
  the older entry can belong to any earlier take and is found again after
  the next take (design review R29), so the RTL drops both entries with the
  passed flag instead, and the run was stopped.
* Gates placed at the middle of their nets' pins stood up to 100 um from the
  flip-flops they feed, and the long wire to ``free_fetch[3]`` broke the
  antenna ratio. Each gate ahead of a D pin is now placed beside its
  flip-flop.
* A net and a cell shared each name (``page_fix_live``), which the written
  netlist cannot hold: Yosys stopped on it in the sign-off command's
  ``equiv`` and ``frozen``. The fix's nets now take a suffix.
* The flip-flop at size 1 drove its ten loads at 0.90 ns at ss, over the
  0.75 ns limit. It now takes ``has_page``'s size 2.
* The first repair round stopped with RSZ-3006, because the buffer that it
  put on the take's net would have moved a diode that was kept untouched.
  The diodes on the fix's nets are now free as well.

Not checked here
----------------

The picture shows cells only, not wires. The twelve diodes on clock leaf
nets are new loads of the clock tree, which the sign-off command's
``frozen`` check judges.
