First release run, on project commit 7ea5304
============================================

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in a clean clone of
project commit ``7ea5304``, with an empty build folder, started at 17:49 on
21 December 2026. It rebuilt both revisions from synthesis to GDS and their
hand-off views, and ran the project's own netlist checks:

.. list-table:: the first release run of ``7ea5304``
   :header-rows: 1

   * - step
     - done at
     - result
   * - synthesis to the detailed route (``routed.odb``)
     - 19:40
     - 111 minutes
   * - the base's two routed ECO rounds and final stage (``final.odb``), GDS
     - 20:54, 21:00
     -
   * - the base's hand-off views and their checks
     - 21:07
     - checks.log: all passed
   * - four-state check, scan-shift run, routed check
     - 21:40
     - X-AFTER-RESET PASS, SCAN-SHIFT PASS, routed check: all passed
   * - the ECO revision's rounds 1 and 2, round 2's GDS, round 1's
       equivalence (``equiv`` 6 of 6, ``rtl`` 6 of 6)
     - 21:44, 21:51
     -
   * - the ECO revision's hand-off views and their checks
     - 22:05
     - checks.log: all passed

The routed, final and ECO round-2 databases, the netlists, Liberty views,
LEF, pin order and port reports of both revisions are byte-identical to
those of the build of ``fa67268`` (records `Clock-pin slew at tt and port
skew in the ECO rounds <closure-tt-clock-pins.rst>`_ and `ECO sign-off on
the base of fa67268 <eco-signoff-fa67268.rst>`_), compared by md5. The GDS
files differ in the dates that GDSII writes into them; KLayout's
``strmcmp`` found no difference between the layouts (exit 0, empty output)
for the base's and for round 2's GDS.

The sign-off command did not run in this make: both revisions stopped at
the command's refusal to record a release run::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff`` passed ``--record`` together with ``SIGNOFF_FLAGS``. Commit
``5c6b8b2`` gives ``--record`` only outside a release, so a release run
compares its figures with runs/signoff.csv (the ``record`` check: main
figures within 2%), which holds the figures of the two sign-off runs of
``fa67268`` on the same databases. The fix was pulled into the same
checkout, and the two halves of ``make signoff`` were started again in the
same build folder: ``make signoff-base SIGNOFF_FLAGS=--release THREADS=8``
at 21:41 and ``make signoff-eco SIGNOFF_FLAGS=--release THREADS=8`` at 22:06,
side by side. Every stage was up to date by its content fingerprint, so
nothing was rebuilt; the ECO side ran round 1's equivalence checks again
(its target is always run), passing 6 of 6 and 6 of 6.

The base's release run
----------------------

``make signoff-base SIGNOFF_FLAGS=--release THREADS=8``, 21:41 to 22:59
(sign-off command) and 23:06 (the four-state check, scan-shift run and routed check, all passing again), side by side
with the ECO revision's from 22:06::

   PASS  drc          3 of 3 items passed, 4294 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       4 of 4 items passed, 417 s
   FAIL  record       4 of 5 items passed, 0 s
           fail listed: 12 figures are not in runs/signoff.csv (--record writes them): cell_area_um2, core_area_um2, die_area_um2, excepted_endpoints, exceptions and 7 more
   SIGNOFF FAIL vdv (not signed off): 31 passed; failed: record; not applicable: frozen, levels

Every check but ``record`` passed with the release bars: lock, design,
bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
rebuilt, goals and faults. Of the run's 101 figures in report.json, 100
equal those of the sign-off run of ``fa67268`` (the other is the RTL
simulation's run time): setup +1.823 ns, hold +0.050 ns, power 147.02 mW,
IR drop 0.365%, 0 router and DRC violations, coverage 99.869% of lines and
99.659% of branches, mutants 100% and 100%.

The ``record`` check failed because runs/signoff.csv in this checkout held
only three of the base's fifteen figures. The file had been rewritten, in
the checkout where the fix was made, by two sign-off runs that a
``make -n signoff-base`` started there on an unrouted build folder: make
runs a recipe line that names ``$(MAKE)`` even under ``-n``, and the
recipe of ``signoff-base`` is one such line. Commit ``5c6b8b2`` took in that
file with the Makefile fix, and the release run compared with it. The
fifteen rows from the sign-off run of ``fa67268`` are restored in
``b74d643``. The base is therefore not signed off by this run: a release
run of the base with the restored file is still to be made, and needs
no rebuild, only the sign-off command (about 80 minutes).

The ECO revision's release run
------------------------------

``make signoff-eco SIGNOFF_FLAGS=--release THREADS=8``, 22:06 to 23:15
(round 1's equivalence checks again to 22:13, the sign-off command on
round 2 from 22:13)::

   PASS  frozen       6 of 6 items passed, 514 s
   PASS  drc          3 of 3 items passed, 3668 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 58 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vdv_eco: 32 passed; not applicable: rebuilt, levels

With the release bars, every check passed: lock, design, size, structure,
equiv, frozen, coverage, bench, grid, crossings, placement, parasitics,
electrical, corners, slack, power, antenna, macros, ir, exceptions,
constrained, clocks, sdc, gatesim, routing, lvs, rtl, mutants, drc, goals,
faults and record (the revision's rows of runs/signoff.csv, which the
stray run had left alone). ``rebuilt`` lists no view in this
configuration. Of its 108 figures, 107 equal those of the ECO sign-off run
on the base of ``fa67268`` (the other is the RTL simulation's run time):
setup +1.561 ns at 11.428 ns, hold +0.050 ns, 0 of 63,530 instances
touched (0.0%, limit 3%), power 151.06 mW on the workload at 11.428 ns, IR
drop 0.374%, 0 DRC violations.

This is the 87.5 MHz revision's SIGNOFF PASS with ``--release``. Release
1.0 also needs the base's, which this run did not give.
The base's release run with the restored record, and release 1.0, are in
`Release 1.0 <release-1.0.rst>`_.

Times
-----

At 8 threads, on the 15-core build machine: synthesis to detailed route 111
minutes; the base's ECO rounds, final stage and GDS 80; the ECO revision's
rounds, GDS, round 1's equivalence and views 65 (beside the base's views
and netlist runs); the base's sign-off command 78 minutes and the ECO
revision's 62, side by side. Between 21:11 and 21:40 the two stray sign-off
runs ran on the same machine too.
