Full pass on the frozen RTL
===========================

The RTL with page numbers, the carried registration, synchronized peer flags
and the record status bit, through every stage from synthesis, at 8 threads in
build/flow. Scripts as committed with this record. The detailed router was
capped at four passes, so the run ends with a routed database that still has
violations.

Synthesis and placement
-----------------------

Synthesis gave 49,075 cells (46,624 without buffers and ties), 2,778 more
than the 7-offset netlist of the first pass. The new cells are the
peer-flag synchronizers and the four-sample handshakes in the crossings, the
8-bit page tags and page-length entries, the start-line seek of the fetcher,
and the registration hold. ``H_OFFSETS`` stays at 7, its lowest setting.

Placed timing with ideal clocks, at the slow corner with 5% derates and 0.357
ns of uncertainty::

   core period 11.904: wns 2.354 tns 0.000
   core period 11.904: accumulator slack 4.846
   core period 11.428: wns 2.092 tns 0.000
   core period 11.428: accumulator slack 4.370

This meets the freeze gate of the specification (no negative slack at 11.428
ns and 0.5 ns on the accumulator paths at 11.904 ns). The first placement of
this RTL missed by -0.508 ns on a path from ``rec_ready`` through the 16-bit
increment of ``rec_sent``::

   Startpoint: rec_ready (input port clocked by core_clk)
   Endpoint: u_compare.rec_sent[14]$_DFFE_PN0P_
   ...
                                    -0.508   slack (VIOLATED)

The compare unit now registers the accepted handshake and counts it one cycle
later, which the interface does not see, and the slack went to +2.354 ns.
The floorplan check passed on this placement except one item: the buf_12
that drives ``addr0[1]`` of SRAM 4 was moved 10.06 um from its pin by the
detailed placer, against the check's 10 um. The placement stage now releases
only fixed cells that overlap a neighbour (67 here), and the check passed on a
trial placement with that change. It is not yet part of a full run.

Scan, clock tree and global route
---------------------------------

Seven ``clk`` chains of 1,731 or 1,732 flip-flops and one ``hclk`` chain of
870. The clock stage (see the record *Clock tree and SRAM pin edges*) gave::

   clock core_clk slow: mean 4.255, registers 3.580 to 5.417, port registers worst +0.475 (...), 0 outside 0.500
   clock core_clk fast: mean 1.674, registers 1.393 to 2.109, port registers worst +0.179 (...), 0 outside 0.500
   after repair slow: setup wns 1.647 tns 0.000, hold wns 0.230 tns 0.000
   after repair fast: setup wns 4.527 tns 0.000, hold wns 0.050 tns 0.000

Global route had no overflow. Hold at the fast corner was repaired once more
on the global routes (66 buffers), and five rounds of antenna repair then
inserted 3,904 diodes::

   Total          2269620        497473           21.92%             0 /  0 /  0
   after hold repair fast: setup wns 4.664 tns 0.000, hold wns 0.048 tns 0.000
   after antenna repair slow: setup wns 1.817 tns 0.000, hold wns 0.044 tns 0.000
   after antenna repair fast: setup wns 4.664 tns 0.000, hold wns -0.318 tns -4.612

The worst hold endpoints after the antenna repair are SRAM inputs of the
right group (``din0``, ``addr0`` and ``csb0`` of SRAMs 4 and 6, read with
placement parasitics from the saved database). The likely cause, not yet
confirmed, is diodes on those nets, whose pins carry the small gate area that
the run-time LEF gives them: their load slows the data edges, and the SRAM's
hold requirement grows with the input transition. A hold repair
after the antenna repair stopped with ``EST-0104`` (inconsistent parasitics
state) on the global routes, so it is left to the routed database.

.. list-table::
   :header-rows: 1

   * - figure
     - placement, ideal clocks
     - after the tree and repair
     - global route, after antenna repair
   * - setup WNS, slow
     - +2.354 ns
     - +1.647 ns
     - +1.817 ns
   * - hold WNS, slow and fast
     -
     - +0.230 ns and +0.050 ns
     - +0.044 ns and -0.318 ns
   * - port registers outside the window
     -
     - 0
     - 0
   * - overflow
     -
     -
     - 0

Detailed route
--------------

Detailed routing was capped at four passes (iterations 0 to 3), with a
violation report after each::

   [INFO DRT-0199]   Number of violations = 34652.
   [INFO DRT-0199]   Number of violations = 13813.
   [INFO DRT-0199]   Number of violations = 12094.
   [INFO DRT-0199]   Number of violations = 1174.

The last pass cut the count tenfold, so the route converges, and the cap
alone leaves the rest. The violations lie mostly in the upper-left logic
quadrant (x 400 to 1,400 um, y 1,400 to 2,000 um), as met1 shorts and
spacing. The antenna check then found 85 nets, the repair put in 265 diodes,
and its incremental route (again four iterations) ended at 1,751 violations
with 3 nets still over the antenna ratio::

   Viol/Layer        mcon   met1    via   met2   via2   met3   met4
   Cut Spacing          1      0      1      0      1      0      0
   Metal Spacing        0    559      0    106      0     24      7
   Min Hole             0      1      0      2      0      0      0
   Short                0    985      0     54      0     10      0

Fill, the abstract cut to the L and the GDS followed (picture below).
Timing on parasitics from OpenRCX with the flow's rules, both corners in one
session (these routed figures are wrong: the record *Converged route* found
that the extraction, timed in the session, reads the clock tree about 1.6
ns early at ss)::

   routed slow: setup wns 2.811 tns 0.000, hold wns 0.158 tns 0.000
   routed fast: setup wns 4.846 tns 0.000, hold wns -0.014 tns -0.036
   clock core_clk slow: mean 2.258, registers 2.018 to 2.656, port registers worst +0.398 (...), 0 outside 0.500
   clock core_clk fast: mean 0.860, registers 0.759 to 1.023, port registers worst +0.163 (...), 0 outside 0.500

The extracted clock wires are far lighter than the placement estimate, so the
insertion delay is about half of what the stages before saw (2.26 ns against
4.26 ns at ss). The electrical report has 90 slew misses against the 0.75 ns
limit. Four are SRAM clock pins at 1.26 ns (SRAMs 4 to 6): the clock stage put
one ``clkbuf_2`` in front of both clock pins of an SRAM, at their centre,
which lies across the macro from both pins. 85 are antenna diodes at up to
0.94 ns. That stage must give each SRAM clock pin its own delay buffer beside
the pin.

.. image:: full-pass.png
   :width: 480
   :alt: routed vdv, the L outline with the met5 straps over both SRAM groups

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - routed, OpenRCX
   * - setup WNS, slow
     - +1.817 ns
     - +2.811 ns
   * - hold WNS, slow and fast
     - +0.044 ns and -0.318 ns
     - +0.158 ns and -0.014 ns (TNS -0.036 ns)
   * - core_clk insertion at ss, mean
     - 4.07 ns
     - 2.26 ns
   * - detailed route violations
     -
     - 1,751 after the antenna pass
   * - antenna nets over the ratio
     - 
     - 3

The project's own checks on the final database and netlist::

   utilization 51.6% of the L core, cells 21.2% of the area that the macros leave
   core_clk slow: insertion mean 2.258 ns, registers 2.018 to 2.656 ns, skew 0.638 ns
   core_clk fast: insertion mean 0.860 ns, registers 0.759 to 1.023 ns, skew 0.265 ns
   fabric_clk slow: insertion mean 1.782 ns, registers 1.415 to 1.924 ns, skew 0.509 ns
   FAIL  u_ring.u_ram\[3\].u_line_ram.u_sram/clk1 slow -0.715 ns from the registers' mean (window 0.500)
   pass  switching limited pins within 0.10 ns at the slow corner, worst 0.057 ns (0 over: )
   routed check: 12 failed
   sampled 1737 control values after reset, 0 unknown
   X-AFTER-RESET PASS
   chain 0: length 1731 in the list, first one out after 1731 shifts, 0 mismatches over 10 cycles
   chain 7: length 870 in the list, first one out after 870 shifts, 0 mismatches over 871 cycles
   SCAN-SHIFT PASS

The routed check fails on 12 of the 16 SRAM clock pins, which lie 0.52 to
0.72 ns before the registers' mean at ss (all 16 are inside the window at ff).
The clock stage delayed them to the mean as the placement estimate saw it, and
the extracted clock wires are lighter. The balancing has to be judged on
routed parasitics, or in an ECO round on the routed database. The 144
switching address pins of R8 pass at 0.057 ns at worst, and the 32 ``wmask0``
pins are tied off. The four-state check and the scan-shift run, which
flushes a pattern through all eight chains, pass on the final netlist.

Sign-off timing
---------------

``signoff run signoff/vdv.toml --only timing`` on this layout (cf68d0c, all
three modes at all three corners, parasitics extracted by the command,
9.5 minutes)::

   PASS  parasitics   3 of 3 items passed, 377 s
   FAIL  electrical   13 of 28 items passed, 377 s
           fail slew/func/ss_100C_1v60: 2122 pins over; worst u_ring.u_ram[5].u_line_ram.u_sram/clk0 4.505 ns (at most 0.75), ...
           fail capacitance/func/ss_100C_1v60: 6 pins over; worst port_delay_1_2918607/X 412.9 fF (at most 181.3), ...
   PASS  corners      15 of 15 items passed, 379 s
   FAIL  slack        69 of 72 items passed, 380 s
           fail hold/func/ff_n40C_1v95: -0.018722 ns (at least 0), u_ring.u_write[1].u_bus.ram_addr[5]$_DFF_P_/Q to u_ring.u_ram[6].u_line_ram.u_sram/addr0[5]; 3 of 26856 endpoints miss, by 0.03691 ns in all
   PASS  constrained  26 of 26 items passed, 564 s
   FAIL  clocks       21 of 24 items passed, 564 s
           fail slew/func/tt_025C_1v80: 313.49 ps (at most 150), u_cdc.status_staged[2]$_DFF_PN0_/CLK; 388 of 12989 pins over
   PASS  exceptions   3 of 3 items passed, 564 s
   PASS  sdc          30 of 30 items passed, 565 s
   figures: period_ns=11.904 setup_slack_ns=1.8318 hold_slack_ns=-0.018722 ...

Setup passes everywhere with +1.832 ns, and the port registers lie inside
their window at every corner. The three failing groups share one cause: the
port-register and SRAM-pin delay buffers are one ``clkbuf_2`` each, whatever
their load. On leaf nets with many port registers, and between the two
clock pins of an SRAM, that buffer drives up to 413 fF, so the clock slew
behind it breaks the 150 ps clock limit at tt and the 0.75 ns limit at ss.
The 85 antenna diodes add slew misses of their own, and three SRAM address
inputs miss hold at ff by up to 19 ps. Each miss is listed in
signoff/pending. The next pass sizes each delay buffer for its load, puts one
beside each SRAM clock pin, judges the balance on routed parasitics, and
repairs hold after the antenna repair.

Not run on this database: the other sign-off groups (gate-level simulation,
equivalence, structure, crossings, layout, antennas, power and IR drop, DRC
and LVS), and the three faults of the routed check.
