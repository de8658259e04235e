Hold repair with a setup margin, and clock-pin slew
===================================================

This run rebuilt the baseline's placement (flow ``e8d5966``) from the clock
stage onwards with flow ``454dfa1``, routed it to GDS and ran the sign-off
command's timing group and antenna check on it
(``signoff run signoff/vdv.toml --only timing,antenna``). The rest of the
sign-off command did not run on this layout.

.. image:: closure-hold-margin.png
   :width: 480

Cause and fix
-------------

On the baseline, setup at sign-off was +0.679 ns on the ``rec_ready``
input. Hold repair had put a ``dlygate4sd3_1`` between the port and its input
buffer and sized that buffer to a ``clkdlybuf4s15_1``. Together they add 1.65
ns at ss for 0.49 ns of hold at ff, and they sit ahead of the whole fan-out,
so the long paths into the record FIFO pay for the short ones::

   1    0.00    0.12    1.21   10.22 v hold21963/X (sky130_fd_sc_hd__dlygate4sd3_1)
   2    0.01    0.14    0.44   10.66 v input282/X (sky130_fd_sc_hd__clkdlybuf4s15_1)

Both hold repairs (after the tree and on the global routes) now run twice.
The first keeps 1.5 ns of setup slack (``repair_timing -hold -setup_margin``),
so the delay goes where the setup slack is, at the short paths' registers.
The second has no setup margin and mends whatever the first left. After the
tree the first pass fixed 1,567 endpoints with 1,385 buffers and the second
found nothing, and on the global routes the first fixed 203 endpoints with
197 buffers. The ``rec_ready`` net now carries no hold cell.

90 of the baseline's 93 clock pins over 150 ps at tt hung on port delay
buffers with up to 13 registers. The delay buffers now take at most 3
(``clkbuf_2``), 7 (``clkbuf_4``) or 14 (``clkbuf_8``) loads, with
``clkbuf_16`` above that. A late port register that moves up the tree takes a
``clkbuf_16`` of its own beside it when the new net's driver is more than 150
um away (one group here).

A first attempt at the ``clk`` tree, the one that clocks the SRAMs and the
clock gates, buffered every branch every 250 um and limited macro clusters to
250 um. Judged after the tree, it was rejected: mean latency at ss rose from
4.26 to 5.26 ns and the spread from 1.6 to 1.9 ns, 51 port registers came out
late instead of 2, and the longest clock net still spanned 2.9 mm, since the
SRAMs' delay buffers hung on one level-2 net.

Global routing left one gcell one track over capacity after 10 congestion
passes, in a channel of long-wire buffers. With 30 passes it had no overflow.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - baseline (``e8d5966``)
     - this run (``454dfa1``)
   * - setup after the tree (flow, ss)
     - +1.549 ns
     - +1.673 ns
   * - setup after antenna repair at global route (flow, ss)
     - +0.784 ns
     - +1.870 ns
   * - setup, routed (flow's extraction, ss)
     - +1.263 ns
     - +2.221 ns
   * - setup at sign-off (ss)
     - +0.679 ns
     - +1.588 ns (``rec_ready`` to ``u_compare.u_fifo.read_pointer[4]``)
   * - hold at sign-off (ss / tt / ff)
     - +0.247 / +0.114 / +0.042 ns
     - +0.123 / **-0.102** / +0.019 ns
   * - clock pins over 150 ps at tt
     - 93, worst 297 ps
     - 2, worst 292 ps (``u_track.delay_data[230]``)
   * - port skew at ss (core clock)
     - 0.417 ns
     - 0.367 ns (``u_cdc.status_held[33]``)
   * - slew misses (ss / tt / ff)
     - 33 / 19 / 0, worst 1.397 ns
     - 34 / 34 / 2, worst 2.808 ns
   * - nets over the antenna ratio
     - 0
     - 3
   * - SRAM clock pins outside the window (routed check, ss)
     - 0 of 16
     - 8 of 16, +0.76 to +1.26 ns late

Setup slack histogram at sign-off (func, ss; ``scripts/slack_histogram.tcl``
on the run's layout and parasitics, which reads the same worst slack as the
command)::

   [ 1.588,  2.637): * (104)
   [ 2.637,  3.686): * (192)
   [ 3.686,  4.735): *** (586)
   [ 4.735,  5.784): ***** (1136)
   [ 5.784,  6.833): ********** (2284)
   [ 6.833,  7.882): **************** (3518)
   [ 7.882,  8.931): ************** (3154)
   [ 8.931,  9.980): ****************************** (6578)
   [ 9.980, 11.029): ************************************************** (10955)

On the baseline the same script read +0.679 ns, with 38 endpoints below
1.78 ns.

What got worse
--------------

The ``clk`` tree's level-1 net ``clknet_1_1_0_clk`` reaches 14 leaf buffers
over 2.3 mm, and on this route its far end arrives with 2.8 ns of slew at ss.
Its leaf ``clkbuf_leaf_24_clk`` then takes 2.26 ns, so the clock of SRAMs 4 to
7 comes 0.76 to 1.26 ns after the registers' mean, where the clock stage had
balanced it on placement estimates::

   fail slew/func/ss_100C_1v60: 34 pins over; worst clkbuf_leaf_24_clk/A 2.808 ns (at most 0.75)
   FAIL  u_ring.u_ram\[6\].u_line_ram.u_sram/clk0 slow +1.258 ns from the registers' mean (window 0.500)
   fail hold/func/tt_025C_1v80: -0.10158 ns (at least 0), u_ring.u_write[1].u_bus.ram_we[0]$_DFF_PN0_/Q to u_ring.u_ram[4].u_line_ram.u_sram/csb0; 4 of 26856 endpoints miss

The late SRAM clock costs hold at the SRAM inputs at tt (4 endpoints), and the
routed check fails, so its three faults cannot pass their clean copy. The
same tree gave the baseline its 33 slew misses. The fix belongs in the tree
itself: the macro clusters and the level-1 nets of the ``clk`` tree must be
short enough to route within the slew limit, and the SRAM delay chains
balanced on the routed wires (the routed ECO stage). One antenna round after
detailed routing left 3 nets over the ratio, where the baseline's left none.

Not run on this layout: the function, logic, layout and deck checks of the
sign-off command, the faults, the scan-shift run and the four-state check.
