ECO rounds through make
=======================

The ECO targets of ``125e565`` were run as committed, with no copy of any
script, on a copy of the base's final database, SPEF, netlists and views
(RTL ``3da8cf5``, flow ``e8d5966``) in a build folder of their own, at 3
threads: ``make eco-round-1``, ``make eco-equiv-1``, ``make eco-gds-1`` and
then ``make eco-round-2``. The routed ECO stage is flow/scripts/route_eco.tcl with
its environment interface, and the edits are eco/timing_repair.tcl.

Causes and fixes
----------------

The first ``make -n eco-round-1`` set out to rebuild the base from synthesis.
The round named ``build/flow/final.odb`` as a prerequisite, and that file is
the end of the base's own chain, whose intermediate databases (``routed.odb``,
``route_eco.odb`` and those before them) were not in the copy. The chain's
fingerprints no longer match either, because ``final.tcl``,
``route_eco.tcl`` and ``settings.tcl`` have changed since ``e8d5966``. A round
now takes the base by the content of its final database and SPEF, in a
fingerprint of its own (``build/eco/hash/base.md5``). A missing base is built
first, and an existing one is never remade from an ECO target.

The round also wrote its routed database as ``routed.odb``, while the final
stage, run in the round's folder, reads ``route_eco.odb``. The round now
writes ``route_eco.odb``. With both fixes the round ran through, and a second
``make eco-round-1`` redid nothing (1.3 s).

Round 1
-------

The edits found no setup endpoint below the 0.2 ns margin and 13 hold
endpoints below 0.05 ns at ff on the flow's extraction::

   eco edits: 2059 clock nets and 2057 drivers kept, 69 sequential cells not resized
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 13 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   route eco round: cells added 12, resized 0, moved 0, removed 0; nets rerouted 38; drc per pass 48 3 1 0; antenna rounds 0, antenna nets 0

The router's pin access took 12 minutes and its four passes 10. The antenna
check found no net, and 375,580 fill cells were placed again (375,577 in the
base). The touch count passed::

   touch count: added 12, removed 0, resized 0, moved 0
   touch count: 12 touched, 0.02% of the base, limit 1917 (3.0%)
   touch count: 0 clock-tree cells touched

The sign-off command's equivalence and RTL checks passed on the round's
netlist (6 of 6 items each, with ``scan_en`` and ``test_mode`` at 0), its
placement and frozen checks passed on the database (4 of 4 and 6 of 6), and
the GDS streamed with 0 errors.

Round 2
-------

Round 2 started from round 1's database and its flow extraction. Hold repair
found one endpoint, ``u_compare.u_tiles.g_ring[7].entry[141]$_DFF_P_/SCD``
at +0.037 ns, and kept no change. One net had lost its wire in that attempt
and was routed again, so the round cost 35 minutes of routing for one net::

   route eco round: cells added 0, resized 0, moved 0, removed 0; nets rerouted 1; drc per pass 1 0; antenna rounds 0, antenna nets 0

Its timing equals round 1's at every corner, and its touch count is round 1's
12 added instances.

Results
-------

The base column is from the ECO analysis on the sign-off command's
extraction. The round columns are eco/timing.tcl on eco/extract.tcl's
extraction of each corner (``build/eco/round-N/timing/MODE.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - base at 11.428 ns
     - round 1
     - round 2
   * - func setup at ss, tt, ff (ns)
     - +0.413 at ss
     - +0.420, +2.930, +3.900
     - +0.420, +2.930, +3.900
   * - func hold at ss, tt, ff (ns)
     - +0.247, +0.042 at ff
     - +0.243, +0.115, +0.051
     - +0.243, +0.115, +0.051
   * - capture and shift setup at ss, hold at ff (ns)
     -
     - +14.159, +0.051
     - +14.159, +0.051
   * - failing endpoints, every mode and corner
     - 0
     - 0
     - 0
   * - pins over a slew limit at ss, tt, ff
     - 33 at ss
     - 33, 19, 0
     - 33, 19, 0
   * - touched instances
     - 0
     - 12 added
     - 12 added
   * - detailed route passes
     -
     - 48, 3, 1, 0
     - 1, 0
   * - wall time at 3 threads
     -
     - 53 min
     - 63 min

Every slew miss is on the frozen clock tree, as in the base. Of round 1's
53 minutes the routed ECO stage took 33, the final stage 6, the three
extractions 1 each and the timing of each mode 3 to 4. ``make eco-equiv-1``
took 7 minutes (equivalence 69 s, RTL 399 s) and ``make eco-gds-1`` 27 s.

Touch limit
-----------

The sign-off goal on the touched instances (``1ca3358``) is a share of the
base's own count, which is the round's ``placed_cells`` less what the round
added, plus what it removed, plus the eight SRAMs that ``placed_cells``
leaves out. It ran with the placement and frozen checks
(``--only placement,frozen,goals``), and on round 1 the sign-off command
read::

   pass eco_touched_pct: 0.018778 (at most 3)
   figures: cells_added=12 ... placed_cells=63908 ... eco_touched_pct=0.018778

That is 12 of 63,904, the touch count's base. On the planted database of
the ``eco_moved_cells`` fault (4% of the counted instances moved one site)
the goal failed::

   fail eco_touched_pct: 3.8073 (at most 3)

The fault's expected message is now the planted share alone
(``touched, 4.00% of the base``), and the sign-off command's faults check
caught both touch-count faults with it (2 of 2). A first attempt wrote the
message as a regular expression, which the check reads as plain text, and
that fault then failed as not caught.

Not run or open
---------------

The sign-off command's timing, routing, antenna and deck checks have not run
on either round, nor anything of it on round 2, and DRC and LVS have not run
on the round's GDS. The final stage's own report in a round
(``logs/final.log``) is timed with the base's 84 MHz constraints, so only
eco/timing.tcl gives the revision's figures.

On the planted database the sign-off command counted 2,433 moved instances,
where the touch count counted 2,556. The difference of 123 equals the number
of antenna diodes among the moved cells, so the sign-off command appears to
leave diodes out of its frozen figures, and the touch count is the stricter
of the two.

A second round with the same edits changes nothing on this layout, because
hold repair keeps failing on the same scan input.
