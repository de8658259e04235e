Sign-off run of the committed flow, SRAM clocks mid-window
==========================================================

The layout of the committed flow at ``892e36d`` (clock stage of
``d6a3b35`` and ``1624147``, ECO take-back to mid-window of ``892e36d``) on
the frozen RTL ``3da8cf5``, signed off by ``make signoff-base THREADS=7``
at project commit ``f5e269e`` (which renews doc/pin_order.txt from this
layout), in the main build folder. The run started at 06:50:54 and took 93
minutes: the hand-off views, the sign-off command with ``--record`` (68
minutes), the four-state check, the scan-shift run and the routed check.
Its figures are in runs/signoff.csv.

Verdict
-------

::

   SIGNOFF FAIL vdv (not signed off): 26 passed; failed: antenna, slack, faults; open: clocks, electrical; not applicable: frozen, levels, record
   X-AFTER-RESET PASS
   SCAN-SHIFT PASS
   routed check: all passed

The three failed groups failed only on pending rows under which nothing
failed any more::

   FAIL  antenna      1 of 2 items passed, 946 s
           fail pending/nets: nothing fails under the pending row vdv:antenna:nets: remove the row
   FAIL  slack        72 of 73 items passed, 2000 s
           fail pending/hold/*/tt_025C_1v80: nothing fails under the pending row vdv:slack:hold/*/tt_025C_1v80: remove the row
   FAIL  faults       4 of 7 items passed, 334 s
           fail pending/late_sram_clock: nothing fails under the pending row vdv:faults:late_sram_clock: remove the row
           fail pending/cell_in_notch: nothing fails under the pending row vdv:faults:cell_in_notch: remove the row
           fail pending/weak_sram_driver: nothing fails under the pending row vdv:faults:weak_sram_driver: remove the row

Those rows, and the routed check's own row, are removed from
signoff/pending in the commit of this record. Each of the four faults of
the routed check (``late_sram_clock``, ``cell_in_notch``,
``weak_sram_driver``, ``rotated_sram``) passed its clean copy and caught
its planted fault (4 of 7 items, the other 3 being the stale rows). Two
groups stay open, with rows in signoff/pending:

::

   OPEN  electrical   25 of 28 items passed, 1993 s
           fail slew/func/ss_100C_1v60: 28 pins over; worst clkbuf_leaf_13_clk/A 0.7964 ns (at most 0.75), ANTENNA_2463/DIODE 0.7962 ns (at most 0.75)
   OPEN  clocks       21 of 24 items passed, 2373 s
           fail slew/func/tt_025C_1v80: 302.14 ps (at most 150), u_cdc.status_held[98]$_DFF_P_/CLK; 18 of 12989 pins over

(the capture and shift items read the same). Every other group passed:
lock, rebuilt (the pin order), design, size, structure, equiv, bench,
crossings, placement, coverage, grid, power, macros, parasitics, corners,
lvs, routing, gatesim, exceptions, constrained, sdc, ir, rtl, mutants, drc
and goals.

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - closure baseline (``e8d5966``)
     - this run (``892e36d``)
   * - setup, worst at ss (func)
     - +0.679 ns
     - +1.823 ns
   * - hold, worst (ss / tt / ff)
     - +0.042 ns at ff
     - +0.275 / +0.112 / +0.050 ns
   * - slew misses (ss / tt / ff)
     - 33 / 19 / 0
     - 28 / 0 / 0
   * - register clock pins over 150 ps at tt
     - 93 of 12,989, worst 297 ps
     - 18 of 12,989, worst 302 ps
   * - port skew at ss (core clock)
     - 0.417 ns
     - 0.375 ns, within 0.5
   * - nets over the antenna ratio
     - 0
     - 0
   * - SRAM clock pins outside the window (routed check)
     - 0 of 16
     - 0 of 16, -0.351 to +0.158 ns at ss
   * - static IR drop (VPWR)
     - 0.36%
     - 0.36%
   * - power
     - 145.8 mW
     - 146.7 mW
   * - wire length, vias
     - 3.551 m
     - 3.549 m, 484,172 vias
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0

The setup slack histogram of the functional mode at ss, on this run's
layout and parasitics (scripts/slack_histogram.tcl), has no endpoint
below +1.823 ns::

   worst slack max 1.82
   [ 1.823,  2.858): * (36)
   [ 2.858,  3.892): * (154)
   [ 3.892,  4.927): **** (928)
   [ 4.927,  5.962): ****** (1398)
   [ 5.962,  6.996): *********** (2415)
   [ 6.996,  8.031): ************** (3115)
   [ 8.031,  9.066): ***************** (3716)
   [ 9.066, 10.100): ************************** (5672)
   [10.100, 11.135): ************************************************** (11073)
   [11.135, 12.170): * (4)
   [12.170, 13.204):  (0)
   [13.204, 14.239): * (6)
   [14.239, 15.274): * (11)
   [15.274, 16.308): * (48)
   [16.308, 17.343): * (75)
   [17.343, 18.378]: ***** (1199)

The setup class of the closure is met: the aim was about +1.0 ns at ss
after hold repair, and the sign-off run reads +1.823 ns.

Causes of what is open
----------------------

**Slew at ss.** The 28 pins lie on two level-3 nets of the ``clk`` tree:
``clknet_3_3_0_clk`` (leaf buffers 12, 13 and 48 to 50, the clock gates of
``u_cdc.u_status_held_gate`` and ``u_ring.u_write[1]``) and
``clknet_3_5_0_clk`` (the delay buffers of the SRAM row of SRAMs 4 to 7,
leaf buffer 57 and their antenna diodes). The flow run with the kit's
rules (next section of the closure) reports the same pins with the same
slews before its first round and splits exactly these two nets besides the
SRAM row of SRAMs 0 to 3. They are over by 0.001 to 0.046 ns. The flow's own extraction, with
the platform's nominal rules and no via resistance, timed them under 0.75
ns, so the ECO rounds did not split them. The sign-off command extracts
with the kit's maximum rules at ss and the kit's contact and via
resistances. The fix is for the flow to extract the same way.

**Clock-pin slew at tt.** 18 register clock pins: 13 on two level-3 nets
of the ``u_track.u_stream[0].u_window`` gated clock (152 to 173 ps), 2 on
the port delay buffer ``port_delay_2_3518736`` (a ``clkbuf_2``, 228 ps),
and three registers that the tree builder hung on a root net
(``clknet_0_u_cdc.status_held_clk``, 302 ps), a level-2 net (273 ps) and a
leaf net (189 ps). The list comes from the sign-off run's tt parasitics,
read with the tt Liberty (a scratch script over every ``CLK`` pin). The ECO
rounds act only on nets over the 0.75 ns limit at ss, and the flow times
no tt corner, so none of these nets was touched.

During this run the 87.5 MHz revision's views, built side by side, were
written into the base's hand-off folder, because the base's HANDOFF_DIR
reached the sub-make through the environment (fixed in ``68f1c1d``). The
base's only check on that folder, ``rebuilt``, ran at the start, before
they were written.
