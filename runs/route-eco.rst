Routed ECO stage
================

The ECO stage edits the routed database in rounds and routes it again without
touching the rest of the layout. Closure fixes of the base revision and the
timing rounds of the 87.5 MHz revision both run through it. This record
covers the stage as it stands in this record's commit and its first real
use, the electrical repair of the routed layout of RTL ``3da8cf5`` and flow
``e8d5966``, copied into a build folder of its own and run at 4 threads on
the shared build machine (load average 13 to 27).

A round
-------

``flow/scripts/route_eco.tcl`` reads the input database
(``ROUTE_ECO_INPUT``, default ``routed.odb``), removes its fillers, and reads
the SPEF of that database for each corner (``ROUTE_ECO_SPEF``). It opens an
incremental global route and sources the edits (``ROUTE_ECO_EDITS``, default
``flow/scripts/eco_electrical.tcl``) with the timing loaded. Every cell that
the edits did not add or resize is locked while the new cells are legalized,
with one site of padding on each side. The wires are then taken up on every
net whose pins changed, every net of a new, resized or moved cell, and every
untouched net with a wire on li1 or met1, or a via onto met1 or met2, over
one of those cells. The global route is closed, and the stage fails if it
overflows. The detailed route follows. It is run again with the wire of a
net taken up whenever the router stops on a pin without an access point
(DRT-1231). Antenna repair and routing repeat while any net is over the
ratio, and the round ends with fill, ``global_connect`` and the placement
check. The stage fails on any router violation, antenna, unrouted net or
loose supply pin, and prints one line for the round::

   route eco round: cells added 185, resized 0, moved 0, removed 0; nets rerouted 529; drc per pass 927 57 37 0 | 315 21 7 0; antenna rounds 1, antenna nets 0

The new nets of a round have no SPEF, so every net is first estimated from
placement and the SPEF is then read over the estimate. The edits time their
own nets on the estimate and every other net on the extraction. The timing
of a round's result is read afterwards on its own extraction, written in a
separate session by ``extract.tcl`` and read for each corner by
``report_routed.tcl``. ``make route-eco`` runs two rounds of the electrical
edits, the second on the first one's extraction, and ``final.odb`` is made
from the second.

Cause of the earlier stall
--------------------------

The earlier stage took up the wires of only the 468 nets whose pins or cells
changed, and left every other wire where it was. In the installed router the
first three passes of a run on a routed database route only nets without
wires, and from the fourth pass on they mend old nets only around markers.
The earlier run held 3,255 violations from its fifth pass to its 26th, and
its report reads::

   violation type: Short
   	srcs: net:net20330 net:u_ring.ram_rdata\[2\]

2,907 of its 3,255 markers were shorts, 1,443 on met1 and the rest on met2 to
met4, spread over the die. The nets named most often were repair nets with
the highest numbers in the report (``net20330`` in 190 markers, the highest
being ``net20339``) and SRAM read data, and 1,384 of the shorts name a net
numbered above 20,000. The stage also legalized its antenna diodes with
nothing locked. The routed database holds no fillers, so fillers were not
the cause there, but a round on a filled database needs them removed first.
The earlier layout was not routed again with the new stage, so which of the
changes cured the stall is not shown. The untouched nets lying under new
cells are now rerouted with them (166 nets in round 1, 116 in round 2), and
no untouched cell moved in any round.

The electrical rounds
---------------------

Before the rounds, 33 pins at ss were over the 0.75 ns slew limit, all on the
two long nets below the root of the clock-gate and SRAM tree,
``clknet_1_0_0_clk`` (0.70 pF, 15 leaf buffers) and ``clknet_1_1_0_clk``
(0.47 pF, 14 leaf buffers), each driven by one ``clkbuf_16``::

   clkbuf_leaf_27_clk/A                    0.75    1.26   -0.51 (VIOLATED)
   clkbuf_1_0_0_clk/X                      0.75    1.22   -0.47 (VIOLATED)
   clkbuf_leaf_25_clk/A                    0.75    1.10   -0.35 (VIOLATED)

``repair_design`` leaves clock nets alone, and found nothing else to repair.
The electrical edits therefore group the loads of each such net by location,
farthest first, within 500 um of a seed, and give each group a buffer of the
driver's size beside the driver, so that every leaf keeps its depth. Six
groups came from the first net and three from the second.

Faster edges bring the leaves forward, up to 0.44 ns at ss on the estimate, and
with them the SRAM clock pins and the gated registers, which the clock stage
had balanced against the free registers. Each group therefore gets
``clkbuf_2`` delay buffers ahead of its buffer until the mean shift at its
leaves' outputs is within half a stage (25 buffers). Hold is repaired last,
at both corners, and an endpoint that ``repair_timing`` leaves within the
50 ps margin gets a ``dlygate4sd3_1`` ahead of its pin where setup has a
nanosecond to spare::

   clock net clknet_1_0_0_clk: 1 loads from clkbuf_leaf_0_clk/A, 5 delay buffers, -0.062 ns left at the loads
   clock net clknet_1_1_0_clk: 12 loads from clkbuf_leaf_10_clk/A, 1 delay buffers, +0.003 ns left at the loads
   [INFO RSZ-0032] Inserted 143 hold buffers.

Round 1 added 185 cells (9 split buffers, 25 delay buffers, 143 hold buffers
and 8 antenna diodes on the two longest new branches). Its own extraction
still showed 14 ps of hold to mend at ff, on scan paths (``Q`` to ``SCD``)
into registers whose clock had moved, because its hold repair timed the new
branches on the estimate. Round 2 found no clock net over the limit and
repaired hold on round 1's extraction, with 93 buffers and 6 delay cells on
the ``SCD`` pins of ``u_cdc.cfg_core`` that the repair left (RSZ-0064). The
figures below come from ``make route-eco`` from the routed database, each on
a fresh extraction read in a separate session. Round 1's timing is from the
same database in the second attempt below, and round 2 read the same values
at its start.

.. list-table::
   :header-rows: 1

   * - figure
     - routed database
     - round 1
     - round 2
   * - slew misses over 0.75 ns, ss / ff
     - 33 / 1
     - 0 / 0
     - 0 / 0
   * - worst slew, ss
     - 1.26 ns (``clkbuf_leaf_27_clk/A``)
     - under 0.75 ns
     - 0.61 ns (``clkbuf_leaf_6_clk/A``)
   * - capacitance and fanout misses
     - 0
     - 0
     - 0
   * - setup WNS, ss / ff
     - +1.263 / +4.259 ns
     - +0.846 / +4.100 ns
     - +0.846 / +4.100 ns
   * - hold WNS, ss / ff
     - +0.268 / +0.027 ns
     - +0.124 / -0.014 ns (TNS -0.315)
     - +0.223 / +0.051 ns
   * - core_clk at ss: mean, register range
     - 3.855, 3.260 to 4.619 ns
     - 3.826, 3.260 to 4.620 ns
     - 3.826, 3.260 to 4.621 ns
   * - port registers outside the window, ss and ff
     - 0
     - 0
     - 0
   * - SRAM clock pins from the mean, ss
     - -0.321 to +0.106 ns
     - -0.464 to +0.190 ns
     - -0.464 to +0.190 ns
   * - cells added, nets rerouted
     -
     - 185, 529
     - 99, 314
   * - router violations per pass (route, antenna round)
     -
     - 927 57 37 0, 315 21 7 0
     - 524 84 42 0
   * - antenna nets at the end
     - 0
     - 0
     - 0
   * - run time at 4 threads (round, extraction)
     -
     - 51 min, 1.3 min
     - 26 min, 1.1 min

``make final`` then wrote the outputs and the GDS from round 2's database
in 5 minutes, with no filler left to place, and ``make check-routed`` on it
passed in full: 52.6% utilization over the L, all 16 SRAM clock pins inside
the window at both corners, and the limited SRAM pins within 0.067 ns. The
SRAM clock and port-register steps of the earlier stage are not among the
electrical edits, since the clock stage of ``e8d5966`` already holds both
inside the window on this layout and the delay buffers keep them there.

Setup fell by 0.42 ns in round 1, on the ``rec_ready`` input into the record
FIFO (``u_compare.u_fifo.held[4]``), the path that hold repair had delayed
before. The earliest SRAM clock pin sits 0.036 ns inside the 0.5 ns window
at ss.

What failed
-----------

The first attempt split the clock nets without delay buffers and repaired
hold with the new nets left without parasitics. It routed clean (335, 25, 24
and 0 violations, then 305, 17, 7 and 0 after 8 diodes, 55 minutes), but its
timing was wrong twice over. ``insert_buffer`` had been given the same name
for the buffer and for its net, and the SPEF reader then took the net's nodes
for pins of the buffer and dropped them::

   [WARNING STA-1652] build/flow/route_eco_run1.spef line 574414, pin clknet_1_0_0_clk_split_22060:98 not found.

With the instances renamed and the layout extracted again, the registers'
mean clock arrival at ss came 0.33 ns earlier, one SRAM clock pin sat 0.799 ns
before the mean (outside the 0.5 ns window), setup fell to +0.731 ns and hold
at ff to -0.045 ns. Buffers and nets now have different names, and the delay
buffers take the shift back. For that attempt's edits the estimate for new
nets put the clock mean within 0.02 ns and the SRAM pins within 0.06 ns of
the extraction. For round 1 it was off by 0.035 ns on the mean, and the
earliest SRAM pin came out 0.14 ns earlier than estimated.

The second attempt had no delay cells for the endpoints that hold repair
leaves. Its round 2 first stopped at the edits with ``[ERROR EST-0104]
inconsistent parasitics state``, because the fillers of its input were
removed after the parasitics were estimated, and they now come out right
after the database is read. Run again, that round routed clean (503, 60, 38
and 0) and ended at -0.012 ns of hold at ff on three ``SCD`` pins, which
``repair_timing`` had left (RSZ-0064). Its round 1 gave the same figures as
round 1 above.

The copied build predates the synthesis constraint change of ``74b50d6``,
so a plain ``make route-eco`` in it would start again from synthesis. The
rounds were therefore made with ``make -o build/flow/routed.odb THREADS=4
route-eco``.

The stage's exit on router violations was provoked with an edits file that
runs the electrical edits and leaves the router a single pass. The round
stopped with exit status 1 after 24 minutes and wrote
``route_eco_negative_failed.odb``. The first such run also showed that every
round wrote the same report files, so the router and antenna reports of the
two make rounds had been overwritten. The reports are now named after the
round's output (``route_eco_1_drc.rpt``), the only change to
``route_eco.tcl`` after the make run, and the failing run was repeated with
it::

   Error: route_eco.tcl, 274 the detailed route ends with violations: 927, see build/flow/reports/route_eco_negative_drc.rpt
 The fingerprint in that build folder is therefore
older than the script, and the next ``make route-eco`` there redoes both
rounds.

Not checked: the retry on DRT-1231 never ran, since no round lost an access
point. The exits on overflow, antennas, unrouted nets and loose supply pins
were not provoked. The delay buffers are sized at ss only. The sign-off
command has not run on this layout.

Second use: the hold-margin layout
----------------------------------

The stage then ran on the routed hold-margin layout (flow ``454dfa1``), the
worst of the routed layouts, with ``make -o build/flow/routed.odb
route-eco final THREADS=4`` at ``651e019``. Its ``clk`` level-one nets put
SRAMs 4 to 7 up to 1.258 ns late at ss. Taking back the gain of a split, as
the first version did, holds those pins as late as they were, so a group
above an SRAM clock pin that is already later than the window now keeps the
gain (``46b9644``, ``651e019``). A first attempt of this run died when a
script it was running was edited, and it was started again from the routed
database.

.. list-table::
   :header-rows: 1

   * - item
     - before the rounds
     - after round 1
     - after round 2
   * - setup, ss
     - +1.681 ns
     - +1.675 ns
     - +1.674 ns
   * - hold, ss and ff
     - +0.208, -0.289 ns
     - -0.022, -0.085 ns
     - +0.276, +0.048 ns
   * - clock nets over the slew limit (ss)
     - 3
     - 0
     - 0 pins over the limit at either corner
   * - SRAM clock pins from the mean, ss
     - -0.330 to +1.258 ns, 8 outside 0.5 ns
     - -0.773 to -0.049 ns, 4 outside
     - -0.774 to -0.049 ns, 4 outside
   * - cells added, nets rerouted
     -
     - 200, 563
     - 144, 470
   * - router violations per pass
     -
     - 1,011, 107, 51, 0 and after the antenna round 273, 13, 18, 0
     - 1,136, 118, 71, 0
   * - antenna nets
     - 3 (sign-off)
     - 0
     - 0

Round 1 split the three slow nets (``clknet_1_1_0_clk``, ``clknet_1_0_0_clk``
and ``clknet_leaf_24_clk``) into groups with 22 delay buffers, and kept the
gain above six loads that lead to late SRAM pins. Round 2 repaired hold with
six delay cells and ``repair_timing``. The slew misses and the antennas are
gone, but the late SRAMs overshot: four pins now sit up to 0.774 ns early
at ss, so the routed check would still fail there, in the other direction.
The gain above a late pin has to be taken back to the middle of the window,
not kept whole or taken back whole. That is not done yet. The figures are
the flow's own, from its extraction with nominal rules; the sign-off command
has not run on this layout.
