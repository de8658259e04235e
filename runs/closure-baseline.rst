Closure baseline
================

The baseline of closure is the layout of flow ``e8d5966`` on the frozen RTL
``3da8cf5``, routed to GDS and signed off by one ``make signoff`` (commit
``0aade98``, which adds the locked outline goal and records the figures). The
run took 151 minutes. Its figures are in runs/signoff.csv.

Verdict
-------

::

   SIGNOFF FAIL vdv (not signed off): 26 passed; failed: antenna, clocks, faults; open: electrical; not applicable: frozen, rebuilt, levels, record

The project's own scripts passed on the same database::

   X-AFTER-RESET PASS   (1737 control values after reset, 0 unknown)
   SCAN-SHIFT PASS
   routed check: all passed

.. list-table::
   :header-rows: 1

   * - item
     - converged route (``d26e8e2``)
     - baseline (``e8d5966``)
   * - setup, worst at ss
     - +0.461 ns
     - +0.679 ns (``rec_ready`` to ``u_compare.u_fifo.held[4]``)
   * - hold, worst at ff
     - +0.055 ns
     - +0.042 ns
   * - slew misses (ss / tt / ff)
     - 1,524 / 101 / 13
     - 33 / 19 / 0
   * - capacitance misses
     - 1
     - 0
   * - clock pins over 150 ps at tt
     - 82
     - 93 of 12,989, worst 297 ps
   * - port skew at ss (core clock)
     - 0.735 ns
     - 0.417 ns, within 0.5
   * - nets over the antenna ratio
     - 4
     - 0
   * - SRAM clock pins outside the window (routed check)
     - 8 of 16
     - 0
   * - static IR drop (VPWR / VGND)
     - 0.36% / 0.33%
     - 0.36% / 0.34%
   * - power
     - 143.6 mW
     - 145.8 mW

What failed
-----------

Antenna and clocks failed only on pending rows that nothing fails any more
(the four antenna nets and the port skew), besides the clock slew below. The
routed-check faults ``cell_in_notch`` and ``weak_sram_driver`` now pass their
clean copy and catch their planted fault, so their rows went too.

``late_sram_clock`` was not caught::

   fail late_sram_clock: the command exited with 0 and did not print 'FAIL  u_ring.u_ram\\[0\\].u_line_ram.u_sram/clk1'

The three ``clkbuf_1`` that the fault plants before the SRAM's read clock add
about 0.35 ns at ss, and on this layout that pin sat close enough to the mean
to stay inside the 0.5 ns window. The fault now plants ten, and the routed
check then prints ``FAIL  u_ring.u_ram\[0\].u_line_ram.u_sram/clk1 slow +1.157
ns from the registers' mean`` on a copy of this database (run by hand, the
fault's build and ``make check-routed``).

The 33 slew misses at ss all sit on the ``clk`` tree, which clocks the SRAM
clock pins and the clock gates. Its two level-1 nets span 2.5 and 2.3 mm
(half-perimeter) with 14 leaf buffers each, because the tree builder formed
macro clusters up to 1,366 um across::

   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1366.2 um.
   fail slew/func/ss_100C_1v60: 33 pins over; worst clkbuf_leaf_27_clk/A 1.397 ns (at most 0.75), ANTENNA_1965/DIODE 1.397 ns (at most 0.75)

Of the 93 clock pins over 150 ps at tt, 90 hang on port delay buffers
(``clkbuf_2`` with up to 7 registers and ``clkbuf_4`` with up to 13) at 150
to 175 ps. The other three are registers on trunk nets: two moved up the tree
as late port registers and ``u_track.delay_data[230]``, which the tree builder
put on a level-2 net. The worst is ``u_cdc.status_held[33]`` at 297 ps.

Setup at sign-off, +0.679 ns, is on the ``rec_ready`` input, which carries a
``dlygate4sd3_1`` and a ``clkdlybuf4s15_1`` from hold repair, 1.65 ns at ss
for 0.49 ns of hold at ff, all of it ahead of the fan-out.
