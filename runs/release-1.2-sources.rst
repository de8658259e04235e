Release 1.1's sources on main
=============================

Release 1.2 is a new layout of release 1.1's function, so main now holds
release 1.1's sources. The page fix's patch was applied to rtl/, model/,
tb/ and design.json, and the testbench then equals the locked copy byte for
byte. The patch, the page fix's make targets and round scripts, release
1.0's start checksums and the base's ``[frozen]`` table against release 1.0
left main, since they live in release 1.1's commit (``11c2313``). The
base's sign-off configuration again reads the flow's own build folder
(build/flow), as release 1.0's did, and the bench keeps release 1.1's
sixteen cases in its twelve runs.

Function checks on the folded sources
-------------------------------------

``make ci`` in the working checkout, with an empty HOME, 22 December, 11 min
27 s:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 281 s
   PASS  coverage     3 of 3 items passed, 297 s
   PASS  mutants      2 of 2 items passed, 397 s
   PASS  constrained  26 of 26 items passed, 38 s
   PASS  exceptions   3 of 3 items passed, 39 s
   PASS  sdc          30 of 30 items passed, 39 s
   PASS  placement    2 of 2 items passed, 82 s

The floorplan check passed every item on the placed database (12,990 scan
flip-flops, eight SRAMs in place, every port on its side).

Old releases without a locked copy
----------------------------------

Each release is signed off against its own commit's limits and testbench.
A clone of the repository has no locked copy beside it, so the sign-off
command's ``lock`` check has nothing to compare there. This was run in
clones of release 1.1's and release 1.0's commits in /tmp/p1/vdv, whose
parent folder holds nothing else:

.. code-block:: text

   $ git checkout -q 11c2313 && signoff run signoff/vdv.toml --only lock --out /tmp/p1/out
   signoff 1.6d: vdv (block, sky130hd); logs in /tmp/p1/out
   N/A   lock         there is no ../shared/lock, so nothing was compared
   SIGNOFF FAIL vdv (not signed off): 0 passed, and a run that judges nothing fails; not applicable: lock; ...

   $ git checkout -q 14a4b77 && signoff run signoff/vdv.toml --only lock --out /tmp/p1/out10
   N/A   lock         there is no ../shared/lock, so nothing was compared
   SIGNOFF FAIL vdv (not signed off): 0 passed, and a run that judges nothing fails; not applicable: lock; ...

The verdict of both runs is FAIL only because a run that judges nothing
fails. ``lock`` itself is not applicable, so a full rebuild of either
release in a plain clone is judged by its own commit's configuration and
bench alone.
