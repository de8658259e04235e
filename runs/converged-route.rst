Converged route and the first complete sign-off run
===================================================

The frozen RTL (``3da8cf5``) from synthesis to GDS at 8 threads in
build/flow, on a new build machine, with the flow of ``d26e8e2`` except
where a section says otherwise. Two changes decided it. Each SRAM
clock pin now gets its own delay buffers beside the pin, sized for their
load, and the detailed router runs until it converges, with a cap of 30
passes that only stops a stalled run. The sign-off command then ran in full
on this layout.

Placement and clock tree
------------------------

Synthesis gave 49,075 cells, as in the full pass. The placement stage now
keeps the fixed SRAM drivers in place, so placed slack moved a little::

   core period 11.904: wns 2.192 tns 0.000
   core period 11.904: accumulator slack 4.485
   core period 11.428: wns 1.931 tns 0.000
   core period 11.428: accumulator slack 4.009

The clock stage delayed each early SRAM clock pin through buffers of its own
at the pin, where the full pass had put one buffer between the two clock
pins of a macro. Three rounds of one buffer were not enough for the far
SRAMs, which start up to 1.5 ns early at ss::

   port register round 3: 18 leaf nets delayed
   clock core_clk slow: mean 4.271, registers 3.575 to 5.175, port registers worst +0.892 (u_compare.u_tiles.g_ring[7].entry[139]$_DFF_P_/CLK), 2 outside 0.500
   after repair slow: setup wns 1.549 tns 0.000, hold wns 0.211 tns 0.000
   after repair fast: setup wns 4.315 tns 0.000, hold wns 0.049 tns 0.000

Two port registers also arrive late, deep on gated branches. Delay buffers
cannot help those.

Global and detailed route
-------------------------

Global route had no overflow. Hold repair on the global routes added 64
buffers, and the antenna repair 3,447 diodes::

   after hold repair slow: setup wns 0.480 tns 0.000, hold wns 0.211 tns 0.000
   after antenna repair fast: setup wns 4.329 tns 0.000, hold wns 0.047 tns 0.000

The hold buffers cost 1.2 ns of setup on the ``rec_ready`` input paths into
the record FIFO, which still meet timing.

The detailed router reached zero violations in its eighth pass, after 48
minutes::

   [INFO DRT-0199]   Number of violations = 36096.
   [INFO DRT-0199]   Number of violations = 14019.
   [INFO DRT-0199]   Number of violations = 12371.
   [INFO DRT-0199]   Number of violations = 1252.
   [INFO DRT-0199]   Number of violations = 52.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 0.

The antenna check then found 75 nets. One repair round put in 235 diodes,
and its incremental route went from 3,899 violations to 0 in five passes (9
minutes). Four nets stay over the antenna ratio. The full pass's cap of four
passes had left 1,751 violations.

Routed timing and a fault in the flow's extraction
--------------------------------------------------

The final stage and the routed check used to extract in the session and time
on the result directly. The same extraction, written as SPEF and read back for
each timing corner, gives a clock tree 1.6 ns later at ss::

   in the session:     clock core_clk slow: mean 2.255, registers 2.018 to 2.748
   spef at each corner: clock core_clk slow: mean 3.879, registers 3.268 to 4.592
   in the session:     routed slow: setup wns 1.626, hold wns 0.070; fast: hold wns -0.041
   spef at each corner: routed slow: setup wns 1.063, hold wns 0.237; fast: hold wns 0.044

The SPEF reading lies within 0.2 ns of the global-route estimate (4.051
ns), so the in-session reading was wrong, and so were the routed figures of
the full pass (a mean of 2.258 ns). Both scripts now read the SPEF at each
corner. With that, the routed check fails on 8 of the 16 SRAM clock pins, at
-0.523 to -0.705 ns from the registers' mean at ss (SRAMs 4 to 7), and
passes the rest: utilization 51.7% of the L, SRAM address slew within 0.088
ns, 144 switching pins and 32 tied off.

A routed ECO that did not converge
----------------------------------

A stage on the routed database was tried first, with the extracted SPEF
read at each corner. It counted each SRAM clock pin's missing delay in
buffer stages of 0.19 ns (41 buffers), moved the two late port registers
up one level of the tree, repaired slew (185 pins, most on antenna diodes)
and hold (3 endpoints), and took up the wires of the 468 nets that changed.
The router twice stopped on a pin of an untouched net::

   [ERROR DRT-1231] Pin u_compare.rec_dropped\[6\]$_DFFE_PN0P_/RESET_B does not have access point

With those two nets' wires taken up as well, it ran, but held 3,255
violations (2,907 of them shorts between new and old nets) from its fifth
pass to its 26th, and the run was stopped. The layout recorded here is
therefore the detailed route without that stage. The same three fixes now
sit ahead of routing (see below).

Sign-off
--------

``signoff run signoff/vdv.toml --record`` on this layout, with the
testbench and design.json of ``13ff3bc`` (the bench read them before that
commit, with the same content), at ``patience = 3``, beside a second flow
run. The gate-level runs ended after 82 minutes and DRC after 99.

.. list-table::
   :header-rows: 1

   * - group or check
     - result
   * - lock, design, size, structure, equivalence, crossings
     - pass
   * - bench, gate-level simulation, coverage, mutants
     - pass; coverage 3 of 3 items (99.9% of lines and 99.7% of branches in
       ``make ci`` on ``e8d5966``, with the same bench); mutants 30 of 30 and 20 of 20 in control
   * - placement, grid, macros, routing, LVS
     - pass; routing has 0 markers
   * - slack, corners, sdc, exceptions, constrained
     - pass in all three modes and corners: setup +0.461 ns (func, ss,
       ``rec_ready`` to ``u_compare.u_fifo.held[4]``), hold +0.055 ns (ff).
       The slack check failed only on a pending row for the full pass's
       hold miss, which nothing now fails, and the row is removed
   * - power, IR drop
     - pass; static drop 0.36% on VPWR and 0.33% on VGND at tt, fed at the
       strap ends (162 and 164 points)
   * - electrical
     - open: 1,524 slew misses at ss, 101 at tt and 13 at ff, worst 1.923 ns
       on the antenna diodes of one net; one driver at 243.4 fF against
       198.7
   * - clocks
     - fail: port skew 0.735 ns at ss on ``g_ring[7].entry[139]``; clock
       slew open, 308 ps at tt on 82 pins
   * - antenna
     - fail: 4 nets, worst SRAM 6 ``csb1`` on met3
   * - rtl
     - fail: design.json declared ``hresetn`` synchronous, while the fabric
       registers take it asynchronously
   * - DRC
     - pass (the SRAMs are the kit's black boxes; density not checked)
   * - faults, record
     - faults fail: the three faults of the routed check cannot pass their
       clean copy while the routed check fails on this layout, and the
       rotated SRAM's build found no placed database, since copies of a
       project over 3 GB leave out large built files. record wrote its 14
       figures to runs/signoff.csv (power 143.6 mW at the workload)

The verdict::

   SIGNOFF FAIL vdv (not signed off): 24 passed; failed: rtl, antenna, slack, clocks, faults; open: electrical; not applicable: frozen, rebuilt, levels, record

After the run, design.json declares ``hresetn`` asynchronous, and ``signoff
run --only rtl`` passes 6 of 6 items. The rotated SRAM fault names the
placed and synthesized databases it needs, ``make check-floorplan`` no
longer rebuilds the placement, and ``signoff run --only faults`` catches
that fault, with the three faults of the routed check open on their pending
rows. The stale hold row is removed, and each other miss has a row in
signoff/pending.

The setup slack at sign-off (+0.461 ns) is 0.6 ns below the flow's routed
figure (+1.063 ns) on its worst path, the ``rec_ready`` input, which the
hold repair on the global routes had delayed by about 1.2 ns. The project's
own scripts on the final netlist: scan shift passes on all eight chains,
the four-state check samples 1,737 control values after reset with none
unknown, and the routed check fails as above.

.. image:: converged-route.png
   :width: 480
   :alt: routed vdv, the L outline with both SRAM groups under the met5 straps

.. list-table::
   :header-rows: 1

   * - figure
     - full pass (four passes)
     - this run
   * - detailed-route violations
     - 1,751
     - 0
   * - nets over the antenna ratio (flow's check)
     - 3
     - 4
   * - routed setup WNS, ss (SPEF at each corner)
     - not read this way
     - +1.063 ns
   * - routed hold WNS, ss and ff (SPEF at each corner)
     - not read this way
     - +0.237 ns and +0.044 ns
   * - SRAM clock pins outside the window, ss (routed check)
     - 12
     - 8

The next run
------------

The fixes for the clock misses and for slew were then moved ahead of
routing (``e8d5966``), and the same placement was taken through the clock
stage, global and detailed route, fill and GDS in a second build folder
(build/flow-next). The clock stage moves a port register that is more than
half the window late up one level of the tree, onto its leaf buffer's input,
since that net carries the same gated clock one buffer earlier (2 registers,
+0.898 and +0.534 ns). It balances in up to eight rounds (the far SRAMs
took seven buffers), and repair leaves a 50% slew and 20% capacitance
margin after the tree and again on the global routes::

   port register u_compare.u_tiles.g_ring[7].entry[139]$_DFF_P_/CLK +0.898 late, moved up one level
   clock core_clk slow: mean 4.269, registers 3.575 to 5.169, port registers worst +0.471 (...), 0 outside 0.500
   after repair slow: setup wns 1.673 tns 0.000, hold wns 0.212 tns 0.000
   after antenna repair slow: setup wns 0.784 tns 0.000, hold wns 0.226 tns 0.000

The router converged in eight passes again (33,966 to 0), the antenna round
found 78 nets, and after it no net breaks the ratio. Routed, with the SPEF
read at each corner::

   routed slow: setup wns 1.263 tns 0.000, hold wns 0.268 tns 0.000
   routed fast: setup wns 4.259 tns 0.000, hold wns 0.027 tns 0.000
   clock core_clk slow: mean 3.855, registers 3.260 to 4.619, port registers worst +0.350 (...), 0 outside 0.500
   sram clocks core_clk slow: 16 pins, -0.321 to +0.106 from the mean, 0 outside 0.500

The routed check passes in full on this layout (utilization 52.6% of the L,
SRAM address slew within 0.067 ns). The flow's slew report has 33 pins over
0.75 ns at ss, and the worst (1.26 ns) are
the inputs of leaf clock buffers on one clock net that carries antenna
diodes, which slew repair leaves alone. The sign-off command has not yet run
on this layout.

.. list-table::
   :header-rows: 1

   * - figure (SPEF at each corner unless stated)
     - ``d26e8e2``
     - ``e8d5966``
   * - routed setup WNS, ss
     - +1.063 ns
     - +1.263 ns
   * - routed hold WNS, ss and ff
     - +0.237 and +0.044 ns
     - +0.268 and +0.027 ns
   * - port registers outside the window, ss
     - 1 (+0.660 ns)
     - 0 (worst +0.350 ns)
   * - SRAM clock pins outside the window, ss
     - 8
     - 0
   * - slew misses at ss
     - 1,524 (sign-off)
     - 33 (flow's report; sign-off not run)
   * - nets over the antenna ratio, flow's check
     - 4
     - 0
