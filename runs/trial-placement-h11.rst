Trial placement at H_OFFSETS 11
===============================

The first full-size netlist (``H_OFFSETS`` 11, delay-oriented ABC script,
53,984 cells) through floorplan, scan flop replacement, SRAM pin drivers,
power grid, timing-driven global placement and detailed placement. RTL of
commit ``292f013``, flow as in commit ``876189f`` (outline 3,621.12 x
2,263.04 um, notch 1,810.56 x 1,131.52, computed from this synthesis),
8 threads.

Placed timing at ss_100C_1v60 with ideal clocks, 5% derates and 0.357 ns of
setup uncertainty, from ``flow/scripts/report_timing.tcl``::

   worst slack max 0.921   (core period 11.904)
   worst slack max 0.659   (core period 11.428)
   worst slack min 0.075
   tns max 0.000

The worst path starts at ``rec_ready`` (5.36 ns of external delay at the
45% budget) and ends at the ``rec_sent`` counter. After placement the
design held 59,333 cells.

An earlier pass of the same netlist, before port buffering and the
don't-use list were in the flow, gave +0.498 and +0.236 ns. The fast-corner
hold check before the clock tree read -0.16 ns on ``hresetn`` removal and on
input paths with a minimum delay of 0, which is left to hold repair after
the tree.

This run showed that the delay-oriented script meets both periods with
margin at the largest size considered, so it was kept for the size bracket.
