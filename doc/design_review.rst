Design review
=============

*Variable-data print verifier specification* was reviewed before design work
for faults that can be shown with a concrete case, by working examples through
the data flow, the limits and mode changes, and the budgets. Each row gives
the failing case, its severity, the fix now in the specification or in
*Interface of the variable-data print verifier*, or the reason for none, and
the testbench run or flow run that covers it. Rows R25 to R28, and the new
form of R24, come from a second review of the plan, which worked cases
through the page sequencing, the crossings and the record port after the
first layout pass. Row R29 comes from a failing testbench case on release
1.0. Rows P1 to P4 come from the review of the power recovery plan for
release 1.2, and rows B1 and C1 from its power budget and clock-tree plan. Testbench runs are named by their plusargs (``+test=``
and, where given, ``+latency=`` and ``+then=``), and flow runs by their
records in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An AHB write whose address phase falls in the first ``hclk`` cycle
       after ``hresetn`` rises meets a fabric domain still held by a two-stage
       reset synchronizer. The write completes with OKAY and is lost.
     - high
     - The fabric domain uses ``hresetn`` directly, timed as a
       ``fabric_clk`` input with a 45% budget.
     - ``fabric_reset``: the fabric reset alone in mid-page with an apply in
       flight, a write during the reset that is ignored, and a write in the
       first cycle after release that lands
   * - R2
     - A fabric reset alone clears the apply toggle and the registers
       together. The toggle change reaches the core one cycle before a
       separately synchronized peer flag, so the core commits reset values
       into a running page. A core reset alone tears a status snapshot in
       the same way.
     - high
     - The raw peer reset asserts the peer flag asynchronously. A toggle is
       acted on after two stable cycles with the flag clear, and a copy is
       staged and committed one cycle later only if the flag stayed clear.
     - ``fabric_reset``: the core's configuration and armed base survive a
       fabric reset with an apply in flight. ``core_reset``: a core reset
       with an apply in flight, the snapshot registers reading 0 during it,
       and an access in the first ``hclk`` cycle after release
   * - R3
     - The next base had no armed state. A base written after the fetcher
       has finished page k's reference, or a core reset in mid-page, makes
       the fetcher reuse the old base, and every later page is checked
       against the previous page's reference.
     - high
     - Armed bit on the next base, ``NEXT_TAKEN`` status bit and a stated
       deadline. With no armed base the fetcher waits and the lines count as
       underruns, and after a core reset only a base armed after it is taken.
     - ``missed_base +then=late_band``: the next base written during the page
       it serves, with the underruns bounded and the next page exact, and a
       late base that the fetcher seeks into at line 1,024 of a 2,048-line
       band. ``core_reset``: a base armed before the reset is not used
   * - R4
     - Reference positions off the line or page were read as level 0. A gray
       tint across the segment edge at h = +3 raises 96 false extra-ink flags
       per tile row in tile 127, and the sums are biased toward h = 0.
     - high
     - Positions outside the line or page are invalid. Compare neither flags
       nor counts them, and the tracker sums only scan pixels whose whole
       window lies inside the line.
     - ``limits``: the registration at both horizontal limits with a tint
       across both segment edges, and v = +1 at the page bottom
   * - R5
     - A throughput goal of 2,134 cycles per line leaves no surplus. After
       two steps in the same direction the ring's lead is gone and every
       later line of the page underruns. The interval as first defined also
       counted waits for slots.
     - high
     - Goal of at most 2,090 cycles, measured at the AXI4 port between the
       first run reads of consecutive lines while slots are free. A line is
       compared when its centre stream is ready even if outer streams are
       late.
     - ``workload``: ``FIGURE line_cycles`` with worst-case 1,536-run lines,
       a 48-line page at the minimum gap with zero underruns, and the
       activity for power. ``drift``: five steps in one direction with zero
       underruns
   * - R6
     - A 32-beat run FIFO with 16-beat bursts allows one burst in flight
       while the renderer draws half a beat per cycle, so any read latency
       over 32 cycles starves it. At 48 cycles a 1,536-run line takes 2,288
       cycles.
     - medium
     - 48-beat FIFO, bursts of 8, up to five outstanding, and the next
       line's index entry read ahead. Latency is 32 cycles nominal and the
       goal holds up to 64.
     - ``workload`` at 32 cycles (``line_cycles`` 2,064).
       ``axi +latency=64``, which checks the figure against 2,090 (2,061
       measured) and gives error responses on a run beat, an index entry, a
       band-table entry and a page header
   * - R7
     - Ring slots tagged only by the line number within the page either free
       the next page's first lines at a page change or keep the old page's
       last lines ready, so a page is compared with the previous page's
       reference.
     - medium
     - Each slot is tagged with a page bit and its line number and freed by
       that tag.
     - ``limits``: back-to-back pages with registration steps at the
       boundary
   * - R8
     - The SRAM Liberty limits ``addr0``, ``addr1`` and ``wmask0`` to a
       0.04 ns transition. At ss, 100 C, 1.60 V the best driver on a bare pin
       gives about 42 ps (``buf_12``), so all 176 pins fail the slew check
       whatever the layout.
     - high
     - A strong last driver within a few um of each limited pin. The pins are
       listed under ``[[timing.macro_pin]]`` with this reason and an SDC
       maximum transition that the drivers meet.
     - The SRAM pin drivers placed by the floorplan stage. The routed check
       in the release 1.0 run (``14a4b77``): 144 switching pins within
       0.069 ns at ss, 32 tied off
   * - R9
     - Placed WNS of -0.6 ns at 11.904 ns, the limit first set before
       routing, is -1.08 ns at the frozen ECO period. A miss on the
       accumulate path repeats across every accumulator (55 at 11 offsets,
       35 at 7) and alone exceeds the ECO's 3% touch limit.
     - high
     - At RTL freeze placed timing has no negative slack at 11.428 ns, and
       the accumulator paths keep 0.5 ns of slack at 11.904 ns.
     - Trial placement timed at both periods. The trial placement at
       ``H_OFFSETS`` 11 gave +0.921 ns at 11.904 ns and +0.659 ns at
       11.428 ns. For ``H_OFFSETS`` 7 see runs/
   * - R10
     - A rectangular die as a fallback would put the camera pins on the
       bottom edge, cover the notch in the hand-off abstract and drop the
       utilization to 34%.
     - medium
     - No fallback. The first floorplan run carries the six-corner die
       through pins, grid, placement and a LEF abstract.
     - The first floorplan run, and the CI floorplan check (outline,
       utilization over the L, pin sides)
   * - R11
     - ``scan_out`` tied low in the RTL differs from the stitched netlist,
       where each output is driven by a flip-flop, so equivalence fails.
     - medium
     - The scan ports are listed as inserted at the layout stage, with
       ``scan_en`` and ``test_mode`` held at 0, so equivalence compares the
       functional mode.
     - The scan ports' ``[[inserted]]`` entry in the sign-off
       configuration. Equivalence passed (6 of 6) on both revisions'
       netlists in the release 1.0 run (``14a4b77``)
   * - R12
     - The 70-cycle registration deadline was planned as a testbench figure,
       but a testbench may not look inside the design, so it could not be
       measured.
     - medium
     - The deadline is an immediate assertion in the tracker, checked in
       every testbench run.
     - The assertion, in every testbench run. ``drift``: a vertical and a
       horizontal step on every line at the minimum gap. ``exact
       +then=ready_edge``: a page's first line started in each cycle around
       the one in which its reference becomes ready, so that its first reads
       are issued at its first beat
   * - R13
     - The straps that feed the block are the chip's own grid, so a drop
       outside the block adds to the block's 3%.
     - low
     - The block is the project's only level and keeps its 3%. The
       integration notes state the chip-side assumption of nominal supply at
       the strap ends, and the ECO revision checks the drop again.
     - The sign-off ir check with feed points at the met5 strap ends:
       0.365% on VPWR for the base and 0.374% for the ECO revision in the
       release 1.0 run (``14a4b77``). The integration notes state the
       assumption
   * - R14
     - The rule that read ports face one channel and write ports face the
       write bus cannot hold for both rows with the macro's pin sides
       (``dout1`` on top, ``din0``, ``wmask0`` and ``addr1[8:7]`` on the
       bottom).
     - low
     - The upper row of each group is flipped (FS) and the lower row is not
       (N). Read ports face the middle channel, and the write bus and
       drivers use the outer channels.
     - The first floorplan run, and the CI floorplan check (macro
       orientation)
   * - R15
     - After one apply since reset, the apply request and acknowledge both
       stand at 1. A fabric reset alone returns the request to 0 while the
       core's record of it stays 1, so when the peer flag clears the core
       sees a stable change and commits the fabric's held copy into the
       running page. Conversely, a core reset during an apply that carries an
       armed base leaves the request at 1 while the core's record returns to
       0, so after the reset the core commits the base armed before it.
     - high
     - Both ends of each handshake return to phase zero while either domain
       is in reset. The peer flag holds the receiving end's toggle registers
       and held copy at reset, and an outstanding request is dropped.
     - ``fabric_reset`` and ``core_reset``, each with an apply in flight at
       the reset. In ``core_reset`` the apply carries an armed base, which
       is not used after the reset
   * - R16
     - The fetcher takes base B at the end of page k's reference. Software
       writes ``THRESHOLDS`` and ``APPLY`` before the snapshot shows the
       take. If every copy carries the armed base until the fabric learns of
       the take, that copy arms B again, and with the next base late, page
       k + 2 is checked against page k + 1's reference instead of counting
       underruns. A held apply taken in the cycle in which the arm clears
       does the same.
     - medium
     - An armed base travels in exactly one copy. The arm clears when a copy
       carrying it is taken, unless ``NEXT_BASE`` is written in or after that
       cycle. ``COMMAND.NEXT_ARMED`` also reads 1 while that copy is in
       flight or the core's valid flag shows set.
     - ``regs``: ``NEXT_BASE`` written twice within a page, and only the
       later base taken. ``missed_base +then=late_band``: a late next base,
       with the next page exact. ``regs +then=rearm``: an apply at every
       offset around a take
   * - R17
     - The apply that carries base C commits in the cycle in which the
       fetcher takes base B. If the take's clear wins, C is lost, the
       fetcher has no base at the end of page k + 1 and every line of page
       k + 2 underruns, although the interface keeps C armed.
     - medium
     - A commit of an armed base wins over the take's clear in the same
       cycle.
     - Not covered. No run sweeps a ``NEXT_BASE`` write across the take
       cycle
   * - R18
     - The core has counted five error beats. A fabric reset alone returns
       the fabric's stored counts to 0, and the first snapshot after it
       shows 5, so ``STATUS.AXI_ERROR`` is set with no new error. A core
       reset alone sets ``NEXT_TAKEN`` and ``AXI_ERROR`` the same way when
       its counts return to 0.
     - medium
     - The first snapshot after a reset of either domain only loads the
       reference counts and sets no status bit.
     - Partly. ``core_reset`` and ``fabric_reset`` read ``STATUS`` after the
       reset and check ``STATUS.AXI_ERROR`` at the end, but neither has
       error beats before its reset, and a false ``NEXT_TAKEN`` is not
       checked directly
   * - R19
     - Page k ends after line 40 with its ``cam_eop`` missing, and page
       k + 1 starts. Lines 32 to 40 fill tile row 1 but no walk follows, so
       their counts add to page k + 1's tile row 0, whose records then carry
       flags of the previous page.
     - medium
     - The page cut short by ``cam_sop`` is closed after the new page's
       first line, which is never compared, and its open tile row is walked
       with the old page's row and page bit.
     - ``camera``: a page without ``cam_eop`` with defects in its last
       partial tile row, followed by another page
   * - R20
     - A page ends at the minimum gap. The walk of its last tile row takes
       128 cycles from the line end, and the next page's start changes the
       scan page count about 88 cycles after the last beat. A walk that reads the
       page bit and row as they stand gives the right-hand tiles (about
       column 80 onward, by the pipeline depth) the new page's bit and row 0.
     - medium
     - The walk latches the tile row and page bit at its start.
     - ``records``: defects in columns 83 to 113 of a page's last tile row,
       with the next page at the minimum gap. ``exact +then=ready_edge``:
       defects in the first tile row of a second back-to-back page
   * - R21
     - The camera input rejects a line whose ``cam_sol`` comes fewer than 86
       cycles after the previous line's last beat and does not advance the
       line number. The interface takes a ``cam_sol`` inside an open line as
       the start of a new line and is silent on a short gap. With a
       ``cam_sol`` at beat 1,000 of line 7, the testbench expects a line 8
       that the RTL drops, and every later line of the page is numbered one
       lower in the RTL.
     - medium
     - The interface now states that a ``cam_sol`` inside a line ends the
       open line at the previous beat and rejects the new line, and that a
       ``cam_sol`` after fewer than 86 idle cycles rejects the new line. A
       rejected line counts once as malformed and does not advance the line
       number. Such a start is far more often a glitch within the line in
       progress than a new line, and after a tracked line the new
       registration is not known in time.
     - ``camera``: a ``cam_sol`` inside a line and a line after a short
       gap
   * - R22
     - An apply that lowers ``MISSING`` commits in the middle of a line.
       Pixels before and after the commit use different thresholds, and the
       commit cycle moves by a few cycles with the synchronizers, so no
       testbench can predict that line's flags. A tone table change in
       mid-line mixes two tables in the tracker's sums.
     - medium
     - None in the design. The interface now states that the beat at which a
       new threshold or tone table takes effect is not defined, and that
       software applies such changes between pages.
     - ``exact +then=ready_edge``, which applies new thresholds and tone
       tables between pages
   * - R23
     - ``REG_INIT`` holds V0 = 12 with ``V_LIMIT`` = 8. The registration
       is held within the limits after each step but set to V0 at the page
       start, so line 0 uses v = 12, outside the limits.
     - low
     - V0 and H0 are clamped to the limits at the page start.
     - ``limits``: V0 and H0 beyond the limits, clamped at the page start
   * - R24
     - Pages run back to back with lines of 1,536 runs. At v = +10 the ring
       holds only lines 0 to 7 of the next page when it starts, and its
       first scan line needs lines 8 to 12, so about 140 lines go
       uncompared. With the registration reset at every page, a page that
       ends at v = -5 keeps all eight slots to its end, and about 48 lines of
       the next page underrun although its base was armed in time.
     - high
     - The registration carries into the next page and holds from the take
       of that page's base to the end of the page in progress. The fetcher
       renders the next page from line max(0, v - 2).
     - ``page_carry``: a page that starts at v = +10 and one after a page
       that ends at v = -5, with 1,536-run lines. The first compared line of
       the page at v = +10 is ready by the render bound 100 cycles before the
       page's first beat, against the specification's 48
   * - R25
     - Software misses the base of page k+1 and writes page k+2's base
       during page k+1 to catch up. With a one-bit page tag the fetcher takes
       it for page k+1, and every later page is compared with the next
       page's reference.
     - high
     - Each base carries its page number (``NEXT_PAGE``, which increments
       after each ``NEXT_BASE`` write). Slots are tagged with the 8-bit page
       number. The core takes a base for the page in progress or the next
       one, holds one for a later page and discards one for a page that has
       passed, so a missed base costs its own page only.
     - ``missed_base +then=late_band``: a page without a base, whose lines
       count as underruns while the next page is compared with its own
       reference, then a late base taken for its page
   * - R26
     - The peer-in-reset flag asserts asynchronously into the commit enables
       and the handshake state. A fabric reset just before a commit edge can
       load some shadow bits and hold others, so a threshold of 63 becomes
       127 or 0 for the running page. A zero-delay RTL simulation resolves
       the edge cleanly and cannot show it.
     - high
     - Each flag passes through a ``vdv_sync`` on the receiving clock. A
       toggle needs four stable samples, a staged copy four cycles without
       the flag, and the receiver waits 15 cycles after the peer returns
       before it takes a toggle.
     - ``fabric_reset +then=reset_commit``: a fabric reset at every cycle offset around a
       commit, with the whole old or the whole new configuration in the
       core. The timing of the flag itself rests on the cycle counts in the
       specification, since no simulation here can show a setup violation
   * - R27
     - The fetcher takes the last base of a job, and an apply for a new
       threshold is copied before the clear of the armed bit has crossed.
       The copy re-arms the base, the fetcher takes it again after the page
       and compares the next job's first page with the old reference.
     - high
     - The fabric clears its armed bit only for the copy that carried it, and
       the core discards a base whose page the fetcher already has.
     - ``regs +then=rearm``: an apply at every offset of a 52-cycle window
       around the take, and re-armed bases for pages already taken
   * - R28
     - All 128 tiles of a row fail, and the receiver holds ``rec_ready`` low
       during the walk. The plan gives no FIFO depth and no rule for a full
       FIFO, so failing tiles can vanish unseen and a bad page can pass.
     - medium
     - The interface states the 16-record FIFO, the stall that it covers
       without loss, and that queued records are kept and new ones dropped.
       A drop counts in ``REC_COUNTS.DROPPED`` and sets
       ``STATUS.RECORD_DROPPED``.
     - ``records +then=record_stall``: a stall of 13 cycles from the first
       ``rec_valid`` without loss, one cycle longer losing one record, and a
       stall over the whole walk that keeps 16 records and drops 112
   * - R29
     - After the fetcher's last take, for page 0, 255 pages start with no base.
       Page 256 carries the number 0 again, finds page 0's last lines still
       ready in the ring and page 0's length in the page table, and is
       tracked and compared against them. A base armed for page 256 before
       it starts is discarded as taken before.
     - high
     - The fetcher's page counts as passed once the scan is more than one
       page beyond it, until the next take, and a passed page holds no slot,
       page-table entry or base decision (specification, sections Passed
       pages and Page fix). Release 1.1 carries the fix as a functional ECO
       on the layout of release 1.0.
     - ``fabric_reset +then=reset_commit,page_alias``: page 256 without a
       base underruns and makes no record. ``limits +then=wrap_base_before``:
       pages 255 and 256 back to back, page 256's base written before it
       starts is taken and the page judged by its own length.
       ``page_carry +then=wrap_late_base``: a base just after page 256
       starts. ``core_reset +then=page_wrap,wrap_fabric_reset``: a fabric
       reset during the wrap and a late base several lines in.
       ``drift +then=wrap_core_reset,wrap_read_stall``: a core reset after
       the pass, and a read of the passed page held until its number is in
       progress again, with the next page's base taken at once. All passed
       in both sign-off runs of release 1.1's release make (``11c2313``)
   * - P1
     - A power goal and a new testbench in the locked files would make
       releases 1.0 and 1.1 fail ``lock`` when rebuilt beside them, and the
       README's rebuild commands would stop being true.
     - high
     - The locked files gain only release 1.1's testbench, and the power
       goals stand in the project's own configurations. Each release is
       rebuilt from its own commit, where ``lock`` is not applicable
       without a locked copy beside the clone, and the README gives the
       commits.
     - ``signoff run signoff/vdv.toml --only lock`` in plain clones of
       ``11c2313`` and ``14a4b77``: ``lock`` not applicable (record
       runs/release-1.2-sources.rst)
   * - P2
     - A goal on power times period at 1,660 pJ counts the 48 mW that the
       limits add for the eight SRAMs, which no change moves, so the base
       would need a cut of 7.7% of the power that the design controls, set
       before any budget.
     - high
     - Goals per revision on the sign-off's ``power_mw`` on the locked
       workload, 5% under release 1.1: at most 139.7 mW for the base and
       143.5 mW for the 87.5 MHz revision (``signoff/vdv.toml``,
       ``signoff/vdv_eco.toml``). The budget by group and unit comes first
       (specification, section Power).
     - The budget: ``make power-budget`` on the power runs of release 1.1's
       release make. The goal of the base: 107.18 and 113.85 mW on layouts
       1 and 2 (runs/planned-clock-tree.rst). The 87.5 MHz revision's goal:
       open
   * - P3
     - If the power goal is missed, a release 1.2 with an open item would
       replace release 1.1, in which both revisions meet every requirement.
     - high
     - Release 1.2 is declared only when one clean release make gives
       SIGNOFF PASS for both revisions with their power goals. Until then
       release 1.1 stays current, and the best release 1.2 layout is
       recorded with its figures.
     - The release make of release 1.2, not yet run
   * - P4
     - Clock targets judged at the tree stage or at global route pass and
       then miss on the routed database. Release 1.0 saw routed clock slews
       up to 2.6 times the estimate, 18 register clock pins over 150 ps at
       tt and SRAM clock pins outside the window.
     - high
     - The clock targets are judged on the routed database extracted with
       the kit's rules at ss, tt and ff by the project's clock report
       (``make clock-report``). The tree stage is judged first with
       estimates corrected by release 1.1's routed-to-estimated ratios
       (``make clock-report-cts``). The routed eco rounds' scripted clock
       repair stays, and no buffer is placed by instance name.
     - ``make clock-report`` on release 1.1's final database, which it
       fails on five rows, and the fault ``late_sram_clock_driver``, which
       makes it fail the SRAM window. Release 1.2's layouts 1 and 2
       (runs/planned-clock-tree.rst): spreads, clock-pin slew and windows
       met on layout 2, insertion and hold at ff open
   * - B1
     - No budget shows where 5% of the power can come from, so the levers
       could be chosen by guess.
     - medium
     - Specification, section Power: power by group, unit and clock-tree
       part from release 1.1's final database and power run, the SRAM
       clock edges against the accesses the function needs, and a lever
       table in which each lever names its budget line.
     - ``make power-budget`` on the ``vdv`` and ``vdv_eco`` power runs of
       release 1.1's release make, which rebuilds every group of the
       sign-off report within 0.01 mW
   * - C1
     - The clock tree of release 1.1 reaches the registers 3.42 to 4.91 ns
       after the ``clk`` edge at ss (mean 4.14 ns, spread 1.48 ns), so the
       chip's tree must match a latency that falls from 4.1 ns at ss to
       1.5 ns at ff.
     - medium
     - Specification, section Clock tree: a planned tree derived from the
       floorplan, with its targets and the floor that the floorplan sets.
     - The clock report on each release 1.2 layout
       (runs/planned-clock-tree.rst). Open: the insertion targets

Budgets recomputed
------------------

These budgets were recomputed and found to close:

* The eight SRAMs (2.276 mm\ :sup:`2`) and about 36,000 cells (0.45
  mm\ :sup:`2`) fill a 5.93 mm\ :sup:`2` core at 46%. Each SRAM group with its
  channels needs at most 1,526 x 993 um in its 1,778 x 1,111 um quadrant.
* Pins per edge are 22 on the notch edge of 1,111 um, 111 on the top edge and
  141 on the left edge of 2,222 um, a pitch of about 16 um.
* The SRAM read path leaves 4.91 ns of wire and setup at 84 MHz and 4.68 ns at
  87.5 MHz, on the typical SRAM view with a 10% derate.
* The farthest read port lies about 2 mm (Manhattan) from the tracker at the
  inner corner, and that wire has a full cycle after the stream select.
* Registering the scan pair once per stream row cuts the fan-out of each
  scan bit from 5 x ``H_OFFSETS`` accumulators to ``H_OFFSETS`` (35 to 7 at
  7 offsets).
* Static IR drop is about 12 mV against the 54 mV limit, with the feeds at the
  strap ends.
* A 1,536-run line renders in at most 2,048 cycles. The 2,090-cycle goal
  leaves 44 cycles per line at 84 MHz, which wins back a line within 48 lines
  (45 lines at 87.5 MHz).
* 40 beats ahead of each new burst hide about 80 cycles of read latency at one
  run per cycle, 16 cycles more than the 64-cycle goal, and five outstanding
  bursts of 8 beats sustain half a beat per cycle at that latency.
* 4,096 x 255 = 1,044,480 fits the 20-bit accumulators, and 1,024 flags of a
  kind fit the 11-bit tile counts.
* The tile walk passes column c at cycle c, and the next line's counts reach
  it no earlier than cycle 87 + 16c, so the walk stays ahead.
* The argmin finishes within ``H_OFFSETS`` + 8 cycles of the last beat (15
  at 7 offsets), inside the 70-cycle deadline, which itself leaves 16 cycles
  before the earliest next line.

One budget did not hold after synthesis. ``H_OFFSETS`` from 7 to 15 was
expected to span the size range around 36,000 cells, but with the flow's
delay-oriented synthesis every value lies above it (46,297 cells at 7 in the
size bracket run). ``H_OFFSETS`` is therefore 7, the nearest, as
*Variable-data print verifier specification*, section Sizing, describes.
