Placement at H_OFFSETS 7
========================

The netlist at the chosen setting, 7 offsets, through the whole flow to
detailed placement, on commit ``bd5e247`` (``make place``, 8 threads).
This is the run that the placed-timing gate and the freeze gate are judged
on.

Synthesis gave 46,297 cells (44,055 without buffers and ties) and 2.715 mm2
of cell and SRAM area. ``flow/scripts/outline.tcl`` sized the L from it::

   cell and sram area 2715030 um2, core 5903707 um2, utilization 45.99%
   set die_width 3585.24
   set die_height 2241.28
   set notch_width 1792.62
   set notch_height 1120.64

Global placement repaired 402 slew violations with 462 buffers and 236
resizes, and the timing-driven passes inserted 875 buffers in 1,069 nets.
Detailed placement moved cells by 1.2 um on average and 214.3 um at most.
The placed design holds 51,366 standard cells without taps (0.594 mm2), so
utilization over the L core is 48.6% with the SRAMs.

Placed timing at ss_100C_1v60, ideal clocks, 5% derates, 0.357 ns setup
uncertainty::

   core period 11.904: wns 0.852 tns 0.000
   core period 11.428: wns 0.590 tns 0.000
   worst slack min 0.094
   u_track.u_rows[0].u_row.u_acc[3].magnitude[14]$_SDFF_PN0_/D   11.09   6.76   4.33 (MET)

The worst path again runs from ``rec_ready`` through the 16-bit ``rec_sent``
increment (10.01 ns of arrival). The accumulator copies keep 4.33 ns of slack
at 11.904 ns, against the 0.5 ns that the freeze gate asks.

.. list-table::
   :header-rows: 1

   * - gate
     - asked
     - measured
   * - placed WNS at 11.904 ns
     - -0.6 ns or better
     - +0.852 ns
   * - placed WNS at 11.428 ns
     - 0 or better
     - +0.590 ns
   * - accumulator slack at 11.904 ns
     - 0.5 ns or more
     - 4.33 ns

``scripts/check_floorplan.tcl`` passed every item: the six-corner die, 45.99%
starting utilization, the SRAMs fixed with the upper row of each group FS
(``MX``) and the lower row N (``R0``), no general logic in the channels,
144 address pins each driven by a ``buf_12`` within 10 um, every port on its
side, routing on met1 to met4 and 12,643 scan flip-flops.

Not covered by this run: the clock tree, so all slacks use ideal clocks;
scan chains are not stitched; the 32 ``wmask0`` pins are tied in the RTL
and have no driver; routing, parasitics and the fast corner. Four pins are
slightly over the SDC's 0.75 ns transition limit after placement (0.78 ns
at worst, on ``_55904_/Y``), to be repaired with the tree.

.. image:: placement-h7.png
   :width: 640
