Record make of release 1.1
==========================

The release bars compare a run's figures with runs/signoff.csv, which still
held release 1.0's, so the first release make of release 1.1 failed its
``record`` check on one figure (10,418 excepted endpoints against 10,414).
The record was renewed by ``make signoff THREADS=8`` at ``99a4b12`` (22
December, 14:47 to 18:15), from an empty build folder, with its two sign-off
runs writing their figures. Both gave SIGNOFF PASS, and the figures went into
runs/signoff.csv in ``0aa11a0``.

The layout picture of the fixed base (``build/fix/repair/final.png``) and the
picture of the fix's cells came out byte-identical to
`runs/page-fix-layout.png <page-fix-layout.png>`_ and
`runs/page-fix.png <page-fix.png>`_ (md5 ``dd8f354c…`` and ``b8f2ff6f…``).

What the make built
-------------------

.. list-table::
   :header-rows: 1

   * - stage
     - done at
   * - synthesis of the frozen RTL
     - 14:48
   * - detailed placement
     - 14:55
   * - detailed routing
     - 15:30
   * - final database of release 1.0's layout
     - 15:58
   * - start check against release 1.0
     - 16:07
   * - page fix edit and repair rounds
     - 16:21 and 16:40
   * - base hand-off views, read back
     - 16:55
   * - 87.5 MHz rounds 1 and 2
     - 17:01 and 17:13
   * - 87.5 MHz hand-off views, read back
     - 17:22
   * - sign-off of ``vdv``, then of ``vdv_eco``
     - 17:34 and 18:08

The start check found the rebuilt layout equal to release 1.0's by
content::

   final.odb: OK
   final.def: OK
   final.v: OK
   scan_chains.txt: OK

The rounds repeated their records::

   touch count: 39 touched, 0.06% of the base, budget 84
   touch count: 0 touched, 0.00% of the base, limit 1907 (3.0%)

Sign-off
--------

The two sign-off runs waited for each other on the record lock, so the base's
ran first. Their last lines::

   SIGNOFF PASS vdv: 32 passed; not applicable: levels, record
   SIGNOFF PASS vdv_eco: 31 passed; not applicable: rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``vdv``
     - ``vdv_eco``
     - release 1.0's record
   * - setup slack at ss (ns)
     - +1.823
     - +1.561
     - +1.823, +1.561
   * - hold slack (ns)
     - +0.050
     - +0.050
     - +0.050
   * - power on the workload (mW)
     - 147.03
     - 151.07
     - 147.02, 151.06
   * - synthesized cells
     - 48,695
     - 48,695
     - 49,067
   * - timed and excepted endpoints
     - 89,557 and 10,418
     - 89,557 and 10,418
     - 89,548 and 10,414
   * - cell area (um2)
     - 764,117
     - 764,117
     - 763,869
   * - wire (um)
     - 3.5522e6
     - 3.5522e6
     - 3.5507e6

The bench passed 16 of 16 items, with 21.8 s of simulation
(``rtl_simulation_s``), the mutants check 30 of 30 and 20 of 20 (one other
control mutant proved equivalent), and coverage, equivalence, gate-level
simulation, DRC, LVS, IR drop and the fault runs all passed. The
four-state check, the scan-shift run and the routed check of the same make
passed::

   X-AFTER-RESET PASS
   SCAN-SHIFT PASS
   routed check: all passed

What failed
-----------

The make ended in an error although both sign-off runs passed. The two
sub-makes of ``make signoff`` checked the fingerprint ``fix_source`` at the
same moment through one scratch file. One found the other's half-written
copy different and moved it into place, so it copied and patched
``build/fix/src`` again (with the same content, before either sign-off run
started). The other's move then found no file::

   mv: cannot stat 'build/flow/hash/fix_source.md5.new': No such file or directory
   make[2]: Target 'eco-equiv-1' not remade because of errors.

So the equivalence run of the 87.5 MHz revision's first round was not made
in this make, and ``signoff-eco`` returned 1. Each fingerprint check now
writes a scratch file of its own (``64ecf87``), and six checks started at
once left the fingerprint and its date unchanged.
