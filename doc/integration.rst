Integration notes
=================

The verifier (``vdv``) is a hard block with two clock domains. The core domain
runs on ``clk`` and serves the camera, AXI4 and defect record ports, and the
fabric domain runs on ``hclk`` and serves the AHB-Lite register slave. The
chip holds two instances, one for each camera segment. Port behaviour and the
register map are given in *Interface of the variable-data print verifier*,
and the internal design in *Variable-data print verifier specification*.

The block comes in two revisions with the same RTL, outline, pins, macros,
power grid and clock tree: the base at 84 MHz (``vdv``) and the ECO revision
at 87.5 MHz (``vdv_eco``). Release 1.1 differs
from release 1.0 by the page fix (*Variable-data print verifier
specification*, sections Passed pages and Page fix), a functional ECO on
release 1.0's routed layout, and the ECO revision's timing rounds start from
the fixed base. Figures below come from release 1.1's hand-off views, built
and read back in its release make (``make signoff
SIGNOFF_FLAGS=--release`` at ``11c2313``, tag ``v1.1``), unless another run
is named. Where they differ from release 1.0's hand-off run (``make
signoff-base`` at ``fa67268``), the difference is 1 ps or less, and the
release 1.0 figure is given beside the new one.

Release 1.1 for chip integration
--------------------------------

.. list-table::
   :header-rows: 1

   * - view or behaviour
     - change from release 1.0
   * - function
     - a page that starts 256 pages or more after the last take, with no
       base in between, is no longer tracked and compared against the old
       page's lines. It underruns every line, as a page without a base does,
       and a base armed for it is taken instead of discarded. Every other
       behaviour at the ports and registers is unchanged
   * - netlists (``vdv.v``, ``vdv_pg.v``)
     - one flip-flop (``u_fetch.page_passed``) and 20 gates added, with 16
       antenna diodes and the repair's 2 buffers (39 instances in all). No
       cell of release 1.0 is moved, resized or removed
   * - scan chains (``scan_chains.txt``)
     - chain 2 has one flip-flop more (1,732), inserted after
       ``u_fetch.has_page``. The other chains are unchanged
   * - timing models, SPEF, mode constraints
     - written again from the fixed layout
   * - GDS
     - the new cells and their wires, with fill placed again around them
   * - LEF, pins, pin order, outline, supply pins, power grid, clock tree
     - unchanged, except one new sink on a leaf of the ``clk`` tree

Release 1.0 is rebuilt by its own checkout (tag ``v1.0``), whose views stay
valid for a chip that ships release 1.0.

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
clock near that corner. The block's own clock trees take the time below from
each clock pin to the registers. The chip's tree must deliver ``clk`` and
``hclk`` to the block's pins ahead of the chip's own registers by the mean of
that delay, because the port budgets count from the mean arrival at the
block's registers (see `Port timing`_).

.. list-table:: Clock insertion delay, rising edge, in ns
   :header-rows: 1

   * - corner
     - ``clk``, earliest to latest register
     - ``clk``, mean
     - ``hclk``, earliest to latest register
     - ``hclk``, mean
   * - ss_100C_1v60
     - 3.173 to 4.657
     - 4.143
     - 1.685 to 2.351
     - 2.333
   * - tt_025C_1v80
     - 1.794 to 2.601
     - 2.321
     - 0.962 to 1.304
     - 1.306
   * - ff_n40C_1v95
     - 1.208 to 1.727
     - 1.545
     - 0.645 to 0.869
     - 0.873

The earliest and latest figures are the models' clock tree paths. The means
are those that the functional constraints measured in the hand-off run, and
they include the delay of the ``sky130_fd_sc_hd__buf_2`` that the constraints
put on each clock pin, which the models leave out.

``rst_n`` may assert and release at any time. It is synchronized to ``clk``
inside the block. The AXI4 interconnect must be reset by the same ``rst_n``,
because the block drops every outstanding burst at a core reset and would take
a late response as the answer to a new read. ``hresetn`` is used without a
synchronizer, so the system must release it on an ``hclk`` edge, as AHB-Lite
requires, within the 45% input budget. Either reset may come alone while the
other domain keeps running.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - reset
     - in its own domain
     - in the other domain
   * - ``rst_n`` alone
     - the ring, fetcher, tracker, counters, record FIFO and the core's
       configuration return to reset. ``axi_arvalid``, ``axi_rready`` and
       ``rec_valid`` are low and camera beats are ignored. Outstanding
       bursts are dropped, and the interconnect is reset with the block
     - the registers keep their values and stay accessible.
       ``STATUS.CORE_RESET`` reads 1, an armed next base is cleared and a
       base written meanwhile is not armed. When the core leaves reset it
       takes a fresh copy of the configuration and starts no page before
       that copy has arrived
   * - ``hresetn`` alone
     - the registers return to their reset values and a pending apply is
       dropped. ``ahb_hreadyout`` is high with an OKAY response. A transfer whose
       address phase falls in the first ``hclk`` cycle after the release is
       carried out
     - the core keeps its configuration, its armed base and its pages, and
       no apply reaches it during the reset. Software writes every
       configuration register again before the next ``NEXT_BASE`` or
       ``COMMAND.APPLY``, or the reset values replace the running
       configuration

The exact cycle counts of both handshakes around a reset are given in
*Variable-data print verifier specification*, section Reset of one domain
alone.

Port timing
-----------

Each budget is the share of the period that the chip may use outside the
block, counted from the mean clock arrival at the block's registers. Minimum
external delays are 0. The block is timed with ``sky130_fd_sc_hd__buf_2``
driving every input and 15 fF on every output, with 5% derates on cells and
nets and the uncertainty of the specification.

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
The slack that the block leaves inside each budget, in the functional mode
with the extracted parasitics of each corner, is below. Each row gives the
worst path of its ports. ``vdv_func_ports.rpt`` times ``hresetn`` together
with the ``ahb_*`` inputs, so the row of those inputs covers every path from
``hresetn``, the paths into the core included. In the ECO revision's
hand-off views (release make of ``11c2313``) the hold slack is the
same, and the setup slack of the core ports is lower by about the change of
period, worst +1.552 ns on ``rec_ready`` at ss, as in release 1.0.

.. list-table:: Port slack in the functional mode, base revision, release 1.1 hand-off, in ns
   :header-rows: 1

   * - ports
     - setup, ss_100C_1v60
     - hold, ss_100C_1v60
     - hold, ff_n40C_1v95
   * - ``cam_*`` inputs
     - +3.996
     - +0.521
     - +0.097
   * - ``axi_*`` inputs
     - +2.495
     - +0.531
     - +0.059 (release 1.0: +0.060)
   * - ``axi_*`` outputs
     - +3.889 (release 1.0: +3.890)
     - +0.852
     - +0.275
   * - ``rec_ready``
     - +1.814 (release 1.0: +1.813)
     - +0.614
     - +0.107
   * - ``rec_valid``, ``rec_data``
     - +4.750 (release 1.0: +4.751)
     - +0.676
     - +0.185
   * - ``ahb_*`` inputs, ``hresetn``
     - +6.449
     - +0.740
     - +0.267
   * - ``ahb_*`` outputs
     - +3.708
     - +1.183
     - +0.359
   * - ``scan_in``
     - +4.111
     - +0.903
     - +0.232
   * - ``scan_out``
     - +4.022
     - +1.482
     - +0.492

The scan ports are timed against their 40% share of their clock's functional
period here, and against 40% of the 40 ns shift period in ``vdv_shift_ports.rpt``.
No port path passes through an SRAM in any mode.

``vdv_capture_ports.rpt`` and ``vdv_shift_ports.rpt`` are equal line for
line in the hand-off of ``fa67268`` and in both revisions' hand-off of
release 1.1, although their constraints differ in
``scan_en`` (0 in capture, 1 in shift). The two modes share their clocks and
budgets, and the kit's scan flip-flops (``sdfxtp``) give their setup and hold
checks on ``D`` and ``SCD`` no ``when`` condition in the Liberty views, so
case analysis on ``SCE`` switches off neither check. Each report therefore
times both the functional and the scan data inputs of every register, and
the shift figures include paths that capture nothing in shift; they are
pessimistic, not missing. This was read from the reports and the kit's
Liberty views, not measured by a separate run.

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
record. One that stalls loses none as long as ``rec_ready`` is low for no
more than 13 cycles from the walk's first ``rec_valid``, and when every tile
of the row fails each further cycle of the stall loses one record.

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
between pages. ``REG_INIT`` takes effect as *Interface of the variable-data
print verifier*, section Configuration apply, states, and ``CTRL.ENABLE`` at
the next start of page.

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

Power
-----

The block's grid has met1 rails, met4 vertical straps and met5 horizontal
straps over the whole block, SRAMs included. The met5 straps are the chip grid
where it crosses the block, so the block's supply pins are those straps: 81
on VPWR and 82 on VGND, each 1.6 um wide. The two nets alternate, with the
straps of each net 27.2 um apart. The
chip connects to each strap at both of its ends on the block boundary. The
lower straps end on the notch's inner vertical edge, so the chip grid must
reach that edge as well.

The static IR-drop limit of the specification, 3% of 1.8 V (54 mV) per rail,
is the block's own share. It is measured inside the block with the supply
fed at both ends of every met5 strap and nominal voltage there, with each
SRAM taken as 6 mW. The chip's drop up to the strap ends is outside that
share and adds to it, so the chip must budget it separately.

.. list-table:: Static IR drop inside the block
   :header-rows: 1

   * - layout
     - VPWR
     - VGND
     - power
     - run
   * - flow ``d26e8e2``
     - 6.5 mV (0.36%)
     - 6.0 mV (0.33%)
     - 143.6 mW at the workload, tt
     - sign-off run of the converged route
   * - flow ``fa67268`` (release 1.0)
     - 6.56 mV (0.365%)
     - 6.10 mV (0.339%)
     - 147.0 mW at the workload, tt
     - sign-off run of ``fa67268`` (``make signoff-base``)
   * - ECO revision on flow ``fa67268``
     - 6.73 mV (0.374%)
     - 6.26 mV (0.348%)
     - 151.1 mW at the workload at 11.428 ns, tt
     - sign-off run of ``fa67268`` (``make signoff-eco``)
   * - release 1.1, base (these views)
     - 6.56 mV (0.365%)
     - 6.10 mV (0.339%)
     - 147.0 mW at the workload, tt
     - release make of ``11c2313``
   * - release 1.1, ECO revision
     - 6.73 mV (0.374%)
     - 6.26 mV (0.348%)
     - 151.1 mW at the workload at 11.428 ns, tt
     - release make of ``11c2313``

Routing over the block
----------------------

The chip may route signals over the block on met5 only, in the 12 um gaps
between the supply straps. The abstract obstructs li1 to met4 over the whole L and
leaves met5 free apart from the strap pins. Nothing of the block lies in
the notch on any layer.

Pins and the notch
------------------

The block is an L, a rectangle of 3,585.24 x 2,241.28 um less its lower-right
quarter, the notch of 1,792.62 x 1,120.64 um, which holds the camera receiver.
The kit's technology LEF has no overlap layer, so the abstract can state the
L only through its obstructions, and its ``SIZE`` is the bounding box. A tool
that takes the macro's footprint from ``SIZE`` sees the notch as covered, so
the chip floorplan must place the receiver in the notch explicitly.

The AHB-Lite, record, scan, ``test_mode``, ``hclk`` and both reset pins are on
the left edge (141 pins), and the AXI4 pins are on the top edge above the
fetcher (111). The camera pins and ``clk`` are on the notch's inner vertical
edge near its top end (22), so the receiver's output registers belong
against that edge. The pin order below is generated from the final database
by flow/scripts/pin_order.tcl, and sign-off holds the committed copy equal to
the rebuilt one. Edges are named ``left``, ``top``, ``right``, ``notch_top``
(the notch's horizontal edge), ``notch_side`` (its inner vertical edge) and
``bottom``. Pins are numbered along each edge from its lower or left end, and
the position is the centre of the pin along the edge, in um. Each bus has
its bits in index order, from the top end of a vertical edge and from the left
end of the top edge. Both revisions have this pin order.

.. include:: pin_order.txt
   :literal:

Scan and test modes
-------------------

The block has full scan in 8 chains (``scan_in[7:0]`` to ``scan_out[7:0]``),
with no chain crossing a clock domain. Chains 0 to 6 are on ``clk`` with
1,731 or 1,732 flip-flops each, and chain 7 is on ``hclk`` with 870.
``scan_chains.txt`` lists them in chain order.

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

SRAM timing
-----------

The SRAMs (``sky130_sram_2kbyte_1rw1r_32x512_8``) have a typical timing view
only (1.8 V, 25 C). The block times them at ss and ff with that view and a
10% derate, so every figure of the paths into and out of the SRAMs at those
corners is an estimate, and so is the block's internal timing closure that
rests on them. The models' arcs do not pass through an SRAM, but the internal
margin that they assume does. The same holds for the ECO revision.

Timing models
-------------

The arcs of the models start or end at the clock pins, so each includes the
block's clock insertion delay. A setup arc is the time after the clock edge
at the pin by which an input must have settled, and a hold arc the time after
it for which the input must stay. The chip's own tree, which delivers the
pin early, takes the difference up. The figures below are the model check of
release 1.1's hand-off, with each model instantiated in a top level.

.. list-table:: Some arcs of the models, in ns
   :header-rows: 1

   * - arc
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``cam_valid`` setup to ``clk``
     - -1.588
     - -0.990
     - -0.714
   * - ``rec_ready`` setup to ``clk``
     - -0.238
     - -0.340
     - -0.311
   * - ``rec_ready`` hold to ``clk``
     - 2.912
     - 1.710 (release 1.0: 1.709)
     - 1.160
   * - ``clk`` to ``axi_arvalid``
     - 5.313
     - 2.896 (release 1.0: 2.895)
     - 1.915
   * - ``hclk`` to ``ahb_hreadyout``
     - 3.500
     - 1.889
     - 1.242

Choosing a revision
-------------------

.. list-table::
   :header-rows: 1

   * - revision
     - core clock
     - press speed
     - state
   * - ``vdv`` (base)
     - 84.0 MHz (11.904 ns)
     - 200 m/min, 2,134 cycles per line
     - signed off: SIGNOFF PASS with the release bars in the release make of ``11c2313`` (release 1.1, tag ``v1.1``), as in that of ``14a4b77`` (release 1.0)
   * - ``vdv_eco``
     - 87.5 MHz (11.428 ns)
     - 208 m/min, 2,137 cycles per line
     - signed off: SIGNOFF PASS with the release bars in the release make of ``11c2313`` (release 1.1, tag ``v1.1``), as in that of ``14a4b77`` (release 1.0)

The 208 m/min speed grade awaits its customer's qualification, so the base
is the choice unless the chip must run the press at 208 m/min. The ECO revision only
resizes, adds or moves cells of the base (at most 3% of its instances), and
each round is proved equivalent to the frozen RTL, so both revisions have the
same abstract, pin order and supply pins, and the chip floorplan serves
either. Changing revision replaces the GDS, netlists, parasitics, timing
models and the functional constraints, after which the chip is timed again at
87.5 MHz with the budgets in the last column of `Port timing`_ and rechecked
for IR drop at the ECO revision's activity.

Hand-off views
--------------

``make handoff`` builds the views of one revision into
build/handoff/NAME from the revision's final database and mode constraints,
and ``make signoff`` builds those of both. The ECO revision names its own
folder, database and functional constraints, as ``make signoff-eco`` does::

   make handoff HANDOFF_NAME=vdv_eco HANDOFF_DIR=build/handoff/vdv_eco \
     HANDOFF_FROM=build/eco/round-2 HANDOFF_FUNC_SDC=flow/constraints/vdv_eco_func.sdc \
     HANDOFF_CHAINS=build/flow/scan_chains.txt

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``vdv.gds``
     - the layout, with the kit's cell and SRAM layouts
   * - ``vdv.lef``
     - abstract with the signal pins, the met5 supply straps as pins, and
       obstructions over the L
   * - ``vdv_ss_100C_1v60.lib``, ``vdv_tt_025C_1v80.lib``,
       ``vdv_ff_n40C_1v95.lib``
     - timing models, one per corner
   * - ``vdv.v``, ``vdv_pg.v``
     - netlist without supply pins (fill and tap cells left out) and with
       them (every cell)
   * - ``vdv_ss_100C_1v60.spef``, ``vdv_tt_025C_1v80.spef``,
       ``vdv_ff_n40C_1v95.spef``
     - parasitics extracted at each corner
   * - ``vdv_func.sdc``, ``vdv_capture.sdc``, ``vdv_shift.sdc``
     - constraints of each mode, as read on the final layout
   * - ``vdv_func_ports.rpt`` and the same for each mode
     - port slack of each interface at each corner
   * - ``scan_chains.txt``
     - the scan chains, each flip-flop in chain order
   * - ``pin_order.txt``
     - the pin order, equal to the one in `Pins and the notch`_

The parasitics are extracted with the kit's rule file for each corner:
maximum RC at ss, nominal at tt and minimum at ff, with the contact and via
resistances of the kit's nominal technology LEF. Each of those files holds a
single extraction model. The flow's routed stages extract the same way, one
SPEF for each corner. The mode constraints are the project's files, read on
the final layout with these parasitics and written out again. Each port delay
in them therefore names the register whose clock arrival lies nearest the
mean of its clock, and the files need no script of the project.

Each timing model is written in an OpenROAD session that holds its corner
alone. In a trial with the slow and fast corners loaded together, the fast
model took the slow clock-to-output delays (``hclk`` to ``ahb_hreadyout``
3.342 ns instead of 1.187 ns at 0.5 fF), which would hide hold misses at the
chip level. The model is made from the functional
constraints without their driving cells, since ``write_timing_model`` would
add the driving cell's delay to every arc. Port delays, loads and derates are
set aside by the tool, so the chip applies its own. The supply ports are
``pg_pin`` entries, and the area is the footprint of the L (6,026,645 um2).
The functional mode holds ``scan_en`` and ``test_mode`` at 0, so these two
pins have no arcs. Neither do the inputs that the design leaves unread
(``ahb_htrans[0]``, ``axi_rresp[0]``, ``axi_rdata[63:60]``) and the constant
outputs ``axi_araddr[2:0]``. Test-mode timing comes from the netlist with the
capture and shift constraints.

``make handoff`` reads every view back and fails when one disagrees with the
database.

.. list-table::
   :header-rows: 1

   * - view
     - check
     - release 1.1 hand-off
   * - abstract
     - pins equal the database's ports in name, direction, layer and shape.
       Every met5 strap of each supply net is a pin shape. The obstruction
       on li1 to met4 is the L, and nothing is obstructed on met5. Every
       signal pin that reaches a cell has an antenna area
     - 274 pins, 81 VPWR and 82 VGND straps, all passed. The six unread
       inputs reach no cell
   * - timing models
     - each reads back with the database's ports and the two supply pins
     - 274 pins at each corner, passed
   * - timing models in a top level
     - one instance timed at the three corners, clock to output longer at
       each slower corner
     - passed (see `Timing models`_)
   * - netlists
     - each links against the kit's cells and the SRAM, and the one with
       supply pins connects every supply pin
     - 63,569 instances without supply pins, 487,492 with them, 8 SRAMs
       in each, and all 1,853,718 supply pins connected, passed (release
       1.0: 63,530, 487,449 and 1,853,546)
