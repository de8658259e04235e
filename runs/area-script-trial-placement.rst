Area-script trial placement
===========================

The area-oriented ABC script gave the count nearest 36,000 cells at 13
offsets (37,695 cells). This run took that netlist through the project's
floorplan and placement stages to see whether it could meet the clock.
RTL of commit ``292f013`` with ``H_OFFSETS`` 13 in a copy of the package,
flow scripts as in commit ``876189f`` with the outline of the 11-offset
delay-script synthesis, 8 threads.

Placed timing at ss_100C_1v60, ideal clocks, 5% derates and 0.357 ns of
setup uncertainty::

   core period 11.904: wns -1.918 tns -47.104
   core period 11.428: wns -2.394 tns -112.981

The worst paths all run through the accumulator's low-part add::

   0.61    0.61 v u_track.u_rows[3].u_row.u_acc[6].magnitude[0]$_SDFF_PN0_/Q
   1.18    1.79 v _45823_/SUM (sky130_fd_sc_hd__fa_1)
   0.95    2.74 v _46468_/COUT (sky130_fd_sc_hd__fa_1)
   ...
   0.99   12.05 v _45824_/COUT (sky130_fd_sc_hd__fa_1)
   0.66   12.70 v _48241_/SUM (sky130_fd_sc_hd__ha_1)
          -1.92   slack (VIOLATED)

The kit's adder map turns each add into a ripple chain of ``fa_1`` cells at
about 1.2 ns a bit at the slow corner, so the 10-bit low part and its
carry-save level take 12 ns. The RTL already splits the 20-bit sum, and a
further split would only move the limit. The flow keeps the delay-oriented
script, which met both periods at 11 offsets (trial placement at
``H_OFFSETS`` 11), and ``H_OFFSETS`` is set within that flow.

Global placement inserted 328 buffers, and the placed cell area was
637,318 um2. Hold at the slow corner, ideal clocks: +0.118 ns.
