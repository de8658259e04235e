First release make of release 1.1
=================================

Release 1.1 is to rest on one ``make signoff SIGNOFF_FLAGS=--release
THREADS=8`` in a clean checkout with an empty build folder. The first such
make, on a clean clone of ``36b24f4`` (22 December, 09:24 to 12:12, 168
minutes, empty HOME, build folder a new, empty folder), built every layout
and view, and the project's own netlist runs passed, but both sign-off
commands failed, because the sign-off targets did not make the fixed RTL's
copy and netlist that the configurations name. The make is fixed
(``9f34217`` and ``29acdb0``), and the two sign-off commands were then run
with ``--release`` on that make's build folder. Release 1.1 is not declared,
since no single clean make has given SIGNOFF PASS for both revisions yet.

The layout picture of the fixed base from this make
(``build/fix/repair/final.png``) is byte-identical to
`runs/page-fix-layout.png <page-fix-layout.png>`_, and the picture of the
fix's cells to `runs/page-fix.png <page-fix.png>`_ (md5 ``dd8f354c…`` and
``b8f2ff6f…`` both).

What the make built
-------------------

Times are the modification times of each stage's output:

.. list-table::
   :header-rows: 1

   * - stage
     - done at
   * - synthesis of the frozen RTL
     - 09:25
   * - detailed placement
     - 09:35
   * - detailed routing
     - 10:12
   * - final database of release 1.0's layout
     - 10:37
   * - start check against release 1.0
     - 10:44
   * - page fix edit round
     - 10:56
   * - page fix repair round
     - 11:11
   * - base hand-off views, read back
     - 11:22
   * - 87.5 MHz rounds 1 and 2
     - 11:27 and 11:37
   * - 87.5 MHz hand-off views, read back
     - 11:44

The start check found the rebuilt layout equal to release 1.0's by
content (eco/release-1.0.md5)::

   final.odb: OK
   final.def: OK
   final.v: OK
   scan_chains.txt: OK

The page fix's rounds gave the same figures as their record (`Page fix on
the layout of release 1.0 <page-fix.rst>`_)::

   touch count: added 39, removed 0, resized 0, moved 0
   touch count: 39 touched, 0.06% of the base, budget 84
   touch count: 0 clock-tree cells touched
   func ss setup: wns 1.814 tns 0.000, 0 failing endpoints
   func ss hold: wns 0.194 tns 0.000, 0 failing endpoints

The 87.5 MHz rounds edited nothing on the fixed base::

   touch count: 63569 base instances, fill and tap cells left out
   touch count: added 0, removed 0, resized 0, moved 0
   touch count: 0 touched, 0.00% of the base, limit 1907 (3.0%)

The project's netlist runs on the fixed base's final netlist passed in this
make::

   sampled 1737 control values after reset, 0 unknown
   X-AFTER-RESET PASS
   chain 2: length 1732 in the list, first one out after 1732 shifts, 0 mismatches over 9 cycles
   chain 7: length 870 in the list, first one out after 870 shifts, 0 mismatches over 871 cycles
   SCAN-SHIFT PASS
   routed check: all passed

and the read-back checks of both revisions' views passed (every line
``pass``), among them::

   pass  vdv.v: 63569 instances, 8 srams, 60166 nets, 274 ports
   pass  vdv_pg.v: ports VPWR and VGND, 1853718 supply pins connected, 0 loose

What failed
-----------

The base's sign-off command found no ``build/fix/design.json`` and no
``build/fix/flow/synth.v``, and every check that reads the design stopped
with an error::

   SIGNOFF FAIL vdv (not signed off): 3 passed; failed: design, bench, coverage, ...

The earlier builds of the page fix had made both by ``make ci`` or ``make
fix-synth`` before their sign-off runs, so the missing prerequisite did not
show there. In the ECO revision's branch, ``eco-equiv-1`` failed on the same
missing netlist, and its sign-off command, running while the ``make
signoff-base`` described below wrote the fixed source copy again and again,
gave::

   SIGNOFF FAIL vdv_eco (not signed off): 27 passed; failed: coverage, gatesim, size, equiv, record; not applicable: rebuilt, levels

with ``rtl`` 6 of 6, ``mutants``, ``drc``, ``lvs`` and ``slack`` among the
27 that passed.

``9f34217`` made the sign-off targets depend on ``fix-synth`` and gave the
equivalence fingerprints the fixed netlist as a prerequisite. Its file rule
for that netlist also stood inside ``fix-synth``'s own make, whose build
folder is that netlist's, where it replaced the synthesis rule: a
``make signoff-base`` in this build folder called itself without end and was
stopped at about 15,000 make processes. ``29acdb0`` keeps the rule out of
that make, and ``make fix-synth`` then ran once and returned.

Sign-off on this build
----------------------

``signoff run signoff/vdv.toml -j 8 --release`` and ``signoff run
signoff/vdv_eco.toml -D round=build/eco/round-2 -j 8 --release``, side by
side at ``9f34217`` with the Makefile of ``29acdb0`` (12:56 to 13:30), on the
clean make's build after ``make fix-synth``. Every check but ``record``
passed in both; ``record`` failed in both on one figure::

   FAIL  record       16 of 17 items passed, 0 s
           fail excepted_endpoints: 10418, recorded as 10414 (within 0.02)
   SIGNOFF FAIL vdv (not signed off): 32 passed; failed: record; not applicable: levels
   FAIL  record       18 of 19 items passed, 0 s
           fail excepted_endpoints: 10418, recorded as 10414 (within 0.02)
   SIGNOFF FAIL vdv_eco (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels

The fix's new flip-flop and gates add four excepted endpoints, and
runs/signoff.csv still holds release 1.0's figures, so it has to be renewed
by a ``--record`` run on the fixed design before the release make. The
figures of these runs:

.. list-table::
   :header-rows: 1

   * - figure
     - ``vdv`` (84 MHz)
     - ``vdv_eco`` (87.5 MHz)
   * - setup slack (ns)
     - +1.823
     - +1.561
   * - hold slack (ns)
     - +0.050
     - +0.050
   * - synthesized cells (fixed RTL)
     - 48,695
     - 48,695
   * - power (mW)
     - 147.03
     - 151.07
   * - wire length (um)
     - 3.5522e+06
     - 3.5522e+06
   * - timed endpoints
     - 89,557
     - 89,557
   * - excepted endpoints
     - 10,418
     - 10,418

Checks passed in the base's run include ``equiv`` 6 of 6, ``rtl`` 6 of 6,
``frozen`` 7 of 7, ``bench`` 16 of 16, ``coverage``, ``mutants``,
``gatesim`` 24 of 24, ``slack`` 72 of 72, ``drc``, ``lvs`` 10 of 10,
``routing``, ``antenna``, ``ir`` and ``faults``.
