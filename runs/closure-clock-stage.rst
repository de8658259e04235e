Clock stage on the bit-order placement
======================================

The flow as committed places each bus's pins in bit order, so its placement
differs from the baseline's. This record covers the first clock stage on
that placement: a change to the macro tree, a crash of ``repair_design``
after the tree, and its cause. All runs used the placement of the committed
flow, built once in the main build folder (``scanned.odb``), and the
installed OpenROAD.

Macro tree
----------

The tree builder puts the 16 SRAM clock pins and the 95 clock-gate inputs
on a tree of their own (``Clock net "clk" for macros has 111 sinks``). Left
to its defaults it clusters them in groups of up to 4 within 1,366 um,
which leaves 28 sinks. The H-tree then stops after one level, because each
half holds no more than 15 sinks, so each level-one net drives 14 cluster
buffers across half the die::

   [INFO CTS-0204] A clustering solution was found from clustering size of 4 and clustering diameter of 1366.
   [INFO CTS-0019]  Total number of sinks after clustering: 28.
   [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.

These are the nets that carried every slew miss of the baseline and of the
hold-margin layout. Three settings were built on the same placement up to
the tree and compared on placement estimates. The distance is from the
driver to its farthest load.

.. list-table::
   :header-rows: 1

   * - macro clustering
     - sinks after clustering
     - levels
     - longest net of the macro tree
     - SRAM pins from the mean at ss, before balancing
   * - default (4, 1,366 um)
     - 28
     - 1
     - 14 loads, 1,818 um
     - -1.489 to -0.843 ns
   * - 4 within 300 um
     - 42
     - 2
     - 11 loads, 1,757 um
     - -1.583 to -0.708 ns
   * - 2 within 100 um
     - 65
     - 3
     - 7 loads, 1,448 um
     - -1.486 to -0.564 ns

Pairs within 100 um halve the loads of the worst net and shorten it by a
fifth, and the flow now uses them (``d6a3b35``). The SRAM pins stay early
before the balancing rounds in every setting, and those rounds delay them
as before. Whether the shorter nets route without slew misses is judged on
the routed database below.

Crash after the tree
--------------------

With either the default or the new clustering, the clock stage ended in a
segmentation fault inside ``repair_design``, right after its first line of
progress. A run under the debugger gave a stack of 34,900 frames of
``sta::Levelize::visit`` below ``Resizer::repairDesign``, and the same
fault followed from the database written just before the repair, in a
session of its own. The timing graph of that database has no loop
(``sta::report_loops`` prints none) and its deepest level is 710, so a path
that deep had to be growing during the repair. With a 1 GB stack the repair
ran for more than 35 minutes, still in levelization, while the whole clock
stage of the baseline took 15.

The levelization trace (``sta::set_debug levelize 2``) showed where. Within
a minute of the repair's start, one net had been levelized 4,387 times,
each time one repeater longer::

   levelize: relevelize from _70732_/Y
   levelize: set level _70732_/Y 380
   ...
   levelize: set level u_track.u_lookup.high_less[1]$_DFF_PN0_/D 9153

The net runs 10 um from ``_70732_``, an ``a2111oi_1``, to the D pin of a
register. At ss that cell's output transition is 0.467 ns into 2.5 fF (its
Liberty table), above the repair's target of 0.375 ns, the 0.75 ns limit
less the 50% slew margin. A repeater cannot lower the driver's own edge,
and ``repair_design`` went on adding them. The baseline's placement had no
``a2111oi_1``, and the installed OpenROAD ran its clock stage through as
before (6,055 cells resized and 1,477 buffers, the same figures as its
first run). On the database written before the repair, upsizing the two
``a2111oi_1`` cells to ``a2111oi_2`` and keeping the cell out let
``repair_design`` finish: 6,671 slew misses found, 1,466 buffers in 1,070
nets.

The flow now upsizes ``a2111oi_0`` and ``a2111oi_1`` cells before the
repairs of the clock stage, and keeps both out of the clock stage, the
global route and the ECO stage (``flow/scripts/weak_drivers.tcl``,
``daeb360``). The placement stages keep them, since their repairs ran
through. Three steps taken before the cause was found stay in the history
and were taken back: removing emptied leaf buffers (none was emptied), a
split of the stage into two sessions (the fresh session crashed too) and a
1 GB stack for openroad, so that a runaway fails fast again.

Results
-------

The committed flow of ``651e019`` then ran from the clock stage to GDS in
the main build folder, at 12 threads
(``make final THREADS=12``). The figures below are the flow's own: placement
estimates after the tree, the global-route estimate, and on the routed
database the flow's extraction with the platform's nominal rules, read by
the first ECO round before its edits. The sign-off command has not run on
this layout.

.. list-table::
   :header-rows: 1

   * - item
     - hold-margin layout (``454dfa1``)
     - this run (``651e019``)
   * - setup after the tree's repairs, ss
     - +1.673 ns
     - +1.697 ns
   * - setup at global route, ss
     - +1.870 ns after hold and antenna repair
     - +1.380 ns, +1.452 ns after hold and antenna repair
   * - hold after global route, ss and ff
     -
     - +0.304 and +0.049 ns
   * - global-route overflow
     - 0 (30 passes)
     - 0
   * - detailed route
     -
     - 0 violations after 9 passes (30 min 46 s), 0 after the antenna round
   * - antenna nets after the antenna round
     - 3
     - 3
   * - routed setup and hold (flow extraction)
     - +2.221 ns
     - +1.900 ns, hold +0.253 ns at ss and +0.007 ns at ff
   * - SRAM clock pins from the mean, ss
     - 8 late, up to +1.258 ns
     - -0.384 to -0.254 ns, none outside 0.5 ns
   * - clock nets over the slew limit, ss
     - 2 level-one nets, worst 2.808 ns (sign-off)
     - 1 net (``clknet_3_0_0_clk``), 16 pins, worst 0.82 ns

The two rounds of the routed ECO stage then ran in the same make. Round 1
split ``clknet_3_0_0_clk`` into five groups with seven delay buffers, added
56 cells, rerouted 146 nets (router violations 269, 21, 11, 0, and after its
antenna round 306, 28, 36, 0) and left no antenna net. Round 2 found nothing
to do. The final stage read:

.. list-table::
   :header-rows: 1

   * - item
     - routed, before the rounds
     - final
   * - setup, ss
     - +1.900 ns
     - +1.901 ns
   * - hold, ss and ff
     - +0.253 and +0.007 ns
     - +0.283 and +0.050 ns
   * - slew, capacitance and fanout misses (ss and ff)
     - 16 pins on one net
     - 0
   * - port registers outside the window
     - 0
     - 0
   * - SRAM clock pins from the mean, ss
     - -0.384 to -0.254 ns
     - -0.539 to -0.238 ns, 2 outside 0.5 ns
   * - antenna nets
     - 3
     - 0

The split brought the SRAM pins of that row forward, and the delay taken
back, to half a stage on the mean of each group, left two of them 0.039 ns
outside the window at ss. The routed check (``make check-routed``, with the
kit's RC) agrees: every check passes except those two pins::

   FAIL  u_ring.u_ram\[2\].u_line_ram.u_sram/clk1 slow -0.520 ns from the registers' mean (window 0.500)
   FAIL  u_ring.u_ram\[3\].u_line_ram.u_sram/clk0 slow -0.539 ns from the registers' mean (window 0.500)
   pass  switching limited pins within 0.10 ns at the slow corner, worst 0.067 ns (0 over: )
   routed check: 2 failed

No instance sits in the notch, all 16 SRAM clock pins are within the window
at ff, and the 144 switching SRAM inputs are within 0.067 ns of each other.
The take-back has to aim at the window for SRAM pins rather than at the
group's mean, in both directions.

.. image:: closure-clock-stage.png
   :width: 640

The level-one nets no longer span half the die, and the one slow net is the
level-three net that carries the SRAM delay buffers of one row. The figures
of the hold-margin layout in the first column are those of its record. Its
global-route and routed setup were read with the port budgets of bare
wires, about 0.5 ns better than the budgets this run reads, and its slew
figure is the sign-off command's, on the kit's RC rather than the nominal
rules, so those rows compare only roughly.

SRAM clock pins aimed at the middle of the window
-------------------------------------------------

Commits ``2a3fd19`` and ``892e36d`` change the take-back in
flow/scripts/eco_electrical.tcl. After the split, every load of the split
net is traced to the SRAM clock pins below it. A group above SRAM clock pins
now gets delay buffers until the mean offset of those pins from the
registers' mean, at the slow corner, is within half a stage of zero, and
stops before any of them would pass the window. A group above no SRAM pin
keeps the old rule, half a stage on its own mean shift. The old rule that a
group above a late pin keeps its whole gain falls out of this: such a
group's pins are already at or past zero, so it gets no buffer.

Run: ``make final THREADS=12`` from the routed database of ``651e019``
(only the ECO rounds and the stages after them were redone, since nothing
else in their inputs changed), in the main build folder, 05:58 to 06:46.
Round 1 took 23 minutes and round 2 11. The round-1 log gives each group::

   clock net clknet_3_0_0_clk: 1 loads from port_delay_1_4018611/A, 2 delay buffers, sram clock pins u_ring.u_ram\[2\].u_line_ram.u_sram/clk0 at -0.071 ns from the mean
   clock net clknet_3_0_0_clk: 2 loads from clkbuf_leaf_60_clk/A, 3 delay buffers, sram clock pins u_ring.u_ram\[1\].u_line_ram.u_sram/clk1 u_ring.u_ram\[3\].u_line_ram.u_sram/clk1 at -0.002 +0.001 ns from the mean
   clock net clknet_3_0_0_clk: 7 loads from ANTENNA_2465/DIODE, 4 delay buffers, sram clock pins u_ring.u_ram\[2\].u_line_ram.u_sram/clk1 u_ring.u_ram\[3\].u_line_ram.u_sram/clk0 at +0.006 -0.009 ns from the mean
   clock net clknet_3_0_0_clk: 1 loads from port_delay_1_3618607/A, 3 delay buffers, sram clock pins u_ring.u_ram\[0\].u_line_ram.u_sram/clk0 at -0.056 ns from the mean
   clock net clknet_3_0_0_clk: 4 loads from ANTENNA_2617/DIODE, 4 delay buffers, sram clock pins u_ring.u_ram\[0\].u_line_ram.u_sram/clk1 u_ring.u_ram\[1\].u_line_ram.u_sram/clk0 at -0.166 -0.024 ns from the mean
   clock nets split: 1, delay buffers 16
   route eco round: cells added 65, resized 0, moved 0, removed 0; nets rerouted 157; drc per pass 285 68 10 0 | 314 26 31 0; antenna rounds 1, antenna nets 0

Hold repair in round 1 added 22 buffers (worst 0.007 to 0.052 ns at its
margin); round 2 found no slow net and added one hold buffer, routed to 0
violations in three passes.

.. list-table::
   :header-rows: 1

   * - figure (flow extraction, nominal RC)
     - group-mean take-back (``651e019``)
     - take-back to mid-window (``892e36d``)
   * - delay buffers of the split
     - 7
     - 16
   * - setup at ss, final
     - +1.901 ns
     - +1.901 ns
   * - hold at ss and ff, final
     - +0.283 and +0.050 ns
     - +0.283 and +0.052 ns
   * - slew, capacitance and fanout misses
     - 0
     - 0
   * - port registers outside the window
     - 0
     - 0
   * - SRAM clock pins from the mean, ss
     - -0.539 to -0.238 ns, 2 outside 0.5 ns
     - -0.351 to +0.158 ns, 0 outside
   * - SRAM clock pins from the mean, ff
     - -0.220 to -0.111 ns
     - -0.137 to +0.028 ns
   * - antenna nets, detailed-route violations
     - 0, 0
     - 0, 0

The routed check on the new final database (``make check-routed``, kit RC,
3 minutes) passes every item::

   pass  u_ring.u_ram\[1\].u_line_ram.u_sram/clk0 slow +0.158 ns from the registers' mean (window 0.500)
   pass  u_ring.u_ram\[2\].u_line_ram.u_sram/clk0 slow -0.200 ns from the registers' mean (window 0.500)
   pass  u_ring.u_ram\[7\].u_line_ram.u_sram/clk1 slow -0.351 ns from the registers' mean (window 0.500)
   routed check: all passed

The eight pins below the split net now lie between -0.200 and +0.158 ns at
ss. The other eight, on SRAMs 4 to 7, were not under a slow net and keep
the tree's -0.261 to -0.351 ns. The picture above is drawn from this final
database.
