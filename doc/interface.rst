Interface of the variable-data print verifier
=============================================

The verifier (``vdv``) has two clock domains. The core domain runs on
``clk`` and holds the camera, AXI4 and defect record ports. The fabric
domain runs on ``hclk`` and holds the AHB-Lite register slave. This
document gives everything that can be seen at the ports and registers,
and is the reference that the testbench checks against. The sizing
parameter ``H_OFFSETS`` is 7 in this release, so the horizontal search
reaches ``D = (H_OFFSETS - 1) / 2 = 3`` pixels either side.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 84 MHz (87.5 MHz in the ECO revision)
   * - ``rst_n``
     - in
     - 1
     - async
     - core domain reset, active low, released through a synchronizer
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 50 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB-Lite bus reset, active low, asserted and released in step with ``hclk``
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in the test modes, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in[7:0]``
     - in
     - 8
     - shift
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     - shift
     - scan chain outputs (low in the RTL, driven once the chains are stitched)
   * - ``cam_valid``
     - in
     - 1
     - ``clk``
     - camera beat valid
   * - ``cam_data[15:0]``
     - in
     - 16
     - ``clk``
     - two 8-bit gray pixels, pixel 2k in bits 7:0 and pixel 2k+1 in bits 15:8
   * - ``cam_sol``, ``cam_eol``
     - in
     - 1
     - ``clk``
     - start and end of line, valid with ``cam_valid``
   * - ``cam_sop``, ``cam_eop``
     - in
     - 1
     - ``clk``
     - start of page (with ``cam_sol``) and end of page (with ``cam_eol``)
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1
     - ``clk``
     - AXI4 read address handshake
   * - ``axi_araddr[31:0]``
     - out
     - 32
     - ``clk``
     - byte address, always 8-byte aligned
   * - ``axi_arlen[7:0]``
     - out
     - 8
     - ``clk``
     - beats less one, 0 to 7
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1
     - ``clk``
     - AXI4 read data handshake
   * - ``axi_rdata[63:0]``
     - in
     - 64
     - ``clk``
     - read data
   * - ``axi_rresp[1:0]``
     - in
     - 2
     - ``clk``
     - read response (OKAY, EXOKAY, SLVERR, DECERR)
   * - ``axi_rlast``
     - in
     - 1
     - ``clk``
     - last beat of a burst
   * - ``rec_valid``, ``rec_ready``
     - out, in
     - 1
     - ``clk``
     - defect record handshake
   * - ``rec_data[31:0]``
     - out
     - 32
     - ``clk``
     - defect record
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``ahb_haddr[11:0]``
     - in
     - 12
     - ``hclk``
     - byte address
   * - ``ahb_htrans[1:0]``
     - in
     - 2
     - ``hclk``
     - transfer type (IDLE, BUSY, NONSEQ, SEQ)
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - write
   * - ``ahb_hsize[2:0]``
     - in
     - 3
     - ``hclk``
     - transfer size, only word (2) is accepted
   * - ``ahb_hwdata[31:0]``
     - in
     - 32
     - ``hclk``
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - previous transfer has completed
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - this slave's transfer completes
   * - ``ahb_hrdata[31:0]``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 0 OKAY, 1 ERROR

The AXI4 master uses one ID and fixed burst settings, so the signals that
the AXI4 protocol allows a master to leave out are not ports. The
interconnect must take ARID as 0, ARSIZE as 3 (8 bytes), ARBURST as INCR,
and ARLOCK, ARCACHE, ARPROT and ARQOS as 0.

Timing at the ports
-------------------

Every input is sampled on the rising edge of its clock and every output
changes after it. The external share of the period is 35% for the camera
inputs, 50% for the AXI4 ports, 45% for the record ports and 45% of the
fabric period for the AHB-Lite ports and ``hresetn``.

Camera stream
-------------

A scan line is exactly 2,048 beats on consecutive cycles. Beat k carries
pixels 2k and 2k+1. ``cam_sol`` is high on beat 0 and ``cam_eol`` on beat
2,047. ``cam_sop`` is high with ``cam_sol`` on the first line of a page and
``cam_eop`` with ``cam_eol`` on its last line. Between lines
``cam_valid`` is low for at least 86 cycles. A page has at least two lines.

A line is malformed in these cases, and is then ended as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``cam_eol`` before beat 2,047 (short line)
     - the line ends at that beat
   * - no ``cam_eol`` on beat 2,047 (long line)
     - the line ends at beat 2,047, and beats up to the next ``cam_sol`` are ignored
   * - ``cam_valid`` low between ``cam_sol`` and ``cam_eol`` (gap)
     - the line ends at the last beat received, and beats up to the next ``cam_sol`` are ignored
   * - ``cam_sol`` while a line is in progress
     - the open line ends at the previous beat, and the new line is rejected
   * - ``cam_sol`` after fewer than 86 idle cycles since the previous line's last beat
     - the new line is rejected
   * - a beat without ``cam_sol`` while no line is open
     - ignored

A malformed line counts once in ``LINE_COUNTS.ERRORS``. It still counts as
a scan line of its page (the line number advances), it is not tracked,
and the pixels that it delivered before it ended are compared and counted
as usual. ``cam_eop`` ends the page on a malformed line too. Beats while
the core is in reset are ignored, and so is every line up to the next
``cam_sop`` after a core reset, or while ``CTRL.ENABLE`` is 0 at that
``cam_sop``.

A rejected line came without the minimum line gap, so its reference
reads could not be in time. It is not delivered at all, counts once in
``LINE_COUNTS.ERRORS``, and does not advance the line number. Its beats
are ignored up to the next ``cam_sol``.

A ``cam_sop`` that does not follow a ``cam_eop`` (or the start) begins a
new page all the same. Its first line is then neither tracked nor compared
and is not counted as an underrun, because its reference reads could not
start in time. The unfinished tile row of the page that it ended is
examined after that first line, as at an end of page.

Reference in memory
-------------------

The RIP's band list for a page starts at the band-list base ``B``, an
8-byte aligned byte address. All tables are little-endian 64-bit words.

.. list-table:: Page header and band table
   :header-rows: 1

   * - address
     - bits
     - field
   * - ``B``
     - 15:0
     - ``LINES``, reference lines in the page (0 to 65,535)
   * - ``B``
     - 19:16
     - ``BAND_SHIFT``, each band holds ``2**BAND_SHIFT`` lines
   * - ``B + 8 + 8*b``
     - 31:0
     - byte address of band b's line index, 8-byte aligned

.. list-table:: Line index entry, for line ``L`` at band index address ``I + 8*(L mod 2**BAND_SHIFT)``
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - byte address of the line's first run record, 8-byte aligned
   * - 42:32
     - ``RUNS``, number of run records, 0 to 1,536 (larger values are taken as 1,536)

.. list-table:: Run record, two per 64-bit word (the earlier run in bits 31:0)
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - ``FIRST``, first pixel of the run
   * - 23:12
     - ``LAST``, last pixel of the run, inclusive
   * - 27:24
     - ``LEVEL``, 4-bit reference level
   * - 31:28
     - reserved, ignored

Bits not listed are reserved and ignored.

Runs of a line are listed in ascending pixel order and do not overlap.
Pixels that no run covers are level 0. The renderer paints a line from
left to right in words of eight pixels and never returns to a word that
it has passed. A run whose ``FIRST`` lies in a word already passed is
painted from the current word on, and a run with ``LAST`` below ``FIRST``
is ignored.

Reads of the reference
----------------------

The fetcher reads the page header once when it takes a base, the band
table entry when the line to render enters a new band, one line index
entry for each line, and the run records in bursts of up to eight beats
that never cross a 64-byte boundary. Up to five bursts are outstanding.
All reads use one ID, so the data come back in order. The nominal read
latency is 32 cycles. The reference rate given in *Variable-data print
verifier specification*, section Reference rate, holds for latencies up to
64 cycles. ``axi_rready`` is high whenever the core is out of reset.

Every beat with an SLVERR or DECERR response counts once in
``PAGE_COUNTS.AXI_ERRORS`` and sets ``STATUS.AXI_ERROR``. An error on the
page header makes the page hold no reference lines, and one on a band
table entry marks every line of that band bad. An error on a line index
entry, or on any run beat of a line, marks that line bad. The runs of a
line whose index entry returned an error are not read, and no index entry
or run of a band whose table entry returned an error is read. A bad
reference line still fills its ring slot. A scan line whose centre reference is bad is neither tracked nor compared and
counts as an underrun, and one whose outer reference is bad is compared but
not tracked.

Reference rendering and the line ring
-------------------------------------

Each reference line is rendered into one of eight ring slots, 512 words
of eight 4-bit pixels, pixel 8w+i in bits 4i+3:4i of word w. The fetcher
renders the lines of a page in order from its first needed line (see
Registration), each as soon as a slot is free. A
slot is freed when the scan has passed its line (its line is below
``n + v - 2`` for scan line ``n`` of the same page), or when its page is
neither the scan's page in progress nor the page that the fetcher holds.
The fetcher holds a page from the take of its base until the scan starts
the second page after it, so the slots of a page that has ended with
``cam_eop`` are kept while no later base has been taken. At most eight
lines are held, so the renderer runs up to three lines ahead of the five
that the current scan line needs.

Pages and the next base
-----------------------

Pages are numbered from 0 after every core reset, in the order in which
the scan starts them, modulo 256. Page ``p`` is the page that starts when
``PAGE_COUNTS.PAGES`` goes from ``p`` to ``p + 1``. Every page's band-list
base is written to ``NEXT_BASE`` together with its page number in
``NEXT_PAGE``. The ``NEXT_BASE`` write arms the pair and requests an apply,
and ``NEXT_PAGE`` then increments, so software that writes the bases in
page order never writes ``NEXT_PAGE``. Software that skips a page writes
``NEXT_PAGE`` first.

The core holds one armed base. In the rules below, ``s`` is the number of
the next page to start, which is ``PAGES`` modulo 256, so the page in
progress (if any) is ``s - 1``. An armed base for page ``p`` is

* taken at once when ``p = s - 1``, that page is in progress and the
  fetcher has no base for it yet (a late base),
* taken when ``p = s`` and the fetcher is not rendering page ``s - 1``. If
  the fetcher is still on an earlier page, or on a page that has ended,
  it finishes the line in progress and renders no more of that page,
* held while ``p = s`` and the fetcher is rendering page ``s - 1``, and
  while ``p`` lies 1 to 127 pages after ``s``,
* discarded when the fetcher holds page ``p`` (see Reference rendering and
  the line ring), when ``p`` lies 128 to 255 pages after ``s``, or when
  ``p = s - 1`` and no page is in progress.

Taking a base sets ``STATUS.NEXT_TAKEN`` and discarding it sets
``STATUS.NEXT_DISCARDED``. Either clears ``COMMAND.NEXT_ARMED``, which can
lag the status bit (see ``COMMAND`` in Registers).

The base of page k+1 should be written after page k's ``NEXT_TAKEN`` and
before the fetcher has rendered page k's last reference line. With three
lines of lead that is scan line ``LINES - 6 - v`` of page k, about five
lines before its end at ``v = 0``. A base written later is still taken
for its page, and the lines of that page whose reference is not ready in
time count as underruns. A base that is never written costs its own page
only. Every line of that page counts as an underrun, because the page's
line count is not known (see Compare and tile records), and the next page's
base can be taken as soon as the page without a base has started.

A late base is rendered from line ``max(0, n + v - 1)``, where ``n`` and
``v`` are the scan line and the vertical registration at the take, since
the lines below it can no longer be used.

Registration
------------

The registration ``(v, h)`` maps scan pixel ``x`` of scan line ``n`` to
reference pixel ``x + h`` of reference line ``n + v`` of the same page.
The registration carries from one page into the next. It is set to
``(V0, H0)`` from ``REG_INIT``, clamped to the limits, at the start of the
first page after the core's configuration has arrived following a core
reset, and at the start of every page for which ``CTRL.TRACK`` is 0.

The registration with which a page starts, and the ``CTRL.TRACK`` value
that chooses it, are fixed when the fetcher takes that page's base, or at
the page's start for a page without a base. If a page is in progress then, its registration holds
from the take to its end, so the next page starts where this one stopped.
The fetcher renders such a page from line ``max(0, v - 2)`` of that start
registration, since ``v`` falls by at most one a line and the lines below
are never needed.

For every tracked line the tracker forms, for ``dv`` from -2 to 2 and
``dh`` from ``-D`` to ``D``,

``S(dv, dh) = sum over x of |scan(x) - T(ref(n + v + dv, x + h + dh))|``

where ``T`` is the tone table and the sum runs over the pixels ``x`` whose
whole window lies inside the line, ``0 <= x + h - D`` and
``x + h + D <= 4095``. It then takes the smallest sum, with ties broken
toward the smaller ``|dv| + |dh|``, then the smaller ``dv``, then the
smaller ``dh`` (signed). The registration steps one unit toward that
minimum in each direction, ``v += sign(dv)`` and ``h += sign(dh)``, and
is held within ``-V_LIMIT <= v <= V_LIMIT`` and ``-H_LIMIT <= h <= H_LIMIT``.
The new registration applies from the next scan line.

A scan line is tracked only when it is well formed, ``CTRL.TRACK`` is 1,
all five reference lines ``n + v - 2`` to ``n + v + 2`` lie on the page
(0 to ``LINES - 1``), and all five are ready and good at the line's
first beat. Otherwise the registration holds.

Compare and tile records
------------------------

A scan line is compared when its reference line ``n + v`` lies on the
page and is ready and good at the line's first beat. Scan pixel ``x`` is compared only when
``0 <= x + h <= 4095``. With ``r = T(ref(n + v, x + h))`` and ``s`` the
scan pixel, missing ink is flagged when ``s - r > MISSING`` and extra ink
when ``r - s > EXTRA``. Each flag counts in the 32x32 tile of the scan
pixel, column ``x / 32`` and row ``n / 32``.

A scan line whose reference line lies on the page but is not ready at the
line's first beat is an underrun. It is not compared, counts once in
``LINE_COUNTS.UNDERRUNS``, and the registration holds. A line whose
reference lies off the page is neither compared nor counted.

After scan line 31 of every tile row, and after the last line of a page,
the 128 tiles of the row are examined in column order. A tile whose
missing count or extra count exceeds ``TILE`` sends a record, and every
count is then cleared. The walk examines one tile a cycle, and records
leave in the order that they were made. The record FIFO holds 16 records.
When every tile of a row fails, ``rec_ready`` may stay low for 13 cycles
from the first ``rec_valid`` of the walk without a loss, and each further
cycle of the stall loses one record. A record that finds the FIFO
full is dropped, the queued records are kept, and the loss counts in
``REC_COUNTS.DROPPED`` and sets ``STATUS.RECORD_DROPPED``. The walk never
waits, because the next tile row's counts start with the next line.

.. list-table:: Defect record
   :header-rows: 1

   * - bits
     - field
   * - 6:0
     - tile column, 0 to 127
   * - 16:7
     - tile row within the page, ``n / 32``, modulo 1,024
   * - 23:17
     - missing-ink count, held at 127 when larger
   * - 30:24
     - extra-ink count, held at 127 when larger
   * - 31
     - bit 0 of ``PAGE_COUNTS.PAGES`` after the page's start (p + 1 for
       page p)

Once ``rec_valid`` is high it stays high, and ``rec_data`` holds steady,
until ``rec_ready`` accepts the record.

Registers
---------

Every register is 32 bits at a word address. Only word transfers are
accepted. A transfer with another ``ahb_hsize`` or an unaligned address
gets a two-cycle ERROR response and has no effect. Other transfers take no
wait state. Unmapped addresses read as 0 and ignore writes, with OKAY.
Reserved bits read as 0 and ignore writes. Writes to read-only fields are
ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - function
   * - 0x000
     - ``CTRL``
     - 0
     - RW
     - 0
     - ``ENABLE``, the core starts pages
   * -
     -
     - 1
     - RW
     - 0
     - ``TRACK``, registration tracking on
   * - 0x004
     - ``COMMAND``
     - 0
     - W, R
     - 0
     - ``APPLY``. Writing 1 copies the configuration to the core. Reads 1
       while an apply is pending
   * -
     -
     - 1
     - R
     - 0
     - ``NEXT_ARMED``, a next base is armed and not yet taken or
       discarded. After the core acknowledges the copy that carried the
       base, the bit stays 1 through the next two snapshots, whatever they
       show, so it can still read 1 for up to one snapshot interval after
       ``STATUS.NEXT_TAKEN`` or ``STATUS.NEXT_DISCARDED`` has read 1
   * - 0x008
     - ``STATUS``
     - 0
     - R, W1C
     - 0
     - ``NEXT_TAKEN``, the fetcher took an armed base
   * -
     -
     - 1
     - R, W1C
     - 0
     - ``AXI_ERROR``, a read returned an error
   * -
     -
     - 2
     - R
     - 0
     - ``CORE_RESET``, the core domain is in reset
   * -
     -
     - 3
     - R
     - 0
     - ``CONFIGURED``, the core holds a configuration applied since its reset
   * -
     -
     - 4
     - R
     - 0
     - ``PAGE_ACTIVE``, a scan page is in progress
   * -
     -
     - 5
     - R, W1C
     - 0
     - ``NEXT_DISCARDED``, the core discarded an armed base for a page that
       had passed or that it already had
   * -
     -
     - 6
     - R, W1C
     - 0
     - ``RECORD_DROPPED``, a record found the record FIFO full
   * - 0x00C
     - ``NEXT_BASE``
     - 31:3
     - RW
     - 0
     - band-list base of the next page. A write arms it and requests an
       apply
   * - 0x010
     - ``CUR_BASE``
     - 31:3
     - R
     - 0
     - base of the page that the fetcher is rendering
   * - 0x014
     - ``THRESHOLDS``
     - 7:0
     - RW
     - 0x40
     - ``MISSING``
   * -
     -
     - 15:8
     - RW
     - 0x40
     - ``EXTRA``
   * -
     -
     - 25:16
     - RW
     - 0x010
     - ``TILE``
   * - 0x018
     - ``REG_INIT``
     - 7:0
     - RW
     - 0
     - ``V0``, two's complement
   * -
     -
     - 15:8
     - RW
     - 0
     - ``H0``, two's complement
   * -
     -
     - 22:16
     - RW
     - 0x08
     - ``V_LIMIT``
   * -
     -
     - 30:24
     - RW
     - 0x10
     - ``H_LIMIT``
   * - 0x01C
     - ``REG_NOW``
     - 7:0
     - R
     - 0
     - current ``v``
   * -
     -
     - 15:8
     - R
     - 0
     - current ``h``
   * -
     -
     - 31:16
     - R
     - 0
     - number of scan lines of the page that have ended. During a line
       this is the line's own number, between lines the next line's
       number, and after a page's end the page's line count, until the
       next page's first line starts
   * - 0x020
     - ``LINE_COUNTS``
     - 15:0
     - R
     - 0
     - ``UNDERRUNS``
   * -
     -
     - 31:16
     - R
     - 0
     - ``ERRORS``, malformed scan lines
   * - 0x024
     - ``REC_COUNTS``
     - 15:0
     - R
     - 0
     - ``SENT``, records accepted at the record port
   * -
     -
     - 31:16
     - R
     - 0
     - ``DROPPED``
   * - 0x028
     - ``PAGE_COUNTS``
     - 15:0
     - R
     - 0
     - ``PAGES``, scan pages started
   * -
     -
     - 31:16
     - R
     - 0
     - ``AXI_ERRORS``, error beats
   * - 0x02C
     - ``NEXT_PAGE``
     - 7:0
     - RW
     - 0
     - page number of the next base. Increments after every ``NEXT_BASE``
       write. While ``STATUS.CORE_RESET`` reads 1 it holds 0 and ignores
       writes, and a ``NEXT_BASE`` write does not increment it. A fabric
       reset also clears it while the core counts on, so software then writes it
       (``PAGES`` modulo 256, or the page it wants) before the next
       ``NEXT_BASE``
   * - 0x030 to 0x03C
     - ``TONE0`` to ``TONE3``
     - 31:0
     - RW
     - see below
     - tone table, level ``4k + i`` in bits ``8i+7:8i`` of ``TONEk``

The tone table resets to ``T(l) = 255 - 17 l``, so level 0 is white paper
and level 15 is full black. All counters are 16 bits, wrap, and are
cleared only by a core reset. ``REG_NOW``, the counters, ``CUR_BASE`` and
the read-only ``STATUS`` bits are a snapshot of the core that is renewed
about every 13 fabric cycles. They read as 0 while the core is in reset and
until the first snapshot after it.

Configuration apply
-------------------

``CTRL``, ``THRESHOLDS``, ``REG_INIT`` and the tone table reach the core
only through an apply. Writing 1 to ``COMMAND.APPLY`` takes a copy of
these registers, together with the armed next base, and sends it to the
core. The copy reaches the core a few cycles of each clock later, and the
beat at which a new threshold or tone table takes effect within a line is
not defined, so software should apply changes between pages. ``REG_INIT``
is used from the first page whose base is taken after the copy arrives, or
that starts without a base, with ``V0`` and ``H0`` clamped by the limits
of that moment. A write to ``NEXT_BASE`` requests an apply by itself. A request
made while an apply is pending is held and carried out when the pending
one ends, with the register values of that moment. ``COMMAND.APPLY``
reads as 1 from the request until the core has acknowledged the copy.

Resets
------

``rst_n`` resets the core domain alone and ``hresetn`` the fabric domain
alone. Either may come at any time, and the other domain keeps working.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - core reset
     - the ring, fetcher, tracker, counters, record FIFO and the core's
       configuration return to reset. ``axi_arvalid``, ``axi_rready`` and
       ``rec_valid`` are low during it and camera beats are ignored. The
       fabric keeps its registers, clears an armed next base, holds any
       apply request and shows ``STATUS.CORE_RESET``. When the core leaves
       reset the fabric sends it a fresh copy of the configuration, and the
       core starts no page until that copy has arrived. The fresh copy
       shows in ``COMMAND.APPLY`` until the core acknowledges it, and it
       sets ``STATUS.CONFIGURED``. A core reset that ends while the fabric
       is itself in reset, or within a few cycles of the fabric's release,
       may get no fresh copy, so after both resets software applies as
       *Integration notes*, section Software sequence, says. The AXI4
       interconnect shares ``rst_n``.
   * - fabric reset
     - the registers return to their reset values and a pending apply is
       dropped. The core keeps its configuration, its armed next base and
       its pages, and no apply reaches it during the reset. ``ahb_hreadyout``
       is high and ``ahb_hresp`` OKAY during the reset.
   * - first cycle after a reset
     - a transfer whose address phase falls in the first ``hclk`` cycle
       after ``hresetn`` rises is carried out. The core takes camera beats
       from the next ``cam_sop`` after its copy of the configuration has
       arrived.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - apply while an apply is pending
     - held, and carried out after the pending one with the values of that time
   * - ``NEXT_BASE`` write while the fetcher takes the previous base
     - the new base is armed for its page, and ``NEXT_TAKEN`` marks the
       previous take
   * - ``NEXT_BASE`` written twice before a take
     - the later pair is armed. Because ``NEXT_PAGE`` has incremented, the
       second base is for the following page unless software writes
       ``NEXT_PAGE`` back first to correct a base
   * - an apply whose copy still carries a base that the core has taken
     - the core discards it, because the fetcher holds its page
   * - a base whose page number is that of the fetcher's last take, 256
       pages or more later
     - taken for the new page, because the fetcher no longer holds the old
       one. The old page's lines and line count are never used for it
   * - a base armed within two cycles of a page start
     - judged against ``s`` before or after the start, so a base for the
       page that the start has ended may be taken, and is then dropped at
       once, instead of discarded
   * - status read during a snapshot
     - each register returns either the old or the new snapshot as a whole
   * - write and W1C of ``STATUS`` in the cycle that a snapshot sets a bit
     - the bit stays set
   * - failing tile while the record FIFO is full
     - the record is dropped, counted and flagged, and the queued records
       are kept
   * - AXI error response
     - as in Reads of the reference
   * - AHB transfer during the fabric reset
     - ignored, ``ahb_hreadyout`` high
   * - AHB transfer during the core reset
     - carried out, with the snapshot registers reading 0
   * - ``NEXT_BASE`` write during the core reset
     - the value is stored but not armed, because a core reset disarms the
       next base
   * - ``NEXT_BASE`` written twice, the first copy already sent to the core
     - the core holds the later pair, and only one base is taken
