Release 1.0: both revisions signed off with the release bars
============================================================

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran at 00:06 on
22 December 2026 in the checkout of the `First release run, on 7ea5304
<release-run-7ea5304.rst>`_, pulled to project commit ``14a4b77``, and in
the same build folder. That checkout was cloned clean at ``7ea5304`` and its
build folder was empty when the first make of the release run rebuilt both
revisions from synthesis to GDS and their hand-off views (21 December,
17:49 to 22:05). Between ``7ea5304`` and ``14a4b77`` the project changed the
Makefile's sign-off flags (``5c6b8b2``: ``--record`` only outside a release),
runs/signoff.csv (``b74d643``: the base's fifteen rows of the sign-off run of
``fa67268`` restored) and the README, run records and integration notes; no
input of a flow stage changed, so every stage was up to date by its content
fingerprint and nothing was rebuilt. Every database, netlist, GDS and view
that this make judged carries its write time of 21 December.

The make ran the two halves side by side:

.. list-table:: the release make of ``14a4b77``
   :header-rows: 1

   * - step
     - time
     - result
   * - ``signoff-eco``: round 1's equivalence (its target always runs)
     - 00:07 to 00:13
     - ``equiv`` 6 of 6, ``rtl`` 6 of 6 (SIGNOFF PARTIAL, as ``--only`` gives)
   * - ``signoff-eco``: the sign-off command on round 2, ``--release``
     - 00:13 to 01:09
     - SIGNOFF PASS vdv_eco
   * - ``signoff-base``: the sign-off command, ``--release``
     - 00:07 to 01:15
     - SIGNOFF PASS vdv
   * - ``signoff-base``: four-state check, scan-shift run, routed check
     - 01:15 to 01:23
     - X-AFTER-RESET PASS, SCAN-SHIFT PASS, routed check: all passed

Both hand-off view targets were up to date (their checks.log files of
21:07 and 22:05 on 21 December: all passed). The make ended without an
error, and the checkout was left unchanged (``git status`` empty): a release
run compares with runs/signoff.csv and does not write it.

The base, ``vdv`` at 11.904 ns
------------------------------

The command's last lines::

   PASS  drc          3 of 3 items passed, 3708 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       4 of 4 items passed, 383 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vdv: 32 passed; not applicable: frozen, levels

From build/signoff/vdv/report.json (``release: true``, nothing left out):
lock 2/2, design 14/14, bench 16/16, coverage 3/3, mutants 2/2, gatesim
24/24, size 2/2, equiv 6/6, rtl 6/6, structure 7/7, crossings 10/10,
placement 4/4, macros 7/7, grid 7/7, routing 5/5, antenna 1/1, power 4/4, ir
2/2, drc 3/3, lvs 10/10, corners 15/15, parasitics 3/3, slack 72/72, clocks
24/24, electrical 28/28, sdc 30/30, constrained 26/26, exceptions 3/3,
rebuilt 1/1, goals 2/2, faults 4/4, record 17/17. ``frozen`` has nothing to
judge in the base's configuration.

Of the 101 figures, 100 equal those of the sign-off run of ``fa67268`` (the
other, the RTL simulation's run time, was 31.0 s against 30.7 s):

- setup +1.823 ns (func, ss_100C_1v60), +3.930 at tt, +4.618 at ff; hold
  +0.050 ns (ff), +0.102 at tt, +0.194 at ss; capture and shift setup
  +14.108 ns at ss;
- the worst core port register 0.377 ns from the mean (window 0.5 ns), the
  worst register clock pin at tt 145.71 ps (limit 150);
- power 147.02 mW on the workload (macros 85.28, clock 24.96), static IR
  drop 0.365% (6.56 mV);
- 0 DRC and 0 router violations, 3.551 m of wire on met1 to met4, 0 on met5;
- 46,616 logic cells, 63,522 placed instances, die area 8,035,527 um2;
- coverage 99.869% of lines and 99.659% of branches, mutants 100% and 100%,
  the bench's line 2,064 cycles.

The ECO revision, ``vdv_eco`` at 11.428 ns
------------------------------------------

::

   PASS  drc          3 of 3 items passed, 3324 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 50 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vdv_eco: 32 passed; not applicable: rebuilt, levels

Checks as for the base, with frozen 6/6, goals 4/4, faults 2/2, record
19/19 and lock 1/1; ``rebuilt`` lists no view in this configuration. Of
the 108 figures, 107 equal those of the ECO sign-off run on the base of
``fa67268`` (the RTL simulation's run time was 25.0 s against 32.2 s):
setup +1.561 ns at 11.428 ns (func, ss), hold +0.050 ns (ff), 0 instances
added, removed, resized or moved (0.0% of 63,530, limit 3%), power 151.06 mW
on the workload at 11.428 ns, IR drop 0.374% (6.73 mV), 0 DRC violations.

What this run settles
---------------------

Release 1.0 is project commit ``14a4b77``: one ``make signoff`` from a
clean clone (of ``7ea5304``, whose flow, RTL and constraints ``14a4b77``
keeps unchanged) rebuilt both revisions to GDS and their hand-off views, and
this make of ``14a4b77`` ran the sign-off command on both with
``--release``, each ending in SIGNOFF PASS. The sign-off command did not run
in the first make (it refused ``--record`` beside ``--release``), so the
release rests on two makes in one checkout and build folder, not one; the
second rebuilt nothing.

Times at 8 threads each, side by side on the 15-core build machine: 68
minutes for the base's sign-off command, 56 for the ECO revision's, 77 for
the whole make.

How the release was made
------------------------

The release rests on two makes of ``make signoff SIGNOFF_FLAGS=--release
THREADS=8`` in one clean checkout and one build folder. The first, in a
clean clone of project commit ``7ea5304`` with an empty build folder,
rebuilt both revisions from synthesis to GDS and their hand-off views. Its
routed, final and ECO round-2 databases and the views of both revisions
came out byte-identical to those of the build of ``fa67268``, and KLayout's
``strmcmp`` found the GDS files equal as layouts. The sign-off command did
not run in that make, because the Makefile gave it ``--record`` beside
``--release``, which ``5c6b8b2`` fixed. A release run of the base in the
same build folder then failed only its ``record`` check, against a
runs/signoff.csv that a stray sign-off run had cut, and ``b74d643``
restored the file (record `First release run, on 7ea5304
<release-run-7ea5304.rst>`_).

The second make, in the same checkout pulled to ``14a4b77``, found no stage
input changed and rebuilt nothing, and both sign-off runs passed, as given
above. The times of the first make, at 8 threads on the 15-core build
machine, were:

.. list-table:: the clean-clone make of ``7ea5304``
   :header-rows: 1

   * - step
     - time
   * - synthesis to detailed route
     - 111 minutes
   * - the base's ECO rounds, final stage and GDS
     - 80 minutes
   * - the ECO revision's rounds, GDS and views
     - 65 minutes

In the second make the two sign-off runs took 68 and 56 minutes side by
side, and the base's netlist runs 8 more.
