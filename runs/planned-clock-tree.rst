Planned clock tree and power recovery
=====================================

Release 1.2 is a new layout of release 1.1's function with a planned clock
tree and at least 5% less power (specification, sections Power and Clock
tree). Both levers that the power budget names were built: gates on the
SRAM ports (RTL) and a tree of the project's own. Three layouts were routed
from the folded sources with the SRAM port gates, each with a different
tree, and a fourth (the third with its crossing change undone and two
repairs added) stopped in its first routed eco round. Every layout was built by ``make final
THREADS=8`` from synthesis in a build folder of its own, and its clock
figures come from ``make clock-report`` on its final database with the
kit's extraction. Release 1.1's figures are from its release make
(``11c2313``).

SRAM port gates
---------------

``vdv_line_ram`` clocks each SRAM port through a ``vdv_clock_gate`` enabled
by the port's write or read select. The kit's Verilog model of the macro
sets ``dout1`` unknown after every rising ``clk1`` edge and loads it at the
falling edge of a selected cycle only, so with the clock stopped ``dout1``
holds the last word read. ``signoff run --only lock,design,bench,coverage,mutants``
on the gated RTL (clone of ``00e3972`` with the change): bench 16 of 16,
lines 99.869%, branches 99.662% (both as before), mutants 29 of 30 and
control 20 of 20. The survivor is mutant 14, the enable of
``u_ring.u_ram[3]``'s read gate stuck at 1. It only clocks that port in every
cycle again, as release 1.1 did, so no output of the block can show it, and
the locked testbench has no power check. It is listed as a weakness.

Clock report
------------

``make clock-report`` on release 1.1's final database (release make of
``11c2313``, with its ``final_*.spef``) gave every figure within 0.1 ps of
that make's sign-off report: ``clk`` mean 4.1428 ns and spread 1.4842 ns
at ss, ``hclk`` 2.3329 ns, worst register clock pin 145.71 ps at tt and
hold +0.0502 ns at ff. It failed five rows against the release 1.2 targets.
Release 1.1's tree stage (``make clock-report-cts`` on its ``cts.odb``) gave
the routed-to-estimated ratios that the report applies at the tree stage:
0.943 for the ``clk`` mean at ss and 1.076 for its spread. For the clock-pin
transition the ratio (0.51 at ss) reflects the routed eco rounds' clock-pin
repair more than the estimate, as the script says.

The fault ``late_sram_clock_driver`` (tests/faults/late_sram_clock_driver.tcl)
swaps the buffer in front of ``u_ring.u_ram[0]``'s read clock for a delay
cell. On a copy of release 1.1's database the row "SRAM clock pins,
furthest from clk mean" went from pass (0.282 ns at ss) to FAIL (1.063 ns),
and the hold rows failed too. Missing files, a missing figure and an
unreadable line each made scripts/clock_figures.py exit 2. The fault is not
yet a ``[[fault]]`` of the sign-off configuration, since the report still
fails on release 1.2's layouts.

Layouts
-------

Layout 1 (commit ``654d899``)
  Leaves, branches and gate drivers by the project's builder, the top by
  the tree builder (TritonCTS) over the gates and free branches, and
  ``clkbuf_4`` delay cells in front of each early branch at the clock tree
  stage. At the tree stage the estimate gave a mean of 4.866 ns at ss from
  4.667 to 5.105 ns. After routing the spread grew to 0.762 ns, because the
  delay cells were placed on estimates.

Layout 2 (a clone of ``654d899`` with the changes later committed in
``cb14bd0``, without that commit's crossing box and even repeater spacing)
  The trace of layout 1's latest register showed four TritonCTS levels of
  0.5 to 0.8 ns between the pin and the gates, with fan-outs of 3 to 11
  over long wires. The top was replaced by lines of repeaters (one every
  1,100 um) from heads beside the pin buffer to 67 taps, and the delay
  cells by chains from six cells. The first routed eco round rebalanced the
  branches on the extracted wires. Tried first on layout 1's routed
  database it took 185 delay cells out and put 33 in; on layout 2's own
  routed database it took one out and put 207 in.

Layout 3 (``cb14bd0`` and ``a5d4763``)
  Layout 2's unpadded, latest branches were all behind the crossing's three
  core-clock gates (shadow, staging, held status), 2.1 to 2.5 mm from
  ``clk`` beside the fabric pins. Their 615 cells were drawn into a 300 x
  300 um box at (900, 1,350) um after global placement (the placer's region
  diverged, GPL-0304). The tree stage's latest register moved only from
  4.263 to 4.214 ns (estimate), and global routing overflowed in 924 gcells
  around the box (``u_track.u_argmin`` and the moved leaves). The layout
  was stopped there and the box taken out again (``2b741ff``).

Layout 4 (``f0084d8``)
  Layout 2's scripts with repeaters evenly spaced, branch rebalancing in
  the first routed eco round only, and scan_en and test_mode repaired in the
  routed rounds. Global routing had no overflow, and on the routed
  extraction the first eco round found the latest register at 4.682 ns and
  the latest branch without delay cells at 3.982 ns (layout 2: 4.287 and
  4.125 ns), took 95 delay cells out and put 189 in. The repair of
  ``scan_en`` resized 34 cells, moved 23 and removed 38. That round's
  detailed route then lost pin access points (DRT-1231) on four pins in
  turn, two reset pins and ``u_ring.u_ram[4]``'s ``din0[5]`` and ``din0[6]``,
  and stopped after four attempts. The limit was raised to eight
  (``fb936eb``) and the round run again from the same routed database.
  The second run lost access points on the same four pins and then on
  ``din0[10]`` of the same SRAM, a new SRAM data pin on each attempt, so it
  was stopped during its sixth attempt as not converging. Layout 4 has no
  final database. The SRAM data pins of ``u_ring.u_ram[4]`` sit beside its
  port gates, which the ``scan_en`` repair rebuffered, and that repair is
  the likely cause; it was not confirmed.

Clock figures
-------------

.. list-table:: Routed clock figures at ss unless named (``make clock-report``)
   :header-rows: 1

   * - figure
     - target
     - release 1.1
     - layout 1
     - layout 2
   * - ``clk`` mean insertion
     - at most 3.0 ns
     - 4.143
     - 4.609
     - 4.096
   * - ``clk`` earliest to latest
     - at most 0.50 ns
     - 1.484
     - 0.765
     - 0.343
   * - ``hclk`` mean insertion
     - at most 1.5 ns
     - 2.333
     - 2.382
     - 2.031
   * - ``hclk`` earliest to latest
     - at most 0.30 ns
     - 0.667
     - 0.355
     - 0.226
   * - worst register clock pin at tt
     - at most 130 ps
     - 145.7
     - 107.1
     - 105.7
   * - SRAM clock pins, furthest from the mean
     - within 0.5 ns
     - 0.282
     - 0.251
     - 0.116
   * - ``clk`` port registers, furthest from the mean
     - within 0.5 ns
     - 0.377
     - 0.267
     - 0.105
   * - hold, every mode, at ff
     - at least +0.05 ns
     - 0.050
     - 0.050
     - 0.023

Layout 2 is the best of the three on every clock figure but hold. Its mean
insertion misses the target by 1.1 ns, and ``hclk``'s by 0.53 ns. The
specification's floor (section Clock tree) puts the ``clk`` mean near 3.2 ns
for ideal loads, and layout 2's latest branches carry about 0.8 ns more
than that: the heads and lines (0.4 to 0.6 ns a stage, with the first
repeaters of many lines stacked where the lines turn north), and the gate,
its driver and the branch below each tap.

.. figure:: planned-clock-tree-1.png
   :width: 100%

   Layout 1's tree (``make final``'s clock tree picture): pin buffers, the
   tree builder's upper levels, gates, gate drivers, branches and leaves.

.. figure:: planned-clock-tree-2.png
   :width: 100%

   Layout 2's tree: heads beside the ``clk`` pin, lines of repeaters to the
   taps, and the gated subtrees below them.

.. figure:: planned-clock-tree-layout-2.png
   :width: 100%

   Layout 2's final layout, cells coloured by unit.

Power
-----

.. list-table:: Sign-off power on the locked workload at 84 MHz, mW
   :header-rows: 1

   * - group
     - release 1.1
     - layout 1
     - layout 2
   * - total (``power_mw``, goal at most 139.7)
     - 147.03
     - 107.18
     - 113.85
   * - internal
     - 74.79
     - 37.51
     - 40.07
   * - switching
     - 24.10
     - 21.52
     - 25.64
   * - leakage
     - 0.14
     - 0.14
     - 0.14
   * - clock
     - 24.97
     - 20.53
     - 27.17
   * - sequential
     - 20.96
     - 20.92
     - 20.91
   * - combinational
     - 15.83
     - 14.86
     - 14.91
   * - macro (48 mW of it the limits' fixed share)
     - 85.28
     - 50.86
     - 50.86

Layout 1's figures are from ``signoff run signoff/vdv.toml --only power``
on its final database, layout 2's from its full sign-off run below. The
SRAM port gates take 34.41 mW off the macro group, as the budget expected
(34.30 mW). The tree saved 4.43 mW in layout 1 and cost 2.20 mW more than
release 1.1's in layout 2, whose 67 lines run side by side from the pin
where a shared trunk would do, and whose 1,025 delay cells (838
``clkbuf_4``) toggle with their branches. Both layouts meet the power goal
of 139.7 mW.

Sign-off run of layout 2
------------------------

``signoff run signoff/vdv.toml -j 4`` in layout 2's clone, without the
hand-off views (so ``rebuilt`` had no built pin order) and without
``--record``: SIGNOFF FAIL, 29 passed, failed ``electrical``, ``rebuilt``
and ``record``, ``frozen`` and ``levels`` not applicable.

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
         fail slew/func/ss_100C_1v60: 12 pins over; worst u_ring.u_ram[4].u_line_ram.u_read_gate.u_gate/SCE 0.9041 ns (at most 0.75)
   PASS  goals        3 of 3 items passed
   FAIL  record       13 of 17 items passed
         fail power_mw: 113.85, recorded as 147.03 (within 2.94)
   figures: synth_cells=48855 power_mw=113.85 setup_slack_ns=1.5738 hold_slack_ns=0.023033

DRC, LVS, antennas, IR drop (0.282%), bench, gate-level simulation,
equivalence, crossings, coverage, mutants and faults passed. The slew
misses are on ``scan_en``'s routed branches to the new SRAM port gates,
which the routed eco rounds did not repair while case analysis held the pin
(fixed in ``f0084d8``). ``record`` compares with release 1.1's figures in
runs/signoff.csv and fails by design until a release 1.2 layout is
recorded.

Findings
--------

* The incremental global route of the routed eco rounds wrote its
  congestion report under a garbled file name in the checkout's root, so
  the rounds' check for an overflowing incremental route could not fail.
  Layout 1's first round ended its incremental route with congestion
  (GRT-0115, one gcell over by one track), and the
  detailed route then finished with no violation. The rounds now read the
  router's log (``cb14bd0``) and report the congestion; the gate stays the
  detailed route's violation count.
* At the tree stage only the estimates are balanced. Routed spread came out
  1.7 times the estimate in layout 1 (0.762 against 0.438 ns), which the first routed eco round's
  rebalancing brought to 0.343 ns in layout 2.

Not run: a release make, the hand-off views and the 87.5 MHz revision's
rounds on any release 1.2 layout.
