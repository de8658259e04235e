Integration notes
=================

The verifier (``vdv``) is a hard block with two clock domains. The core domain
runs on ``clk`` and serves the camera, AXI4 and defect record ports, and the
fabric domain runs on ``hclk`` and serves the AHB-Lite register slave. The
chip holds two instances, one for each camera segment. Port behaviour and the
register map are given in *Interface of the variable-data print verifier*,
and the internal design in *Variable-data print verifier specification*.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - function
     - frequency
   * - ``clk``
     - core clock
     - 84.0 MHz base, 87.5 MHz ECO revision, 25 MHz in the test modes
   * - ``hclk``
     - fabric clock
     - 50 MHz, 25 MHz in the test modes
   * - ``rst_n``
     - core reset, active low
     - asynchronous
   * - ``hresetn``
     - AHB-Lite bus reset, active low
     - released in step with ``hclk``

The two clocks are asynchronous to each other, and the chip needs no phase
relation between them. ``clk`` enters on the notch edge beside the camera
pins, so the camera receiver and the block's first registers share the core
clock near that corner.

``rst_n`` may assert and release at any time. It is synchronized to ``clk``
inside the block. The AXI4 interconnect must be reset by the same ``rst_n``,
because the block drops every outstanding burst at a core reset and would take
a late response as the answer to a new read. ``hresetn`` is used without a
synchronizer, so the system must release it on an ``hclk`` edge, as AHB-Lite
requires, within the 45% input budget. Either reset may come alone while the
other domain keeps running. During a core reset ``axi_arvalid``,
``axi_rready`` and ``rec_valid`` are low and camera beats are ignored. During a
fabric reset ``ahb_hreadyout`` is high with an OKAY response.

Port timing
-----------

Each budget is the share of the period that the chip may use outside the
block. Minimum external delays are 0. The block is signed off with
``sky130_fd_sc_hd__buf_2`` driving every input and 15 fF on every output.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block
     - 84 MHz
     - 87.5 MHz
   * - ``cam_*`` inputs
     - ``clk``
     - 35%
     - 4.17 ns
     - 4.00 ns
   * - ``axi_*`` inputs and outputs
     - ``clk``
     - 50%
     - 5.95 ns
     - 5.71 ns
   * - ``rec_*`` inputs and outputs
     - ``clk``
     - 45%
     - 5.36 ns
     - 5.14 ns
   * - ``ahb_*`` inputs and outputs, ``hresetn``
     - ``hclk``, 20 ns
     - 45%
     - 9 ns
     - 9 ns
   * - ``scan_in``, ``scan_out``
     - shift clock, 40 ns
     - 40%
     - 16 ns
     - 16 ns

``test_mode`` and ``scan_en`` are static in each mode and carry no budget.

AXI4 signals that are not ports
-------------------------------

The fetcher is a read-only master with one ID and fixed burst settings. The
signals below are not ports and are tied at the interconnect.

.. list-table::
   :header-rows: 1

   * - signal
     - tie
     - reason
   * - ``ARID``
     - 0
     - one ID, so responses return in order
   * - ``ARSIZE``
     - 3 (8 bytes)
     - every beat is 64 bits
   * - ``ARBURST``
     - 1 (INCR)
     - every burst is incrementing
   * - ``ARLOCK``, ``ARCACHE``, ``ARPROT``, ``ARQOS``, ``ARREGION``
     - 0
     - default attributes (unprivileged, secure data access, not
       bufferable or cacheable)
   * - ``RID``
     - left open
     - one ID
   * - ``AWVALID``, ``WVALID``
     - 0
     - the block never writes
   * - ``BREADY``
     - 1
     - no write response is expected

Bursts never cross a 64-byte boundary and carry at most eight beats. The
reference rate given in *Variable-data print verifier specification*,
section Reference rate, holds with a read latency of up to 64 core cycles from
the address handshake to the first data beat, and 32 cycles is the nominal
figure.

Defect records
--------------

After every 32nd scan line, and at the end of a page, the block walks the 128
tiles of a row and may produce one record per cycle for 128 cycles. Its record
FIFO holds 16, and a record that finds it full is dropped and counted in
``REC_COUNTS.DROPPED``. A receiver that keeps ``rec_ready`` high loses no
record, and one that stalls loses none as long as ``rec_ready`` is low for no
more than 16 cycles of a walk.

Power
-----

The block's grid has met1 rails, met4 vertical straps and met5 horizontal
straps over the whole block, SRAMs included. The met5 straps are the chip grid
where it crosses the block, so the block's power and ground pins are the met5
straps, and the chip connects to them at both ends of each strap on the block
boundary. The lower straps end on the notch edge, so the chip grid must reach
that edge as well. No signal of the block uses met5, and the chip may not
route signals over the block on met1 to met4.

The block is signed off for a static IR drop of 3% of 1.8 V (54 mV) on each
rail, measured from the strap ends inward, with each SRAM taken as 6 mW. It
assumes nominal supply at the strap ends, so the chip must budget its own drop
to the block boundary separately, and the two drops add. The drop inside the
block was estimated at about 12 mV. The sign-off run of the converged route
measured 6.5 mV on VPWR and 6.0 mV on VGND at tt (0.36% and 0.33%), at
143.6 mW for the workload run. The ECO
revision is checked again at its own activity.

Placement
---------

The block is an L, a 1.6:1 rectangle of about 3,560 x 2,225 um less its
lower-right quarter, and its LEF abstract has the same polygon outline. The
notch, about 1,780 x 1,112 um, holds the camera receiver. The camera pins and
``clk`` are on the notch's inner vertical edge near its top end, so the
receiver's output registers belong against that edge. The AXI4 pins are on the
top edge above the fetcher, and the AHB-Lite, record, scan, ``test_mode``,
``hclk`` and both reset pins are on the left edge. Each bus has its bits in
index order, from the top end of a vertical edge and from the left end of the
top edge, and the hand-off LEF gives every pin's position.

Scan
----

The block has full scan in 8 chains (``scan_in[7:0]`` to ``scan_out[7:0]``),
with no chain crossing a clock domain. The chain lengths are set when the
chains are stitched during placement.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - ``clk`` and ``hclk`` at their functional frequencies
   * - capture
     - 1
     - 0
     - both at 25 MHz or slower
   * - shift
     - 1
     - 1
     - both at 25 MHz

With ``test_mode`` at 1 the reset synchronizers are bypassed, so ``rst_n``
and ``hresetn`` drive the block's resets directly and the tester holds them
high except to test them. Every clock gate is open while ``scan_en`` is 1, so
gated banks shift with the rest. In functional use ``test_mode`` and
``scan_en`` are tied to 0.

Software sequence
-----------------

After both resets, software starts the block as follows:

#. Write the tone table (``TONE0`` to ``TONE3``), ``THRESHOLDS``,
   ``REG_INIT`` and ``CTRL`` with ``ENABLE`` and ``TRACK`` set.
#. Write 1 to ``COMMAND.APPLY`` and wait until ``COMMAND.APPLY`` reads 0 and
   ``STATUS.CONFIGURED`` reads 1.
#. Write the first page's band-list base to ``NEXT_BASE``. The fetcher takes
   it at once, sets ``STATUS.NEXT_TAKEN`` and renders the first reference
   lines before the camera starts the page.
#. For every page, clear ``STATUS.NEXT_TAKEN`` by writing 1 once it is set,
   and write the next page's base to ``NEXT_BASE``.

The base of page k + 1 must be written after page k's base has been taken and
before the fetcher has rendered page k's last reference line. At a
registration of v lines that moment comes when the scan reaches line
``LINES - 6 - v`` of page k, which at v = 0 is about five scan lines before
the page ends, 127 us at 84 MHz and 122 us at 87.5 MHz. Writing each base as
soon as ``NEXT_TAKEN`` shows the previous one taken leaves about one page of
time. A later base is still taken, but the first lines of its page count as
underruns.

Thresholds, the tone table and ``CTRL.TRACK`` take effect a few cycles after
the apply, at a beat that is not defined, so software applies changes to them
between pages. ``REG_INIT`` takes effect from the next page and
``CTRL.ENABLE`` at the next start of page.

After a core reset alone, the block drops any armed base. Software waits until
``STATUS.CORE_RESET`` reads 0 and ``STATUS.CONFIGURED`` reads 1, then writes
``NEXT_BASE`` again. A base written while ``STATUS.CORE_RESET`` reads 1 is not
armed.

After a fabric reset alone, the core keeps its configuration and pages, but
the registers hold their reset values. Every apply copies the whole register
image, and a ``NEXT_BASE`` write requests an apply by itself, so software must
write every configuration register again before it writes ``NEXT_BASE`` or
``COMMAND.APPLY``. Otherwise the reset values, including ``CTRL.ENABLE`` at
0, replace the running configuration.
