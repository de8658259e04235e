Sign-off run of the 87.5 MHz revision on the base of flow 892e36d
=================================================================

``make signoff-eco THREADS=7`` at project commit ``f5e269e`` (with the
Makefile of ``a386370``), in the main build folder, beside the base's own
sign-off run. It took 173 minutes: two ECO rounds on the base's final
database, the last round's GDS and extraction, the equivalence runs of
round 1, the revision's hand-off views and the sign-off command with
``--record`` on round 2. Its figures are in runs/signoff.csv under
``vdv_eco``.

The rounds
----------

Each round reads the base's database and the flow's SPEF, times the
``func`` mode at 11.428 ns (``vdv_eco_func.sdc``) and runs setup repair
with a 0.2 ns margin, then hold repair. Neither round found anything to
repair::

   before the round slow: setup wns 1.901 tns 0.000, hold wns 0.283 tns 0.000
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   route eco round: cells added 0, resized 0, moved 0, removed 0; nets rerouted 0; drc per pass 0; antenna rounds 0, antenna nets 0

(the first line is read with the base's constraints before the round's
own). The touch count of round 2 (``eco/touch_count.tcl``)::

   touch count: 63431 base instances, fill and tap cells left out
   touch count: 0 touched, 0.00% of the base, limit 1902 (3.0%)
   touch count: 0 clock-tree cells touched

The project's own timing of round 2 on the kit's per-corner extraction
(``eco/timing.tcl``), func mode: setup +1.551 ns at ss, +3.699 at tt,
+4.392 at ff; hold +0.276, +0.112 and +0.049 ns; capture and shift met at
every corner. The base's setup slack of +1.823 ns at 11.904 ns leaves the
revision its margin without any edit: the 87.5 MHz revision of this base
is its layout unchanged, timed at the new period.

Verdict
-------

::

   SIGNOFF FAIL vdv_eco (not signed off): 27 passed; failed: power, ir; open: clocks, electrical; not applicable: rebuilt, levels, record

Passed, among the 27: lock, design, size, structure, equiv and rtl (the
round's netlist against the frozen RTL), bench, coverage, crossings,
frozen (6 of 6: ports, logic, clock tree, pins, pin order and outline
against the base's final database), placement, antenna, grid, macros,
parasitics, slack (72 of 72: setup +1.561 ns at ss at 11.428 ns, hold
+0.050 ns at ff), corners, gatesim, lvs, exceptions, constrained, sdc,
routing, mutants, drc, goals (4 of 4, among them ``period_ns`` at most
11.428 and ``eco_touched_pct`` at most 3) and faults (both touch-count
faults caught). The equivalence runs of round 1 (``make eco-equiv-1``)
passed ``equiv`` 6 of 6 and ``rtl`` 6 of 6.

Failed or open:

::

   FAIL  power        3 of 4 items passed
           fail period/clk: the workload test=workload runs clk at 11.904 ns, and the mode func signs it off at 11.428 ns; pass the bench that period in power.workload
   ERROR ir           0 of 1 items passed
           error run: the workload's power is not known (...)
   OPEN  electrical   25 of 28 items passed
           fail slew/func/ss_100C_1v60: 28 pins over; worst clkbuf_leaf_13_clk/A 0.7964 ns (at most 0.75)
   OPEN  clocks       21 of 24 items passed
           fail slew/func/tt_025C_1v80: 302.14 ps (at most 150), u_cdc.status_held[98]$_DFF_P_/CLK; 18 of 12989 pins over

The slew and clock-slew misses are the base's (the rounds changed no
cell). The power workload ran the core clock at the base's period; the
revision's configuration now names ``test=workload +period_ns=11.428`` as
its power workload (``cae0a48``), which no run has used yet.

During this run the revision's hand-off views were written into the base's
folder build/handoff/vdv, because the base's HANDOFF_DIR reached the
sub-make through the environment (fixed in ``68f1c1d``); its sign-off
configuration reads no hand-off view.
