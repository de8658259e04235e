Variable-data print verifier specification
==========================================

The variable-data print verifier (``vdv``) checks every printed page of a
variable-data inkjet press at full web speed. One instance serves one camera
segment of 4,096 pixels at 300 dpi and 8-bit gray, and the inspection ASIC
holds two. The block renders its own reference, line by line, from the run-coded
band list of the raster image processor (RIP). It tracks the registration
between paper and reference, flags missing and extra ink at that registration,
counts the flags in tiles of 32 x 32 pixels and sends a 32-bit record for every
failing tile.

The block is built in sky130hd at 84 MHz with eight 512 x 32 SRAMs and about
36,000 cells. A second revision runs at 87.5 MHz and is made by timing ECOs on
the frozen base layout. Behaviour at the ports and registers is defined in
*Interface of the variable-data print verifier* and is not repeated here.

Rates
-----

A scan line is 4,096 pixels delivered two per core cycle, so it takes 2,048
cycles of data and a gap of at least 86 cycles. At 300 dpi a line is 84.67 um
of paper, so the press speed sets the line period.

.. list-table::
   :header-rows: 1

   * - figure
     - base revision
     - ECO revision
   * - core clock
     - 84.0 MHz, 11.904 ns
     - 87.5 MHz, 11.428 ns
   * - press speed
     - 200 m/min, 39,370 lines/s
     - 208 m/min, 40,945 lines/s
   * - line period
     - 2,134 cycles, 25.4 us
     - 2,137 cycles, 24.4 us
   * - fabric clock
     - 50 MHz, 20 ns
     - 50 MHz, 20 ns
   * - scan shift clock
     - 25 MHz, 40 ns
     - 25 MHz, 40 ns

Every unit that handles a line finishes it within the line period. The
reference side must be faster than that, because a registration step up
consumes one extra reference line that has to be won back. Its budget is
derived in `Reference rate`_.

Units and data flow
-------------------

Reference data flow from the AXI4 port through the fetcher and the renderer
into the line ring. Scan data flow from the camera port through the camera
input into the tracker, which also reads five reference streams from the ring.
The tracker passes the delayed scan pixels and the centre reference stream to
the compare unit, which sends tile records to the record port. The register
file sits on the fabric clock and reaches the core only through the
configuration apply and status snapshot handshakes.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - camera input
     - ``vdv_cam_in``
     - registers the camera pins once, checks line length, markers and gaps,
       and delivers the beats of accepted lines with their line and page
       markers
   * - fetcher
     - ``vdv_fetch``
     - AXI4 read master. Reads the page header, band table and line index
       entries, streams run records into a 48-beat run FIFO and allocates a
       ring slot for each reference line
   * - renderer
     - ``vdv_render``
     - merges runs into words of eight 4-bit pixels and writes 512 words per
       line into the slot being filled
   * - line ring
     - ``vdv_line_ring``
     - eight SRAM slots with their state and tags, the write bus, the broadcast
       read address, the capture registers and the stream select
   * - tracker
     - ``vdv_track``
     - line and page sequencing, priming of the reference reads, the 5 x
       ``H_OFFSETS`` sums, the argmin and the registration step
   * - compare
     - ``vdv_compare``
     - missing and extra ink flags, 128 tile counters, the tile walk and the
       16-entry record FIFO
   * - registers
     - ``vdv_regs``
     - AHB-Lite slave on the fabric clock
   * - crossings
     - ``vdv_cdc``
     - configuration apply (fabric to core) and status snapshot (core to
       fabric)
   * - wrappers
     - ``vdv_line_ram``, ``vdv_clock_gate``, ``vdv_sync``,
       ``vdv_reset_sync``
     - the only modules that instantiate kit cells or macros

The wrappers hold the kit-specific parts. ``vdv_line_ram`` holds one
``sky130_sram_2kbyte_1rw1r_32x512_8`` with port 0 written only and port 1
read only, and the capture register on ``dout1``. ``vdv_clock_gate`` holds one
``sky130_fd_sc_hd__sdlclkp_4`` with its test enable on ``scan_en``.
``vdv_sync`` is two flip-flops per bit. ``vdv_reset_sync`` is two flip-flops
that assert asynchronously and release on the receiving clock, and
``test_mode`` bypasses them so that the pin drives the reset directly.

Every control register in the core is reset by the synchronized core reset.
Wide data registers (windows, FIFO storage, accumulators cleared by control)
carry no reset where a valid bit guards them.

Camera input
~~~~~~~~~~~~

The camera pins are registered once at the block edge. A line is accepted
when it starts with ``cam_sol`` inside an accepted page, and a page is
accepted when its ``cam_sop`` line arrives while the core holds a configuration
applied since its reset and ``CTRL.ENABLE`` is 1. The camera input delivers
each beat of an accepted line with its index (0 to 2,047), marks the first beat
and, one cycle after the last delivered beat, signals the line end with a good
flag and a page-end flag. A line is good when it has exactly 2,048 beats on
consecutive cycles with ``cam_eol`` on beat 2,047. A line that begins after
fewer than 86 idle cycles following the previous line's last beat is rejected
whole. It is not delivered, it counts as a malformed line and the line number
does not advance. Other malformed lines are ended as the interface states.

Reference path
~~~~~~~~~~~~~~

The fetcher issues INCR bursts of at most eight 64-bit beats with one ID, never
crossing a 64-byte boundary, and keeps up to five bursts outstanding. A run
burst is issued only when the run FIFO has room for every outstanding beat and
the new burst, so every beat can be accepted as it arrives. Header, band
table and line index responses go to registers. The index entry of the next
line, and the band table entry when that line opens a new band, are read
while the current line's runs stream.

The renderer takes one command per line (slot, run count, bad flag). It
consumes one run or writes one word per cycle, so a line of R runs takes at
most 512 + R cycles. The run-to-word merge is a single one-cycle loop with every
compare precomputed. Pixels that no run covers are level 0. When the last word
is written the renderer reports the slot done, marked bad if the command was
bad or any popped beat carried an error response.

Line ring
---------

Each slot holds one reference line in one SRAM, 512 words of eight 4-bit
pixels. The renderer writes port 0 of the slot being filled, and the tracker
reads port 1 of ready slots only, so no SRAM is ever written and read at the
same time. Each port's clock runs only in the cycles that access it (a clock
gate enabled by the port's write or read select), because the SRAM's timing
view charges the same energy for every clock edge whether the port is
selected or not (see Power). ``dout1`` then holds the last word read until the
next read.

Slot states and tags
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - entered on
     - meaning
   * - ``SLOT_FREE``
     - reset, or the free request while ready
     - may be allocated
   * - ``SLOT_FILLING``
     - the fetcher's fill start
     - tagged with page number and line number, being written
   * - ``SLOT_READY``
     - the renderer's fill done
     - complete, may be read, with its bad flag

The fetcher takes the lowest free slot. The page tag is the 8-bit number of the
fetcher's page, and the line tag is the line number within the page.

Freeing
~~~~~~~

A ready slot is freed, at the clock edge at which the condition holds, in
either of these cases:

* its page is the scan's page in progress, and its line lies below n + v - 2
  for the next scan line n and registration v
* its page is not the fetcher's page, and not the scan's page in progress

Freeing by the full tag prevents a page change from freeing the next page's
first lines, and prevents the old page's last lines from being found as ready
lines of the new page. The comparisons are registered in two halves of the
tag, as the line compare is.

Five slots hold the window of the current line, and the fetcher fills up to
three lines ahead of the window's top line. A step up of the registration needs
two new lines for the next scan line and a step down needs none, so two lines
ahead cover any single step, and the third slot absorbs a slow line. At a page
change the first lines of the new page fill the free slots while the last lines
of the old page are still in the window, so back-to-back pages need no extra
gap.

The registration carries from one page into the next, and the fetcher renders
the next page from line max(0, v - 2) of the registration with which that page
will start. A page that starts at v = +10 therefore has its lines 8 to 12
ready for its first scan line, instead of lines 0 to 7 that it never reads.
The fetcher takes the next page's base only once every line of the page in
progress has been issued, so a scan page longer than ``LINES`` still finds
its reference lines, and the next page's first lines then fill the slots
that the scan frees. The registration holds from the take of the next base
to the end of the page in progress, so the start line stays true. The last
five lines or so of every page are therefore compared but never step the
registration.

Page sequencing
~~~~~~~~~~~~~~~

Pages are numbered from 0 after a core reset, in the order in which the scan
starts them. The tracker counts started pages in ``scan_seq`` (8 bits), so
the page in progress is ``scan_seq - 1`` while ``scan_active`` is set, from
the accepted page start to the registration update of its last line. Software
writes the number of the page that each base serves with the base. An apply
that carries an armed base loads the core's next base, its page number p and
the valid flag. Only a commit whose copy carries the arm bit overwrites them.

With s equal to ``scan_seq``, the fetcher decides on the armed base from
flags registered one cycle earlier, and waits one cycle after each commit and
each take, so a decision never uses the flags of an older base.

.. list-table::
   :header-rows: 1

   * - armed page p
     - action
   * - s - 1, page in progress, fetcher not on it
     - take at once (late base)
   * - s, fetcher not rendering the page in progress
     - take. Rendering means the fetcher is on s - 1, the page is in
       progress, and lines or the last line's bursts remain
   * - s or s - 1, and the fetcher's own page
     - discard, the base was taken before
   * - s - 1 with no page in progress, or 128 to 254 pages after s
     - discard, the page has passed
   * - anything else
     - hold

A take also needs ``CTRL.ENABLE`` and no read of the header or index in
flight. It clears the valid flag and increments the take count, which the
status snapshot shows as ``STATUS.NEXT_TAKEN``. A discard clears the valid
flag and increments the discard count (``STATUS.NEXT_DISCARDED``). A commit
of a new armed base in the same cycle wins over either. On a take the
fetcher drops its old page, although a line whose reads have started still
finishes. It then reads the page header and stores ``LINES`` with the page
number in one of two entries, written alternately.

A base taken as s is rendered from line max(0, v - 2) of the start
registration, and a late base from line max(0, n + v - 1) for the scan line n
in progress. The fetcher latches the start line when the header arrives and
seeks to it in registered steps: band index and offset, a clamp past the last
line, and the band pointer added in two 12-bit halves.

Only one base can be armed, so the fetcher never runs more than one page
ahead of the scan. A page that is too short for the next page's first lines
to be rendered before it ends will underrun them, which full-length pages
never do.

The tracker finds the scan page's length in the entry whose page number
matches. With no match the page's length is unknown, and every line of the
page counts as on the page and not ready, so it is an underrun.

Passed pages
~~~~~~~~~~~~

The fetcher's page is passed once the scan has moved more than one page
beyond it, that is when ``fetch_page - scan_seq`` (8 bits) is neither 0 nor
255. The fetcher never holds a page more than one page ahead of the scan, so
any other difference means that the scan has started a later page. The passed
flag is set at any clock edge without a take at which the fetcher has a page
with such a difference, which is the edge after the page start that causes
it, and it is cleared only by the next take, however often the page numbers
wrap.

While the flag is set the fetcher holds no page, as after a core reset:

* its ready slots are freed as those of any other page, three cycles after
  the flag is set
* both page-table entries are dropped one cycle after the flag is set, and
  stay empty until the next take's header is written
* an armed base with the passed page's number is not discarded as taken
  before, and it does not hold the start registration
* the fetcher reads nothing more of the page, although a line whose reads
  have started still finishes, and its slot is freed once it is ready

This ends the alias of page numbers that come round again after 256 pages.
The fetcher's page is the only page whose slots outlive the scan, since the
slots of any other page are freed once the scan is not on it. The older
page-table entry belongs to the previous take, which can be any earlier page,
but a page can only be skipped by the takes if the fetcher's page has passed
in between, and that drops both entries. A valid entry therefore belongs to
the last take or, when the takes were consecutive, to the page before it. A
page that starts 256 pages after the last take finds neither slots nor an
entry of the page with its number, and it counts every line as an underrun
and holds the registration until its own base is taken. From that take on,
only the new base's entry is found.

Underruns
~~~~~~~~~

Readiness is judged at the first beat of the scan line. A line whose centre
reference (stream 2) is not ready and good is neither tracked nor compared,
counts as an underrun, and the registration holds. A line whose centre stream
is ready but an outer stream is not is compared but not tracked. Reference
lines above the page top or below its last line are invalid and use no slot.

Registration tracking
---------------------

Streams and reads
~~~~~~~~~~~~~~~~~

At scan line n with registration (v, h), stream s (0 to 4) carries reference
line n + v + s - 2. All five streams need the same pixel positions, so the
tracker issues one broadcast word address with a chip select per SRAM, and the
stream select maps the captured words onto the five streams. Each stream needs
one new word every four beats.

The SRAM's read data change after the falling clock edge, so ``dout1`` goes
straight into a capture register beside the macro that is clocked on the next
rising edge. The eight captured words are selected onto the five streams one
register stage later, so ``stream_word`` is valid three cycles after the read
enable. The tracker registers the streams once more, which gives the wire from
the SRAM groups to the inner corner a full cycle.

Windows and sums
~~~~~~~~~~~~~~~~

Each stream is tone-mapped through the 16-entry table into a window of
``H_OFFSETS`` + 1 pixels (8 for 7 offsets), which covers both pixels of a beat
at every horizontal offset. A reference position outside 0 to 4,095 is invalid,
never level 0. The tracker accumulates only scan pixels whose whole window lies
inside the line, so every offset sums the same pixels.

The array has 5 x ``H_OFFSETS`` accumulators (35 for 7 offsets). Each adds
the absolute differences of both pixels of the beat in every cycle. The scan
pixel pair is registered once per stream row, so no net fans out to more than
one row of ``H_OFFSETS`` accumulators.

A sum covers at most 4,096 pixels of at most 255 each, and 4,096 x 255 =
1,044,480 is below 2\ :sup:`20` = 1,048,576, so every accumulator is 20 bits
wide. The add is split into a low part of at most 12 bits and a high part that
takes the low part's carry one cycle later, so no carry chain over 12 bits lies
in one cycle and the full sum is exact one cycle after the last addition.

Argmin and step
~~~~~~~~~~~~~~~

After the last pixel the argmin compares the five vertical sums of one
horizontal offset per cycle, with the compares pipelined so that none runs a
carry over 12 bits in a cycle. It finishes within ``H_OFFSETS`` + 8 cycles of
the line's last beat (15 cycles for 7 offsets). Ties go to the smaller
abs(dv) + abs(dh), then to the smaller dv, then to the smaller dh. The
registration then moves at most one line and one pixel toward the minimum, as
the interface states, and applies from the next scan line. While the fetcher
holds the next page's base, the registration does not step. At a page start
the registration carries over, or is loaded from V0 and H0, clamped to
``V_LIMIT`` and ``H_LIMIT``, when ``CTRL.TRACK`` is 0 or the page is the first
since a core reset. That choice, V0 and H0, and the limits that clamp them
are frozen from the take of the page's base, or taken at the page start for
a page without a base.

Priming and the 70-cycle deadline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registration found on line n steers the reads of line n + 1 (line 0 of
the next page after a page end, with the initial registration). As soon as the
new registration is known, the tracker issues the first reads of every stream
whose slot is ready, and at the line's first beat it issues them again for any
stream that has become ready since. The scan beats pass through a fixed delay
inside the tracker, so a read issued at the first beat still fills the windows
before the first pixel reaches the accumulators.

When the centre stream of line n + 1 is ready at the registration update, its
first read must be issued within 70 cycles of line n's last beat. An immediate
assertion in ``vdv_track`` checks this in every testbench run. The earliest
first beat of line n + 1 comes 87 cycles after line n's last beat (a gap of 86
idle cycles), so the deadline leaves 16 cycles for the ring's 3-cycle read
latency, the tracker's input stage and the window preload. The argmin ends
within 15 cycles, and the step and the slot lookup add a few more, well inside
70.

Compare and tile counting
-------------------------

The compare unit receives the delayed scan pair, the tone-mapped centre
reference at x + h and x + 1 + h with a valid bit for each, the beat index,
and per line a compare flag, the line number, bit 0 of the page count and a
line end. It
flags missing and extra ink by the thresholds and never flags or counts a
pixel whose reference position is invalid.

Each of the 128 tiles of the current tile row has a missing count and an extra
count of 11 bits, since a tile holds at most 32 x 32 = 1,024 flags of each kind.
Both pixels of a beat always lie in the same tile. The counters sit behind
clock gates.

After line 31 of each tile row, and after the last line of a page, a walk
visits the 128 tiles in column order, one per cycle. It latches the tile row
and page bit at its start, pushes a record for every tile whose missing or
extra count exceeds ``TILE`` and clears both counts. The walk never stalls, and
a record that finds the 16-entry FIFO full is dropped and counted, while the
queued records stay. The drop count reaches the fabric in the snapshot and
sets ``STATUS.RECORD_DROPPED``. The first record of a walk reaches
``rec_valid`` three cycles after the walk starts, and the walk makes at most one
record a cycle, so a receiver that stalls ``rec_ready`` for no more than 13
cycles from that first ``rec_valid`` loses nothing, and each further cycle of
stall loses one record when every tile fails. The next
line's first pixel arrives at least 87 cycles after the walk starts and reaches
column c about 16c cycles later, while the walk passes column c at cycle c, so
the walk always stays ahead of new counts. A page that ends by a new
``cam_sop`` without ``cam_eop`` is walked after the new page's first line,
which is never compared, with the old page's tile row and page bit.

Clocks, modes and resets
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - SDC clock
     - port
     - func
     - capture
     - shift
   * - ``core_clk``
     - ``clk``
     - 11.904 ns (ECO 11.428 ns)
     - 40 ns
     - 40 ns
   * - ``fabric_clk``
     - ``hclk``
     - 20 ns
     - 40 ns
     - 40 ns

The two clocks are asynchronous in every mode. Crossings are bounded by
``set_max_delay -ignore_clock_latency`` of one core period with
``set_false_path -hold``, never by clock groups. Setup uncertainty is 3% of the
period, which is 0.357 ns on ``core_clk``, 0.600 ns on ``fabric_clk`` and 1.2 ns
in the test modes. The ECO revision keeps 0.357 ns, or 3.1% of its period,
because the uncertainty limit is a floor rather than a share of the period. Hold uncertainty is 50 ps.
Derates are 5% early and late on cells and nets and 10% on the SRAMs, whose
only timing view is typical.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - use
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``capture``
     - 1
     - 0
     - scan capture, resets driven from the pins
   * - ``shift``
     - 1
     - 1
     - scan shift at 25 MHz on both clock ports

``rst_n`` resets the core domain. It asserts asynchronously and is released
through ``vdv_reset_sync`` on ``clk``. ``hresetn`` is the AHB-Lite bus reset,
released in step with ``hclk``, so the fabric domain uses it directly and it is
timed as a ``fabric_clk`` input with recovery and removal checks. A synchronizer
there would lose a transfer whose address phase falls in the first cycle after
the reset ends.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of either domain leaves the other working. Each domain's raw reset
drives a "peer in reset" flag in the other domain through a ``vdv_reset_sync``
on the receiving clock, which asserts at once and releases two receiving
cycles after the reset ends. That flag can change at any point of a receiving
cycle, so it passes through a ``vdv_sync`` on the receiving clock before any
logic reads it. The synchronized flag is what the handshakes use.

.. list-table::
   :header-rows: 1

   * - flag
     - source
     - receiving clock
     - synchronizer reads
   * - ``fabric_in_reset``
     - ``hresetn``
     - ``clk``
     - in reset after the core's own reset, until the fabric is seen running
   * - ``core_in_reset``
     - ``rst_n``
     - ``hclk``
     - in reset after the fabric's own reset in ``vdv_cdc``, running in
       ``vdv_regs``

While a synchronized flag is set, both handshakes are idle and their ends in
the receiving domain are held at phase zero, the reset phase of the other end.
The synchronized flag is seen by the fourth receiving edge after the peer
enters reset at the latest, counting one core period of skew between the
raw flag and the peer's toggles. The handshakes are timed around that
latency:

.. list-table::
   :header-rows: 1

   * - rule
     - cycles of the receiving clock
   * - a toggle is acted on after it has been stable for
     - 4 samples
   * - a staged copy is committed after
     - 4 cycles, and dropped if the flag is set in any of them
   * - after the peer is seen running, the receiver waits
     - 15 cycles before it takes a toggle

A toggle that the peer's reset changed is first seen one cycle after the
reset starts and can be acted on no earlier than the fifth edge, one edge
after the flag. A copy loaded at or after the reset, even one torn by held
data that changed at the reset, would commit at the fourth edge or later,
when the flag is seen. A fabric reset can therefore never load reset values
into the core's shadow registers, and a core reset never leaves a half
copied snapshot. The wait after the peer returns keeps a core that comes
back from a short reset from taking the fabric's old request toggle and
re-arming a base from before the reset.

During a reset no port accepts a transfer. ``axi_arvalid``, ``axi_rready`` and
``rec_valid`` are low, camera beats are ignored until the next accepted page
start, and ``ahb_hreadyout`` is high as AHB-Lite requires. The AXI4
interconnect shares ``rst_n``, so no response of a burst issued before a core
reset can arrive after it. When a core reset ends, the registers request a
fresh copy of the configuration, without an armed base, and the core accepts
no page until that copy has been committed. The arm bit in the fabric is held
clear while the core is in reset, so a base written then is not armed.
``NEXT_PAGE`` returns to 0 with a core reset and ignores writes until
``STATUS.CORE_RESET`` reads 0 again, because pages are numbered from 0 after
the reset. A page number written during the reset is lost, so software that
skips pages writes ``NEXT_PAGE`` only once it has seen the core running.

Configuration apply
~~~~~~~~~~~~~~~~~~~

The configuration image (``config_t``, 216 bits) holds ``CTRL``, the
thresholds, ``REG_INIT``, the tone table, the next base and its arm bit. On an
apply the registers copy the image into a held register in the fabric domain
and toggle the request. The held register does not change until the
acknowledge returns, and its paths into the core are bounded by one core
period, so the data have settled before the synchronized toggle is seen. The
core loads the staging register, commits it to its shadow registers, pulses a
commit to the units and toggles the acknowledge. The first commit after a core
reset sets ``configured``.

The tracker and the compare unit read the shadow registers directly, so a
copy committed during a line changes the thresholds and the tone table from
its commit cycle on. That cycle moves with the synchronizers, so the interface
leaves the beat undefined and software applies such changes between pages.
``REG_INIT`` and ``CTRL.TRACK`` choose a page's start registration as
Argmin and step states, ``CTRL.ENABLE`` is used at the next ``cam_sop``, and
an armed base at once.

An armed base travels to the core in exactly one copy. The arm bit in the
fabric clears when a copy carrying it is taken, unless ``NEXT_BASE`` is written
again in or after that cycle. ``COMMAND.NEXT_ARMED`` reads 1 while the arm is
set in the fabric, while a copy carrying it is in flight, through the two
snapshots that follow the acknowledge of that copy, whatever they show, and
after them while a snapshot shows the core's valid flag set. The snapshot in
flight at the acknowledge may have been captured before the commit, hence
the two. A snapshot captured after a take or discard arrives after the
acknowledge, so the earliest that ``STATUS.NEXT_TAKEN`` or
``STATUS.NEXT_DISCARDED`` can be set for that base is with the first of the
two, and ``NEXT_ARMED`` then trails it by at most one snapshot interval.

Status snapshot
~~~~~~~~~~~~~~~

The core captures its status (``status_t``, 162 bits) into a held register
and toggles a request. The fabric copies it through its own staging register,
pulses ``status_fresh`` and acknowledges, and the core starts the next snapshot
at once, so the snapshot is renewed about every 13 fabric cycles.
``NEXT_TAKEN``, ``NEXT_DISCARDED``, ``AXI_ERROR`` and ``RECORD_DROPPED`` are
set when the take count, the discard count, the error count or the dropped
record count differs between consecutive snapshots. The snapshot fields read 0
from a core reset until the first snapshot after it. The first snapshot after a reset of either domain only
loads these reference counts and sets no status bit.

Floorplan
---------

Outline
~~~~~~~

The outline is a 1.6:1 rectangle less its lower-right quarter, which holds the
camera receiver. Its size follows from the macros, the cells and the starting
utilization.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - one SRAM
     - 683.1 x 416.54 um
     - 0.2845 mm\ :sup:`2`
   * - eight SRAMs
     - 8 x 0.2845
     - 2.276 mm\ :sup:`2`
   * - standard cells
     - about 36,000 x 12.5 um\ :sup:`2`
     - 0.45 mm\ :sup:`2`
   * - placed area
     - 2.276 + 0.45
     - 2.726 mm\ :sup:`2`
   * - core at 46% utilization
     - 2.726 / 0.46
     - 5.93 mm\ :sup:`2`
   * - L area
     - 0.75 x (1.6 H x H) = 1.2 H\ :sup:`2`
     - H = 2,222 um
   * - bounding box
     - 1.6 H x H
     - 3,556 x 2,222 um, about 3,560 x 2,225 um
   * - notch
     - 0.8 H x 0.5 H
     - 1,778 x 1,111 um, about 1,780 x 1,112 um

The exact outline is computed from the synthesized cell and SRAM area at the
chosen ``H_OFFSETS`` and the same 46%, and is fixed at RTL freeze. Synthesis
gives more cells than this estimate (see `Sizing`_), so the L grows a little
beyond the figures above. The die is a polygon given by the six corners of the
L to ``initialize_floorplan -die_area``. No rectangular fallback exists, because a
rectangle would put the camera pins on the bottom edge and the notch inside the
hand-off abstract.

Macros and channels
~~~~~~~~~~~~~~~~~~~

::

   y=2225 +------------------------------+------------------------------+
          | AXI4 pins: fetcher, renderer                                |
   left   | registers                    |    R4            R5          |
   edge:  | compare, tile counters       |                              |
   AHB,   |                     tracker  |    R6            R7          |
   rec,   +------------------------------+------------------------------+ y=1112
   scan,  |    R0            R1          | <- camera pins, clk          :
   hclk,  |                              |                              :
   resets |    R2            R3          |    notch: camera receiver,   :
          |                              |    not part of this block    :
   y=0    +------------------------------+ . . . . . . . . . . . . . . .:
          x=0                         x=1780                        x=3560

The SRAMs wrap the notch in two groups of two by two. Slots 0 to 3 lie left of
the notch and slots 4 to 7 above it, and the upper-left quadrant holds the
logic. The tracker sits at the inner corner of the L, where the camera pins,
both SRAM groups and the compare unit meet.

Every macro has pins on all four sides, so none is flush with the core edge.
Each keeps a channel of at least 60 um to its neighbours and 40 um to the
core edge, and the channels carry soft placement blockages to keep general
logic out. With a 60 um channel on the side that faces the logic and 40 um on
the core edges, a group needs at most 40 + 683.1 + 60 + 683.1 + 60 = 1,526 um
of width and 40 + 416.54 + 60 + 416.54 + 60 = 993 um of height, which fits its
1,778 x 1,111 um quadrant with room for the pin drivers.

.. list-table::
   :header-rows: 1

   * - row
     - macros
     - orientation
     - ``dout1`` faces
     - ``din0``, ``wmask0``, ``addr1[8:7]`` face
   * - upper row, left group
     - R0, R1
     - FS
     - middle channel
     - logic quadrant
   * - lower row, left group
     - R2, R3
     - N
     - middle channel
     - bottom edge channel
   * - upper row, upper group
     - R4, R5
     - FS
     - middle channel
     - top edge channel
   * - lower row, upper group
     - R6, R7
     - N
     - middle channel
     - notch edge channel

The middle channel of each group holds the capture registers of both rows. The
outer channels carry the write bus, which is registered once per group, and
the SRAM pin drivers. The floorplan script places the capture registers beside
each read port and the drivers beside their pins before global placement.

The SRAM Liberty limits the transition on ``addr0``, ``addr1`` and ``wmask0``
to 0.04 ns, which no sky130hd driver meets at the slow corner even on a bare
pin (``buf_12`` gives about 42 ps). Each of these 176 pins (22 per SRAM)
therefore gets its own strong last driver within a few um of the pin. Sign-off
lists the pins under ``[[timing.macro_pin]]`` with that reason and an SDC
maximum transition that the drivers meet.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
   * - notch, inner vertical edge, near its top end
     - ``cam_*``, ``clk``
     - 22
   * - top, above the fetcher
     - ``axi_*``
     - 111
   * - left
     - ``ahb_*``, ``rec_*``, ``scan_*``, ``test_mode``, ``hclk``,
       ``hresetn``, ``rst_n``
     - 141

The most crowded edge is the left one, with 141 pins over 2,222 um at a pitch
of about 16 um. Signal routing uses met1 to met4.

Clock tree
----------

Both clocks enter at pins that the outline fixes. ``clk`` lies on the notch
edge at (1,792.1, 1,061.1) um, 59 um below the notch's upper corner, and
``hclk`` on the left edge at (0.5, 2,041.7) um. The core registers fill the
upper-left part of the L, about 2.0 x 1.1 mm, and the SRAM groups lie below
it and to the right of the notch. On the placed database of the folded
sources (commit ``00e3972``) the 13,088 register clock pins lay 1,664 um from
``clk`` on average (Manhattan), 612 of them more than 2,400 um away. Those
are the core side of the fabric crossing (``u_cdc``, the registers behind its
shadow, staging and held-status gates), which the placer puts beside the
fabric pins in the upper-left corner.

Topology
~~~~~~~~

Each tree is built by flow/scripts/clock_tree.tcl from the bottom up, and
every driver is placed at the centre of its loads. All tree cells are
``clkbuf_16``, which at tt keeps a leaf's register clock pins near 90 ps
before routing.

.. list-table:: Tree levels
   :header-rows: 1

   * - level
     - loads
   * - leaf
     - up to 14 register or SRAM clock pins within 220 um (half-perimeter)
   * - branch
     - up to five leaves within 500 um
   * - clock gate and gate driver
     - the RTL's ``sdlclkp_4`` drives only a ``clkbuf_16`` beside it, which
       drives up to five branches, or up to four spreaders of up to four
       branches each
   * - tap (``clk`` only)
     - up to four gates or free branches within 400 um
   * - line (``clk`` only)
     - repeaters evenly spaced along the route from the pin to each tap, one
       for each 1,100 um or so
   * - head and head driver (``clk`` only)
     - each line starts at a head beside the pin buffer, and ten heads share
       a head driver there
   * - pin buffer
     - a ``clkbuf_16`` at each clock pin, so that the port's driver sees one
       input. On ``hclk`` it drives the gates and free branches directly

Gated and free registers hang at the same depth below the taps. Each SRAM
clock pin is a sink of a leaf behind its port's gate (see Line ring), so it
reaches the registers' window through the tree and not through a buffer of
its own.

Branches are then brought together by delay cells in front of each early
branch. At the clock tree stage each branch whose latest register or SRAM
clock pin is ahead of the clock's latest register gets the chain of up to
three cells whose delays at ss come nearest the difference less 0.05 ns,
from ``clkbuf_16`` (0.247 ns), ``clkbuf_4`` (0.286), ``clkbuf_1`` (0.304),
``clkdlybuf4s15_1`` (0.458), ``clkdlybuf4s25_1`` (0.601) and
``clkdlybuf4s50_1`` (0.928), in two rounds. The first routed eco round
repeats this on the extracted wires. A branch later than the latest branch
without delay cells first gives up as many of its own as the difference
holds, and the early branches then get more. Clock nets route on met3 and
met4.

Insertion floor
~~~~~~~~~~~~~~~

At ss (100 C, 1.60 V) a ``clkbuf_16`` takes 0.235 ns into 20 fF, 0.330 ns
into 100 fF and 0.438 ns into 200 fF, and the weak ``sdlclkp_4`` 0.364 ns
into 20 fF (Liberty, 0.1 ns input slew). Placed clock wire is estimated at
0.215 fF/um, so a stage that drives 1.1 mm of wire takes about 0.5 ns. The
port's model driver and the pin buffer took 0.53 ns in release 1.1.

.. list-table:: Stages to the farthest gated registers at ss, about 2.2 mm of route from ``clk``
   :header-rows: 1

   * - stage
     - load
     - delay
   * - port driver and pin buffer
     - 
     - 0.53 ns
   * - head driver
     - ten heads beside it
     - 0.35 ns
   * - head and one repeater
     - two segments of 1.1 mm
     - 1.00 ns
   * - tap
     - four gates within 400 um
     - 0.37 ns
   * - clock gate
     - its driver beside it
     - 0.36 ns
   * - gate driver
     - five branches over about 500 um
     - 0.36 ns
   * - branch
     - five leaves over about 500 um
     - 0.36 ns
   * - leaf
     - 14 registers within 220 um
     - 0.31 ns
   * - total
     - 
     - 3.64 ns

A fan-out stage beside the pin, the wire to the far taps and the gated
subtree below a tap can't be left out, so with release 1.1's ratio of
routed to estimated insertion at ss (0.943) the farthest gated registers
arrive about 3.4 ns after the ``clk`` edge on the routed tree. The spread of
at most 0.5 ns then puts the mean between 2.9 and 3.4 ns, and near 3.2 ns
where the arrivals spread evenly over the window, so the 3.0 ns target lies
at the floor with no margin for any load above these. On ``hclk`` the pin
buffer, a gate, its driver, a branch and a leaf take about 1.9 ns at ss
(1.86 ns routed by the same ratio), and with a spread of at most 0.3 ns the
mean is at least 1.56 ns, above the 1.5 ns target. The macro placement does not
set either floor: the farthest ``clk`` registers are logic in the upper-left
part of the L, and ``hclk``'s tree lies beside its pin.

Targets
~~~~~~~

All figures are measured on the routed database extracted with the kit's
rules by ``make clock-report`` (scripts/clock_figures.tcl and
scripts/clock_figures.py), which times each corner and mode in a session of
its own and fails on a missing report or an unparsed line. At the clock tree
stage ``make clock-report-cts`` gives the same figures on estimates,
corrected by release 1.1's ratios of routed to estimated figures.

.. list-table::
   :header-rows: 1

   * - figure
     - target
   * - ``clk`` mean insertion at ss
     - at most 3.0 ns
   * - ``clk`` registers, earliest to latest at ss
     - at most 0.50 ns
   * - ``hclk`` mean insertion at ss
     - at most 1.5 ns
   * - ``hclk`` registers, earliest to latest at ss
     - at most 0.30 ns
   * - worst register clock pin at tt
     - at most 130 ps
   * - SRAM clock pins and port registers
     - inside the port window of the registers' mean, by the tree
   * - hold, every mode
     - at least +0.05 ns at ss, tt and ff

The figures of each layout are in its run record (runs/planned-clock-tree.rst).

Power grid
----------

The grid has met1 rails along the standard cell rows, met4 vertical straps
over the logic and met5 horizontal straps over the whole block, SRAMs
included. The met5 straps are the chip grid where it crosses the block, so the
block's supply pins are on met5 and signal routing stops at met4. A macro grid
joins each SRAM's met4 ring to the met5 straps. The straps are 1.6 um wide, at
a pitch of 27.14 um on met4 and 27.2 um on met5, and the supply nets are
``VPWR`` and ``VGND``.

Static IR drop must stay within 3% of 1.8 V, which is 54 mV on each rail, with
each SRAM taken as 6 mW (48 mW for eight) and the logic at the workload's
activity. The block is the project's only level, so the whole 3% is its own.
Sign-off feeds the grid only where the chip grid feeds it, at both ends of each
met5 strap on the block boundary (the notch edge included for the lower
straps), never at every strap crossing. The drop estimated at planning is about
12 mV. The ECO revision checks the drop again at its own activity.

Power
-----

Sign-off power is the power of the final netlist at the typical corner
(``tt_025C_1v80``), with its extracted parasitics and the activity of the
testbench's workload run at the signed-off period. Release 1.1 (project commit
``11c2313``, release make) gives 147.03 mW for the base at 84 MHz and
151.07 mW for the 87.5 MHz revision. The sign-off command adds the
specification's 6 mW for each SRAM, 48 mW in all, to the power of the cells,
and no change to the design moves that share. A cut of 5% (7.35 mW at 84 MHz
and 7.55 mW at 87.5 MHz) must therefore come out of the other 99.03 mW and
103.07 mW.

Every figure in this section comes from the sign-off power runs of the release
1.1 make, the base's (``vdv``) unless the 87.5 MHz revision (``vdv_eco``) is
named. ``scripts/power_budget.tcl`` reads the same Liberty files, database, tt
parasitics and activity annotation as the sign-off's power run and writes out
the clock nets with their capacitance and activity, the SRAM and clock gate
pins and the connections of every net. ``scripts/power_budget.py`` joins that
output with the run's power of each instance and prints the tables below. It
rebuilds every group of the sign-off report from the instances and stops with
an error when a group differs by more than 0.01 mW, when an input file or a
figure is missing, or when a line cannot be read.

Workload
~~~~~~~~

The workload run lasts 1,423,111 ns, or 119,548 core cycles at 84 MHz
(1,366,331 ns and 119,559 cycles at 87.5 MHz). It holds one page of 48 camera
lines of 2,048 beats at the minimum gap, which take 48 x 2,134 = 102,432
cycles, and it starts with the reference rate measurement, in which the camera
is idle. Figures per camera line below are totals over the run divided by 48,
that is 2,490.6 core cycles per line.

Power by group
~~~~~~~~~~~~~~

The sign-off command reports the power split two ways, by kind (internal,
switching and leakage, with the fixed SRAM share beside them) and by class of
cell (clock, sequential, combinational, macro and pad). Both splits cover the
same total, so the table gives each class by kind.

The clock class holds every cell with a clock on its output, which is every
buffer, inverter and gate of the clock trees and the trees' dummy loads.
Switching power is charged to the cell that drives a net, so the clock class
also carries the switching of every clock net, the register and SRAM clock
pins included. The sequential class holds the 12,990 flip-flops, and their
internal power includes that of their own clock pins. The macro class holds
the eight SRAMs with the fixed 48 mW. The block has no pads.

.. list-table:: Power by group in mW (release 1.1 make, power runs of ``vdv`` and ``vdv_eco``)
   :header-rows: 1

   * - class
     - internal
     - switching
     - leakage
     - fixed SRAM share
     - total, 84 MHz
     - total, 87.5 MHz
   * - clock
     - 13.233
     - 11.736
     - 0.000
     - 0
     - 24.968
     - 25.960
   * - sequential
     - 19.248
     - 1.711
     - 0.000
     - 0
     - 20.959
     - 21.803
   * - combinational
     - 5.194
     - 10.637
     - 0.000
     - 0
     - 15.831
     - 16.489
   * - macro
     - 37.119
     - 0.014
     - 0.142
     - 48.000
     - 85.275
     - 86.822
   * - pad
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - total
     - 74.794
     - 24.098
     - 0.142
     - 48.000
     - 147.033
     - 151.073

The classes and the kinds both add up to ``power_mw`` at each clock. At
87.5 MHz the kinds are 77.850 mW internal, 25.081 mW switching and 0.142 mW
leakage. Nearly all the leakage is the SRAMs', because the kit's tt Liberty
gives the standard cells picowatts each.

Power by unit
~~~~~~~~~~~~~

Flat synthesis keeps hierarchical names only on the registers, the clock gates,
the SRAMs and a few tie cells. Every other gate, and every buffer that the flow
added, is given the unit to which most of the cells that it drives belong, with
a hierarchical name on its output net as one more vote, worked back from the
named registers. Gates left over take the unit of most of their neighbours on
nets of up to 32 pins. This is the rule by which the layout picture colours the
cells, so the borders between units are approximate. The clock class is a line
of its own, the SRAMs are split from the rest of the line ring, and the three
reset synchronizers (``u_core_reset``, ``u_core_peer``, ``u_fabric_peer``) form
the resets line.

.. list-table:: Power by unit in mW (release 1.1 make, power runs of ``vdv`` and ``vdv_eco``)
   :header-rows: 1

   * - unit
     - instances
     - internal
     - switching
     - total, 84 MHz
     - total, 87.5 MHz
   * - SRAMs, fixed share of the limits
     - 
     - 48.000
     - 0
     - 48.000
     - 48.000
   * - SRAMs (``u_ring``), by their Liberty view
     - 8
     - 37.119
     - 0.014
     - 37.275
     - 38.822
   * - clock trees
     - 3,589
     - 13.233
     - 11.736
     - 24.968
     - 25.960
   * - tracker (``u_track``)
     - 26,266
     - 13.672
     - 7.040
     - 20.712
     - 21.572
   * - line ring (``u_ring``) without the SRAMs
     - 6,770
     - 3.504
     - 3.043
     - 6.548
     - 6.820
   * - fetcher (``u_fetch``)
     - 12,223
     - 3.682
     - 1.602
     - 5.284
     - 5.504
   * - renderer (``u_render``)
     - 1,484
     - 1.385
     - 0.465
     - 1.850
     - 1.927
   * - compare (``u_compare``)
     - 6,404
     - 0.852
     - 0.140
     - 0.993
     - 1.034
   * - registers (``u_regs``)
     - 1,727
     - 0.670
     - 0.006
     - 0.676
     - 0.677
   * - camera input (``u_cam_in``)
     - 400
     - 0.417
     - 0.043
     - 0.460
     - 0.479
   * - crossings (``u_cdc``)
     - 2,015
     - 0.238
     - 0.009
     - 0.247
     - 0.257
   * - resets
     - 11
     - 0.021
     - 0.000
     - 0.021
     - 0.021
   * - fill, taps and antenna diodes
     - 426,589
     - 0
     - 0
     - 0
     - 0
   * - no unit found
     - 6
     - 0
     - 0
     - 0
     - 0
   * - total
     - 487,492
     - 122.794
     - 24.098
     - 147.033
     - 151.073

Leakage is left out of the table. It is 0.142 mW in the SRAMs and below
0.001 mW in every other line.

Clock trees
~~~~~~~~~~~

``core_clk`` is traced from port ``clk`` and ``fabric_clk`` from port ``hclk``,
through every buffer and inverter and through the clock pin of every gate. The
traced cells give exactly the sign-off's clock class (24.968 mW), and their
power splits into three parts. The buffers part is the internal power of the
cells. The wire part is the switching of the wire capacitance of the clock
nets, and the pins part is the switching of the pin capacitance on them. Leaf
nets are those that reach a register, an SRAM or a gate.

.. list-table:: Clock tree power in mW at 84 MHz (release 1.1 make, power run of ``vdv``)
   :header-rows: 1

   * - part
     - item
     - ``core_clk``
     - ``fabric_clk``
     - total
   * - buffers
     - tree buffers
     - 9.140
     - 0.422
     - 9.561
   * - buffers
     - dummy loads
     - 2.349
     - 0.154
     - 2.503
   * - buffers
     - port delay buffers (``port_delay_*``)
     - 0.360
     - 0.162
     - 0.522
   * - buffers
     - split and delay buffers
     - 0.277
     - 0
     - 0.277
   * - buffers
     - clock gates
     - 0.270
     - 0.005
     - 0.275
   * - buffers
     - clock pin buffers
     - 0.085
     - 0.009
     - 0.094
   * - wire
     - leaf nets
     - 2.955
     - 0.141
     - 3.096
   * - wire
     - upper nets
     - 2.907
     - 0.098
     - 3.005
   * - pins
     - register clock pins
     - 2.617
     - 0.136
     - 2.753
   * - pins
     - clock gate clock pins
     - 0.116
     - 0.002
     - 0.118
   * - pins
     - SRAM clock pins
     - 0.030
     - 0
     - 0.030
   * - pins
     - tree cell inputs
     - 1.482
     - 0.088
     - 1.570
   * - pins
     - dummy load inputs
     - 1.087
     - 0.055
     - 1.142
   * - pins
     - antenna diodes
     - 0.022
     - 0.000
     - 0.022
   * - total
     - 
     - 23.697
     - 1.271
     - 24.968

Buffers take 13.233 mW, wire 6.101 mW and pins 5.635 mW, of which 2.901 mW
are the register, gate and SRAM clock pins that any tree must drive. Every
buffer of the tree proper is a ``clkbuf_16``, although the builder was also
offered ``clkbuf_4`` and ``clkbuf_8``, and these 1,854 buffers take 9.561 mW.
The 1,398 dummy loads (cells on a clock net whose outputs drive nothing, named
``clkload`` by the tree builder) take 2.503 mW inside and 1.142 mW in their
input pins, 3.645 mW in all. At 87.5 MHz the clock class is 25.960 mW, as
its ``core_clk`` parts grow with the clock (23.697 mW to 24.684 mW) and its
``fabric_clk`` parts stay near 1.27 mW.

.. list-table:: Clock tree cells (release 1.1 make, power run of ``vdv``)
   :header-rows: 1

   * - role
     - cell
     - ``core_clk``
     - ``fabric_clk``
     - internal mW
   * - tree buffers
     - ``clkbuf_16``
     - 1,739
     - 115
     - 9.561
   * - split and delay buffers
     - ``clkbuf_16``
     - 13
     - 0
     - 0.201
   * - split and delay buffers
     - ``clkbuf_2``
     - 34
     - 0
     - 0.076
   * - clock pin buffers
     - ``clkbuf_16``
     - 1
     - 1
     - 0.024
   * - clock pin buffers
     - ``clkbuf_8``
     - 20
     - 1
     - 0.070
   * - port delay buffers
     - ``clkbuf_16``
     - 1
     - 0
     - 0.000
   * - port delay buffers
     - ``clkbuf_8``
     - 18
     - 33
     - 0.253
   * - port delay buffers
     - ``clkbuf_4``
     - 17
     - 5
     - 0.062
   * - port delay buffers
     - ``clkbuf_2``
     - 95
     - 0
     - 0.207
   * - clock gates
     - ``sdlclkp_4``
     - 95
     - 3
     - 0.275
   * - dummy loads
     - ``bufinv_16``
     - 173
     - 14
     - 1.187
   * - dummy loads
     - ``bufinv_8``
     - 40
     - 6
     - 0.476
   * - dummy loads
     - ``clkbuf_16``
     - 17
     - 0
     - 0.101
   * - dummy loads
     - ``clkbuf_8``
     - 8
     - 3
     - 0.068
   * - dummy loads
     - ``clkbuf_4``
     - 220
     - 7
     - 0.220
   * - dummy loads
     - ``clkinv_16``
     - 17
     - 4
     - 0.055
   * - dummy loads
     - ``clkinv_8``
     - 19
     - 3
     - 0.039
   * - dummy loads
     - ``clkinv_4``
     - 98
     - 6
     - 0.041
   * - dummy loads
     - ``clkinv_2``
     - 20
     - 3
     - 0.015
   * - dummy loads
     - ``clkinv_1``
     - 216
     - 8
     - 0.017
   * - dummy loads
     - ``clkinvlp_4``
     - 130
     - 5
     - 0.042
   * - dummy loads
     - ``clkinvlp_2``
     - 231
     - 12
     - 0.036
   * - dummy loads
     - ``inv_16``
     - 17
     - 2
     - 0.066
   * - dummy loads
     - ``inv_12``
     - 1
     - 2
     - 0.004
   * - dummy loads
     - ``inv_8``
     - 19
     - 4
     - 0.042
   * - dummy loads
     - ``inv_6``
     - 72
     - 12
     - 0.091
   * - dummy loads
     - ``inv_4``
     - 1
     - 1
     - 0.001
   * - dummy loads
     - ``inv_2``
     - 6
     - 0
     - 0.003
   * - dummy loads
     - ``inv_1``
     - 0
     - 1
     - 0.000
   * - total
     - 
     - 3,338
     - 251
     - 13.233

Clock gating
~~~~~~~~~~~~

Of the 12,990 register clock pins, 9,953 (76.6%) are behind one of the 98
``sky130_fd_sc_hd__sdlclkp_4`` gates of ``vdv_clock_gate``. The enable of a
gate is the fraction of cycles of its clock in which its gated clock toggles
on the workload, taken from the annotation of its ``GCLK`` against its
``CLK``. For a group of gates the table gives the mean, or the range where
its gates differ by more than 0.01.

.. list-table:: Register clock pins behind clock gates at 84 MHz (release 1.1 make, power run of ``vdv``)
   :header-rows: 1

   * - gate group
     - gates
     - registers
     - share of registers
     - enable
     - register internal mW
   * - ``u_fetch.u_fifo.g_entry[*]`` (run FIFO entries)
     - 48
     - 2,736
     - 21.1%
     - 0.0064
     - 0.164
   * - ``u_compare.u_tiles.g_ring[*]`` (tile counters)
     - 8
     - 2,816
     - 21.7%
     - 0.0067
     - 0.068
   * - ``u_compare.u_fifo.g_entry[*]`` (record FIFO entries)
     - 16
     - 512
     - 3.9%
     - 0.0000
     - 0.001
   * - ``u_compare.u_fifo.u_output_gate``
     - 1
     - 32
     - 0.2%
     - 0.0000
     - 0.000
   * - ``u_track.u_rows[*].u_row.u_row_gate``
     - 5
     - 1,455
     - 11.2%
     - 0.7549
     - 4.498
   * - ``u_track.u_stream[*].u_window.u_window_gate``
     - 5
     - 410
     - 3.2%
     - 0.757 to 0.826
     - 1.481
   * - ``u_track.u_stream[*].u_window.u_word_gate``
     - 5
     - 330
     - 2.5%
     - 0.191 to 0.208
     - 0.296
   * - ``u_track.u_delay_gate``
     - 1
     - 256
     - 2.0%
     - 0.8283
     - 0.916
   * - ``u_ring.u_select_gate``
     - 1
     - 160
     - 1.2%
     - 0.2060
     - 0.155
   * - ``u_ring.u_write[*].u_bus.u_bus_gate``
     - 2
     - 82
     - 0.6%
     - 0.1028
     - 0.046
   * - ``u_cdc`` configuration held, staging and shadow
     - 3
     - 672
     - 5.2%
     - 0.0000
     - 0.000
   * - ``u_cdc`` status held, staging and shadow
     - 3
     - 492
     - 3.8%
     - 0.046 to 0.078
     - 0.080
   * - no gate, ``core_clk``
     - 
     - 2,719
     - 20.9%
     - 1
     - 10.810
   * - no gate, ``fabric_clk``
     - 
     - 318
     - 2.4%
     - 1
     - 0.731

The wide banks that the workload leaves idle (the run FIFO and record FIFO
entries, the tile counters and the configuration copies) see their clock on
under 1% of cycles, and the tracker's rows, windows and delay line on 75% to
83%. The 3,037 free-running registers take 11.541 mW, which is 60% of the
flip-flops' internal power.

Flip-flops
~~~~~~~~~~

The sequential class is the internal power of the flip-flops, which includes
their clock pins, and the switching of the nets that they drive (1.711 mW).

.. list-table:: Flip-flop internal power at 84 MHz (release 1.1 make, power run of ``vdv``)
   :header-rows: 1

   * - cell
     - free-running
     - mW
     - behind a gate
     - mW
   * - ``sdfxtp_1``
     - 272
     - 0.937
     - 8,729
     - 5.247
   * - ``sdfxtp_2``
     - 16
     - 0.054
     - 347
     - 0.898
   * - ``sdfxtp_4``
     - 259
     - 0.975
     - 119
     - 0.181
   * - ``sdfrbp_1``
     - 1,538
     - 5.794
     - 291
     - 0.051
   * - ``sdfrbp_2``
     - 462
     - 1.781
     - 38
     - 0.009
   * - ``sdfstp_1``
     - 78
     - 0.190
     - 59
     - 0.000
   * - ``sdfstp_2``
     - 11
     - 0.023
     - 9
     - 0.000
   * - ``sdfstp_4``
     - 1
     - 0.003
     - 1
     - 0.000
   * - ``sedfxbp_1``
     - 288
     - 1.272
     - 237
     - 0.841
   * - ``sedfxbp_2``
     - 112
     - 0.512
     - 123
     - 0.479
   * - total
     - 3,037
     - 11.541
     - 9,953
     - 7.706

A free-running flip-flop takes 2.1 to 4.6 uW at 84 MHz whatever its data do.
Behind a gate the same cells take 0 to 3.9 uW on average, following the gate's
enable.

SRAMs
~~~~~

The SRAM view that the sign-off reads is the kit's typical Liberty of
``sky130_sram_2kbyte_1rw1r_32x512_8``. It gives ``clk0`` four internal power
groups, one for each state of ``csb0`` and ``web0``, and ``clk1`` two, one for
each state of ``csb1``. Every group charges 13.8084 pJ on the rising edge and
the same on the falling edge, so a clock cycle costs 27.62 pJ on each port
whether or not the port is selected. The SRAM clock pins are not gated, so each
port takes 2.320 mW at 84 MHz (2.417 mW at 87.5 MHz) and the eight SRAMs
37.119 mW (38.665 mW). These figures rest on the typical-only SRAM model and
are estimates.

The function needs, for each camera line, one reference line of 512 words
written through port 0 (see `Line ring`_) and 512 words read through port 1
for each of the five streams (see `Streams and reads`_). Over eight SRAMs that
is 64 writes and 320 reads per SRAM and line. The workload's chip selects give
exactly 64.0 writes, and 288.6 to 310.0 reads, because reference lines above
the page top or below its last line use no slot and are not read.

.. list-table:: SRAM clock cycles against accesses, per camera line on the workload at 84 MHz (release 1.1 make, power run of ``vdv``)
   :header-rows: 1

   * - SRAM
     - clock cycles, each port
     - writes (port 0)
     - energy of port 0 cycles without access
     - reads (port 1)
     - energy of port 1 cycles without access
   * - ``u_ram[0]``
     - 2,490.6
     - 64.0
     - 67.01 nJ
     - 288.6
     - 60.81 nJ
   * - ``u_ram[1]``
     - 2,490.6
     - 64.0
     - 67.01 nJ
     - 299.3
     - 60.52 nJ
   * - ``u_ram[2]``
     - 2,490.6
     - 64.0
     - 67.01 nJ
     - 299.3
     - 60.52 nJ
   * - ``u_ram[3]``
     - 2,490.6
     - 64.0
     - 67.01 nJ
     - 310.0
     - 60.22 nJ
   * - ``u_ram[4]``
     - 2,490.6
     - 64.0
     - 67.01 nJ
     - 310.0
     - 60.22 nJ
   * - ``u_ram[5]``
     - 2,490.6
     - 64.0
     - 67.01 nJ
     - 299.3
     - 60.52 nJ
   * - ``u_ram[6]``
     - 2,490.6
     - 64.0
     - 67.01 nJ
     - 299.3
     - 60.52 nJ
   * - ``u_ram[7]``
     - 2,490.6
     - 64.0
     - 67.01 nJ
     - 288.6
     - 60.81 nJ

The clock cycles that access nothing hold 1,020.25 nJ per camera line, which
is 92.7% of the SRAMs' clock energy, 34.412 mW at 84 MHz and 35.846 mW at
87.5 MHz.

Levers
~~~~~~

Each lever below works on one line of the budget, and no two share a line. A
new clock gate is charged 7.14 uW at 84 MHz (7.43 uW at 87.5 MHz), which is
the largest internal power of any of today's 98 gates plus the switching of
its clock pin. The internal energy per edge of the tree buffers is the mean of
the rise and fall tables of the tt Liberty at 0.197 ns of input slew and
43.9 fF of load, the medians of today's tree buffer inputs and leaf nets. It
is 23.11 fJ for ``clkbuf_4``, 44.27 fJ for ``clkbuf_8`` and 86.45 fJ for
``clkbuf_16``, whose tree buffers take a median of 87.0 fJ per output edge in
the sign-off run. The input pins are 2.228, 4.157 and 7.894 fF.

.. list-table:: Levers, expected saving in mW (release 1.1 make, power runs of ``vdv`` and ``vdv_eco``)
   :header-rows: 1

   * - lever
     - budget line
     - arithmetic at 84 MHz
     - 84 MHz
     - 87.5 MHz
   * - (a) planned clock tree, with fewer and smaller buffers and no dummy
       loads
     - tree buffers, dummy loads and their input pins
     - Today 3,299 cells (1,854 tree buffers, 47 split and delay buffers and
       1,398 dummy loads) take 12.342 mW inside and 2.594 mW in their input
       pins. 600 leaf ``clkbuf_8`` and 60 upper ``clkbuf_16``, all toggling
       on every core cycle, take (600 x 44.27 + 60 x 86.45) fJ x 168 million
       edges per second = 5.335 mW, and 0.808 mW in their input pins. The
       saving is 12.342 + 2.594 - 5.335 - 0.808.
     - 8.794
     - 9.133
   * - (b) a clock gate on each SRAM clock pin, enabled by that port's chip
       select
     - SRAM clock cycles without access (estimate, typical-only SRAM view)
     - 37.119 mW x 92.7% = 34.412 mW, less 16 gates at 7.14 uW.
     - 34.298
     - 35.727
   * - (c) clock gates on the free-running register groups that the
       workload leaves idle
     - free-running flip-flops and their clock pins (estimate)
     - 40 groups of 16 or more registers whose outputs change in under 1% of
       cycles hold 1,406 registers, which take 5.853 mW inside and in their
       clock pins, less 40 gates at 7.14 uW.
     - 5.567
     - 5.771
   * - (d) a clock gate on the capture registers of each SRAM, enabled one
       cycle after a read
     - SRAM capture registers (estimate)
     - The 256 capture registers (``u_ring.u_ram[*].u_line_ram.rdata``) take
       1.094 mW inside and in their clock pins, of which 88.0% falls in
       cycles without a read (0.962 mW), less 8 gates at 7.14 uW.
     - 0.905
     - 0.943
   * - all four
     - 
     - 
     - 49.564
     - 51.574
   * - (a), (c) and (d)
     - 
     - 
     - 15.266
     - 15.847
   * - target, 5% of the release 1.1 power
     - 
     - 
     - 7.352
     - 7.554

Lever (a) alone covers the target at both clocks, and (a), (c) and (d)
together cover it twice without resting on the SRAM model. Its example counts
the 600 leaf and 60 upper buffers at every core edge, gated branches and the
fabric clock included, so it claims less than a planned tree with the same
counts would save. It keeps today's port delay buffers, clock pin buffers,
gates and wire. The upper nets' 3.005 mW of wire would shrink with a shorter
trunk, and no part of it is counted.

Lever (b) is the largest, and it lowers the sign-off figure by the amount
shown, because the sign-off charges the SRAMs by this view. The view's flat
energy per edge is a typical-only model, so the saving in silicon is not
known. Each gate's enable is the inverse of the port's chip select, which is
already timed to the same rising edge. With its clock stopped between
accesses, ``dout1`` changes only after a read, and the capture register still
samples it on the edge after the read. The kit's Verilog model of the macro sets ``dout1`` unknown after every rising
``clk1`` edge and loads it at the falling edge of a selected cycle only, so
with the clock stopped between reads ``dout1`` holds the last word read. The
testbench's twelve runs (sixteen cases) pass on the gated RTL.

Lever (c) takes these groups as idle from the activity of their outputs on
the workload. Its saving assumes that each group has a load enable in the RTL
that is as rare as the changes of its data, which has not been checked. The
groups lie in the fetcher (pointers, bases, line counts), the tracker (argmin
sums, targets, line numbers), the ring (slot tags and states), the compare and
camera counters and the registers' configuration copy (``u_regs.cfg``). The
script's output lists them by name.

Release 1.2 takes levers (a) and (b), the planned tree of section Clock tree
and the gates on the SRAM ports of section Line ring. Together they are
expected to save about 43 mW at 84 MHz, nearly six times the target, so
levers (c) and (d) are left out and the register banks keep their clocks.

What was not measured
~~~~~~~~~~~~~~~~~~~~~

No layout with any lever was built, so every saving above is an estimate from
the release 1.1 power runs and the tt Liberty. The wire of a planned tree and
of the branches under new gates was not estimated and no saving counts wire.
The enables of the register groups in lever (c) were not read from the RTL.
The per-line figures are averages over the workload run, start included, and
not those of a steady line. Only the tt corner and the locked workload were
read, as sign-off reads them.

Test
----

The block has full scan. Every flip-flop outside the SRAMs is a scan
flip-flop, stitched during placement into 8 chains. No chain crosses a clock
domain, and no chain ends on the first stage of a synchronizer. Clock gates are
explicit ``vdv_clock_gate`` instances on the wide register banks
(accumulators, reference windows, tile counters, FIFO entries, held, staging
and shadow registers) and on each SRAM port, with the test enable on
``scan_en`` so that every gated bank shifts. The scan ports stand in the RTL with ``scan_out`` tied low until
the chains are stitched. Sign-off lists them as inserted, with ``scan_en`` and
``test_mode`` held at 0, so equivalence compares the functional mode. A
scan-shift simulation flushes a pattern through every chain of the final
netlist.

Timing budgets
--------------

Port budgets give the external share of the period, and the block keeps the
rest. Every minimum external delay is 0, drivers are
``sky130_fd_sc_hd__buf_2`` and loads are 15 fF.

.. list-table::
   :header-rows: 1

   * - path
     - share inside the block
     - 84 MHz
     - 87.5 MHz
   * - camera pin to first register
     - 65% (35% outside)
     - 7.74 ns
     - 7.43 ns
   * - AXI4 pin to register and register to pin
     - 50%
     - 5.95 ns
     - 5.71 ns
   * - record pin to register and register to pin
     - 55% (45% outside)
     - 6.55 ns
     - 6.29 ns
   * - AHB-Lite and ``hresetn``, on the 20 ns fabric clock
     - 55% (45% outside)
     - 11 ns
     - 11 ns
   * - ``scan_in`` and ``scan_out``, on the 40 ns shift clock
     - 60% (40% outside)
     - 24 ns
     - 24 ns

The SRAM read path has half a period. The macro's data change 0.53 ns after
the falling edge (typical view), or 0.58 ns with the 10% derate. Less 0.357 ns
of uncertainty and about 0.1 ns of skew, 4.91 ns remain for wire and setup at
84 MHz (5.952 - 0.582 - 0.357 - 0.1) and 4.68 ns at 87.5 MHz. These figures rest
on the typical-only SRAM model and are estimates.

Inside the core the renderer's merge loop, every accumulate, every argmin step
and every FIFO pointer update take one cycle each, with no carry chain over 12
bits in a cycle on the wide datapaths. The RTL is frozen before the ECO, so it
is pipelined for 87.5 MHz. Placed timing at the slow corner, with scan
flip-flops, clock gates, 5% OCV and uncertainty, must be within 0.6 ns (5%) of
11.904 ns before routing starts, and at RTL freeze it must show no negative
slack at 11.428 ns. The accumulator paths (35 copies at 7 offsets) keep at
least 0.5 ns of slack at 11.904 ns, because a miss there repeats across every
copy and alone would exceed the ECO's touch limit of 3% of instances.

Reference rate
--------------

The renderer takes at most 512 + R cycles for a line of R runs, so a line at
the RIP's cap of 1,536 runs takes at most 2,048 cycles. The fetcher and
renderer together must sustain one 1,536-run line every 2,090 cycles or less,
with AXI4 read latency up to 64 cycles. At 84 MHz this leaves 2,134 - 2,090 =
44 cycles per line, so the one extra line that a step up costs is won back
within 2,090 / 44 = 47.5, that is 48 lines. At 87.5 MHz the surplus is 47
cycles and the line is won back within 45 lines. The nominal read latency is 32
cycles.

The renderer consumes at most one run per cycle, which is half a beat of the
run FIFO. A burst is issued only when the FIFO has room for all outstanding
beats and the new burst, so when a burst is issued the other 48 - 8 = 40 beats
are already stored or in flight. The renderer needs at least 40 x 2 = 80 cycles
to consume them, so the new burst's data may arrive up to about 80 cycles after
it is issued. Five outstanding bursts of 8 beats are the same 40 beats, so they
sustain half a beat per cycle at a latency of 80 cycles. The goal of 64 cycles
leaves 16 cycles for the fetcher's issue delay and the changes of line.

A page that starts at a large v is the tightest case for the ring. Its first
scan line compares reference line v, which is rendered in the slot that the
old page's last scan line frees when it becomes the next scan line. The new
page's first beat comes at the earliest 87 + 2,047 + 87 = 2,221 cycles after
the last beat of the old page's second-to-last line, while a 1,536-run line
needs the freeing, the read latency and up to 2,048 cycles of rendering. At
the nominal read latency that line must be ready at least 48 cycles before
the page's first beat: 32 cycles for the read latency of up to 64 cycles for
which the rate holds, and 16 for the renderer's change of line and the ready
flag, which the bound of 512 + R leaves out. The testbench's ``page_carry``
run times this margin at the AXI4 port and reports the least one as ``FIGURE
page_start_margin N``. It takes a line as ready 512 + R cycles after its
index entry and first run have arrived, later where a run arrives too late
for that, and no earlier than 512 + R cycles after the line rendered before
it on the page.

The testbench's workload run reports the rate as ``FIGURE line_cycles N``,
measured at the AXI4 port as the longest interval between the first run-record
reads of consecutive 1,536-run lines while the ring has free slots, with the
memory answering after 32 cycles. The specification's goal is
``bench_line_cycles`` of at most 2,090.

Sizing
------

The number of horizontal offsets moves the size most. It is ``H_OFFSETS`` in
``vdv_pkg``, odd, and accepted from 7 to 15. Each step of two offsets adds or
removes ten accumulators with their difference logic and two window pixels per
stream. No logic is added or removed to reach a size.

``H_OFFSETS`` is 7, the accepted value whose cell count lies nearest the
estimate of 36,000 cells. It was chosen after trial synthesis in the flow with
the delay-oriented ABC script and no adder mapping, which gave these counts in
the size bracket run.

.. list-table:: Cells after synthesis (size bracket run)
   :header-rows: 1

   * - ``H_OFFSETS``
     - cells
     - cells without buffers and ties
   * - 7
     - 46,297
     - 44,055
   * - 9
     - 49,899
     - 47,529
   * - 11
     - 53,984
     - 51,469

Each step of two offsets costs about 3,600 to 4,100 cells, and every accepted
value lies above the estimate.

The area-oriented ABC script gave 33,559, 35,524 and 37,695 cells at 9, 11 and
13 offsets in the same run, which would have put 11 nearest the estimate. It
maps the accumulator adds into ripple chains of full-adder cells, each about
1.2 ns at the slow corner. In the area-script trial placement, at 13 offsets,
the design missed 11.904 ns by 1.918 ns (TNS -47.1 ns) and 11.428 ns by
2.394 ns, well beyond the 0.6 ns allowed before routing, so the flow keeps the
delay script.

.. list-table:: Widths
   :header-rows: 1

   * - quantity
     - width
     - reason
   * - accumulator
     - 20 bits
     - 4,096 x 255 < 2\ :sup:`20`
   * - tile count
     - 11 bits
     - up to 1,024 flags of a kind per tile
   * - record count field
     - 7 bits
     - held at 127
   * - line number
     - 16 bits
     - up to 65,535 reference lines per page
   * - page sequence
     - 8 bits
     - compared only for equality and a lead of one
   * - run FIFO
     - 48 x 64 bits
     - hides about 80 cycles of read latency
   * - record FIFO
     - 16 x 32 bits
     - one entry per record

Measured figures
----------------

Each figure below names the run that gave it. Flow runs are recorded under
their names in runs/.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - cells at ``H_OFFSETS`` 7, 9 and 11, delay script
     - 46,297, 49,899 and 53,984
     - size bracket
   * - cells at ``H_OFFSETS`` 9, 11 and 13, area script
     - 33,559, 35,524 and 37,695
     - size bracket
   * - placed worst slack at ``H_OFFSETS`` 11, delay script
     - +0.921 ns at 11.904 ns, +0.659 ns at 11.428 ns
     - trial placement at ``H_OFFSETS`` 11
   * - placed worst slack at ``H_OFFSETS`` 13, area script
     - -1.918 ns at 11.904 ns (TNS -47.1 ns), -2.394 ns at 11.428 ns
     - area-script trial placement
   * - placed timing, outline corners, utilization, flip-flop count and scan
       chain lengths at ``H_OFFSETS`` 7, before the review cases
     - see runs/
     - placement at ``H_OFFSETS`` 7
   * - cells at ``H_OFFSETS`` 7 on the frozen RTL, delay script
     - 49,075 (46,624 without buffers and ties)
     - full pass on the frozen RTL
   * - placed worst slack on the frozen RTL
     - +2.354 ns at 11.904 ns, +2.092 ns at 11.428 ns, TNS 0, accumulator
       paths +4.846 ns at 11.904 ns
     - full pass on the frozen RTL
   * - ``line_cycles`` at 32 cycles of read latency
     - 2,064
     - testbench ``workload``
   * - ``line_cycles`` at 64 cycles of read latency
     - 2,061
     - testbench ``axi +latency=64``
   * - testbench, all twelve runs
     - pass, 1.35 million simulated cycles and 37.6 s of Verilator time on
       the loaded build machine, against 1.98 million cycles and 53 s on
       ``74b50d6``
     - sign-off bench check on ``51d12a1`` and on ``74b50d6``
   * - margin of the first compared line at a page start, by the render
       bound
     - 100 cycles at v = +10, against at least 48
     - testbench ``page_carry`` on ``51d12a1``
   * - line and branch coverage
     - 99.9% and 99.7%
     - sign-off function run in CI, ``e8d5966``
   * - mutants caught, all and control
     - 30 of 30 and 20 of 20
     - complete sign-off run of the converged route

Both ``line_cycles`` figures meet the specification's goal of 2,090. The
70-cycle registration deadline is an assertion in the RTL, and it held in
every testbench run.

RTL freeze
----------

The RTL is frozen at commit ``3da8cf5``. It meets the freeze gate: placed
timing at the slow corner has no negative slack at 11.428 ns, and the
accumulator paths keep 4.846 ns of slack at 11.904 ns (full pass on the frozen
RTL). Coverage runs in CI from this commit on. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit.

The converged route took the frozen RTL to a layout with no detailed-route
violation, and the sign-off command ran on it. Its measured figures are:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - setup and hold, three modes, three corners
     - +0.461 ns setup at ss (``rec_ready`` input), +0.055 ns hold at ff
     - sign-off run of the converged route
   * - static IR drop at tt, fed at the met5 strap ends
     - 0.36% on VPWR, 0.33% on VGND
     - sign-off run of the converged route
   * - DRC, LVS, routing, equivalence, gate-level simulation
     - pass
     - sign-off run of the converged route
   * - slew at ss
     - 1,524 pins over 0.75 ns, worst 1.923 ns
     - sign-off run of the converged route
   * - switching SRAM address pins at ss
     - 0.088 ns at worst
     - routed check of the converged route

Slew, clock slew, one late port register, four antenna nets and eight early
SRAM clock pins remain open on that layout. They are listed with their
figures in the sign-off configuration's pending list.

Page fix
--------

Release 1.1 ends the alias of page numbers that wrap after 256 pages (see
Passed pages) by a functional ECO on the final database of release 1.0. The
RTL change lies in the fetcher, which keeps the passed flag and drops its
page-table entries with it, and in the tracker, whose fetcher-page freeing
takes the fetcher's page only while it is held. In release 1.1 it was a
patch on the frozen sources, so that the frozen RTL still built the layout of
release 1.0, which the ECO started from, and the fixed RTL was synthesized as
the base was for the equivalence proof. From release 1.2 on, the sources
(rtl/, model/, tb/ and design.json) hold the fix, and the base is built from
them by the full flow, so the rest of this section describes release 1.1's
layout, which is rebuilt from its own commit.

The layout keeps release 1.0's ports, pin shapes and pin order, die and core
outline, macros, power grid and clock tree, and no start cell is moved,
resized or removed. The fix adds one flip-flop and 20 gates in free rows next
to the registers that they join. The gates read nets that the layout already
has and the new flag, and each chain of them ends at the D pin of a register
whose next state the rule changes, so no start cell is left without a load
and none is removed. The flip-flop (``u_fetch.page_passed``) is a scan
flip-flop on the clock leaf and reset of ``u_fetch.has_page``. It is inserted
after that register in scan chain 2, whose next flip-flop
(``u_fetch.arm_own``) takes its scan input from the new flip-flop instead,
and it is the one new sink of the clock tree.

.. list-table::
   :header-rows: 1

   * - register
     - next state with the fix
   * - ``u_fetch.page_passed``
     - not take, and either the flag or a held page whose distance is neither
       0 nor 255
   * - ``fetch_holds_next``, ``fetch_on_scan``, ``arm_own``
     - the old next state, and not passed
   * - ``u_fetch.page_open``
     - take, or the old next state and not passed
   * - ``u_fetch.page_lines_valid``
     - the old next state, and not passed
   * - ``u_track.free_fetch``
     - the old next state, and the fetcher's page held

The take is formed from the take counter's low bit, whose next state differs
from its state exactly at a take, and the distances from the D pins of the two
distance flags, which are ``has_page`` with each distance compare.

The round runs the routed ECO stage with the edits, then a timing repair at
the base's period on the edited layout's own extraction. Repair may add
buffers and resize the fix's own cells only, because a resized start cell
would be moved by legalization. The touch budget is the fix's 21 cells and
three more instances (two repair buffers and one antenna diode) for each of
its 21 new nets, 84 instances in all, counted against release 1.0 as the touch
count below counts. Both rounds are proved equivalent to the fixed RTL,
synthesized and as written.

The 87.5 MHz revision of release 1.1 is made by the timing rounds described
next, started from the fixed base's final database, with the 3% touch limit
taken from the fixed base.

ECO revision
------------

The 87.5 MHz revision is made by timing ECO rounds on the base's final
database, the routed layout with its fill. RTL, floorplan, pins, macros, power
grid and clock tree stay as the base has them. A round may resize, add or move
cells, never a cell of the clock tree, and every round starts from the
previous round's database. Its functional constraints are the base's with a
core period of 11.428 ns. The setup uncertainty stays at 0.357 ns and every
port keeps its share of the period (see Timing budgets). The capture and shift
modes are unchanged.

A round runs the routed ECO stage with the round's edits, places fill, writes
its database and netlist, extracts parasitics, times every mode at every
corner and counts the touched instances. Each round's netlist is proved
equivalent to the synthesized netlist and to the frozen RTL by the sign-off
command's equivalence checks.

Touch count
~~~~~~~~~~~

The specification limits the ECO to 3% of the instances. The count compares
the ECO's database with the base's final database by instance name. Fill cells
(``sky130_fd_sc_hd__fill_*``) and well taps (``sky130_fd_sc_hd__tapvpwrvgnd_1``)
are left out on both sides. Fill is removed and placed again around every
change, so its count would follow the rows that a round crosses and not the
logic that it changes, and fill makes up 77% of the base's instances, which
would raise the limit almost sevenfold. The taps belong to the frozen
floorplan and never change. Every other instance counts, including clock-tree
cells, antenna diodes and repair buffers.

.. list-table::
   :header-rows: 1

   * - change
     - instance
   * - added
     - its name is not in the base
   * - removed
     - a base instance whose name is missing
   * - resized
     - same name, another master
   * - moved
     - same name and master, another location or orientation

Each touched instance counts once, and a resized instance that also moved
counts as resized. The count is always taken against the base, so rounds add
up. The limit is 3% of the base's own count, rounded down, so it follows the
base whenever that is routed again. The layout of flow ``e8d5966`` has 487,598
instances, of which 375,577 are fill and 48,117 are taps, which leaves 63,904
and a limit of 1,917 touched instances. A round fails its count when it passes
the limit or when any instance that drives a clock net, in the base or in the
round, is touched.
