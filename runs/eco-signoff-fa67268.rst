Sign-off run of the 87.5 MHz revision on the base of flow fa67268
=================================================================

``make signoff-eco THREADS=6`` at project commit ``fa67268``, in the same
build folder as the base's sign-off run and beside it, 14:56 to 17:12:
two ECO rounds on the base's final database (record `Clock-pin slew at tt
and port skew in the ECO rounds <closure-tt-clock-pins.rst>`_), the last
round's GDS, the equivalence runs of round 1, the revision's hand-off views
and the sign-off command with ``--record`` on round 2. Its figures are in
runs/signoff.csv under ``vdv_eco``. The ECO rounds now read the typical
corner as well, from the base's STAGE_typical.spef.

The rounds
----------

Each round times the ``func`` mode at 11.428 ns (``vdv_eco_func.sdc``),
runs setup repair with a 0.2 ns margin and then hold repair, and leaves
the clock tree alone. Neither round found anything to repair::

   before the round slow: setup wns 1.813 tns 0.000, hold wns 0.194 tns 0.000
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   route eco round: cells added 0, resized 0, moved 0, removed 0; nets rerouted 0; drc per pass 0; antenna rounds 0, antenna nets 0

(the first line is read with the base's constraints before the round's
own). The touch count of round 2::

   touch count: 63530 base instances, fill and tap cells left out
   touch count: added 0, removed 0, resized 0, moved 0
   touch count: 0 touched, 0.00% of the base, limit 1905 (3.0%)
   touch count: 0 clock-tree cells touched

The project's own timing of round 2 on the kit's extraction for each
corner, func mode at 11.428 ns: setup +1.552 ns at ss, +3.700 at tt and
+4.393 at ff, hold +0.194, +0.102 and +0.050 ns; capture and shift are met
at every corner. The equivalence and RTL checks of the sign-off command on
round 1's netlist passed (6 of 6 items each).

Verdict
-------

Every check passed, and the run still ended in SIGNOFF FAIL because four
pending rows had nothing failing under them any more::

   FAIL  power        4 of 5 items passed
           fail pending/period/clk: nothing fails under the pending row vdv_eco:power:period/clk: remove the row
   FAIL  ir           2 of 3 items passed
           fail pending/run: nothing fails under the pending row vdv_eco:ir:run: remove the row
   FAIL  electrical   28 of 29 items passed
           fail pending/*: nothing fails under the pending row vdv_eco:electrical:*: remove the row
   FAIL  clocks       24 of 25 items passed
           fail pending/slew/*/tt_025C_1v80: nothing fails under the pending row vdv_eco:clocks:slew/*/tt_025C_1v80: remove the row
   PASS  faults       2 of 2 items passed
   SIGNOFF FAIL vdv_eco (not signed off): 27 passed; failed: power, ir, clocks, electrical; not applicable: rebuilt, levels, record

The rows are removed. No complete run has been made without them, so the
revision is not yet signed off.

.. list-table:: ECO revision, sign-off runs
   :header-rows: 1

   * - figure
     - base of ``892e36d``
     - base of ``fa67268``
   * - setup at 11.428 ns, func, ss
     - +1.561 ns
     - +1.561 ns (``rec_ready`` to ``u_compare.u_fifo.held[4]``)
   * - hold, func, ff
     - +0.050 ns
     - +0.050 ns
   * - power on the workload, tt
     - failed, the workload ran at 11.904 ns
     - 151.1 mW at 11.428 ns
   * - static IR drop, VPWR and VGND
     - not run, no power figure
     - 0.374% and 0.348%
   * - slew misses at ss
     - 28, the base's
     - 0
   * - register clock pins over 150 ps at tt
     - 18, the base's
     - 0, worst 145.71 ps
   * - port registers, worst at ss
     - 0.375 ns
     - 0.377 ns, 0 of 176 over
   * - touched instances
     - 0 of 63,431
     - 0 of 63,530 (limit 1,905)

The power check now reads the workload at the revision's own period
(``test=workload +period_ns=11.428``), and the IR-drop check follows it.
``frozen`` passed 6 of 6 (ports, logic, clock tree, pins, pin order and
outline unchanged against the base), the goals 4 of 4 (period 11.428 ns,
touch 0%, outline, line cycles), and both ECO faults were caught (a touched
clock-tree cell, and 4% of the base moved). DRC, LVS, routing, antennas,
equivalence, crossings, the bench, gate-level simulation, coverage and
mutants passed as in the base's run. Its figures are the ``vdv_eco`` rows
of runs/signoff.csv.
