Clock-pin slew at tt and port skew in the ECO rounds
====================================================

The sign-off run of flow ``6a79bd8`` left two clock classes open (record
`ECO rounds on the kit's extraction <closure-kit-extraction.rst>`_): 18
register clock pins over the 150 ps limit at tt, and one port register
(``u_cdc.status_held[78]``) 0.573 ns from the registers' mean at ss, past
the 0.5 ns window. This record finds the cause of the first on the routed
database, changes the ECO rounds for both, and gives the build and the
sign-off run of the changed flow.

Where the slow clock pins hang
------------------------------

The routed database was rebuilt from synthesis on a new build machine (no
build folder was kept): ``make route THREADS=8`` at project commit
``12083e9``, 11:56 to 13:43. Its first ECO round reported the same figures
before its edits as the round of ``6a79bd8`` (setup +1.813 ns at ss, port
registers worst +0.376 ns), and the routed database is the one that the
flow of ``6a79bd8`` started from.

A scratch script (not in the repository) timed the routed database at tt
on the kit's nominal extraction and listed every register clock pin over
120 ps with its net, the net's driver and load count, and the pin's distance
from the driver. It read the same 18 pins over 150 ps as the sign-off run,
with the same slews::

   0.302 u_cdc.status_held[98]/CLK     clknet_0_u_cdc.status_held_clk        clkbuf_16 18 loads, 101 um
   0.273 u_track.delay_data[226]/CLK   clknet_2_0_0_u_track.delay_clk         clkbuf_16  7 loads, 542 um
   0.228 u_regs.error_first/CLK        port_delay_2_3518735                   clkbuf_2   3 loads, 107 um
   0.228 u_regs.last_rec_dropped[12]   port_delay_2_3518735                   clkbuf_2   3 loads, 114 um
   0.189 u_cdc.cfg_held[118]/CLK       clknet_2_0__leaf_u_cdc.held_clk        clkbuf_16 13 loads,  93 um
   0.173 (6 pins)                      clknet_3_6_0_..u_window_gate.gated_clk clkbuf_16  9 loads, 273 to 297 um, box 183 x 424 um
   0.153 (7 pins)                      clknet_3_7_0_..u_window_gate.gated_clk clkbuf_16  9 loads, 260 to 306 um, box 209 x 400 um

and 22 more between 135 and 150 ps, on three clkbuf_4 port delay buffers
and on two more leaf nets of the same gated clock and of a fetch FIFO
entry. Following each pin up the tree, at the clock stage's estimates,
gave three causes:

- a weak driver: the port delay buffer ``port_delay_2_3518736`` is a
  clkbuf_2 driving two registers 200 um apart;
- a register on a net of the tree's upper levels: ``status_held[98]`` is
  the only register on the root net of the ``u_cdc.status_held`` gated
  clock, whose 17 other loads are clock buffers, and ``delay_data[226]``
  hangs on a level-2 net 542 um from its driver;
- leaf nets that span two clumps of registers: the ``u_window`` gated
  clock of stream 0 places its registers in two clumps about 400 um apart
  (``level`` near y = 1,200 um, ``level_ok`` and ``pair_*`` near y = 1,600
  um), and each of its leaf nets takes registers from both, with eight or
  nine loads over 400 um. Every pin of such a net has the same slew, set
  by the leaf clkbuf_16, whose own input slew from the gated root net is
  0.223 ns at the clock stage.

The trial repair of the earlier record put one clkbuf_8 at the centre of
each net's slow registers. For the leaf nets above, that centre lies
between the two clumps, so the new buffer drove the same 400 um of wire
with a weaker cell and made the registers slower (0.200 to 0.220 ns).

Change
------

Commits ``42c9226``, ``39db270``, ``f84a19a`` and ``fa67268`` (the first
three are the trial's, carried over):

- The ECO rounds time a typical corner beside ss and ff, with the tt
  Liberty and the kit's nominal extraction (each routed stage now writes
  STAGE_typical.spef), since sign-off sets the 150 ps clock-pin limit at
  tt.
- Register clock pins over 135 ps at tt (the limit less a tenth): a
  clkbuf_1, _2 or _4 driver is resized to clkbuf_8. On a net with a
  stronger driver, the slow registers are taken in groups, farthest from
  the driver first, each group holding the registers within 25 um of its
  first, and each group gets a clkbuf_8 of its own at its centre, beside
  its registers.
- The split of slow clock nets at ss, and the pin buffers, look up each
  load pin by itself. A list of names with escaped brackets, passed to
  get_pins as one argument, matched no pin (STA-0363), which in the run of
  ``6a79bd8`` left two clock-gate pins of ``clknet_3_3_0_clk`` on the slow
  net and put their groups late.
- The take-back after a split takes a delay buffer out again when it left
  its group's loads farther from their arrival before the split than they
  were without it, since its first stage is an estimate.
- Each round reports how far legalization moved its new and resized
  cells from where the edits put them.

Build
-----

``make final THREADS=8`` at ``fa67268``, in a build folder of its own that
started as a copy of the routed one above (only the extraction, the two
rounds and the stages after them ran), 13:48 to 14:47.

Round 1 split the same three clock nets at ss as before, and the groups
of ``clknet_3_3_0_clk`` now hold all their pins::

   clock net clknet_3_3_0_clk: 4 loads from clkbuf_leaf_13_clk/A, 1 delay buffers, +0.046 ns left at the loads
   clock net clknet_3_3_0_clk: 5 loads from u_ring.u_write\[1\].u_bus.u_bus_gate.u_gate/CLK, 1 delay buffers, -0.029 ns left at the loads
   clock net clknet_3_3_0_clk: 3 loads from u_track.u_rows\[2\].u_row.u_row_gate.u_gate/CLK, 1 delay buffers, -0.090 ns left at the loads
   clock nets split: 3, delay buffers 34, taken out again 0

against +0.122, +0.140 and +0.065 ns in the run of ``6a79bd8``. It then
mended the clock pins at tt::

   clock net clknet_0_u_cdc.status_held_clk: 1 register pins up to 0.302 ns at typical, 101 um from the driver, a clkbuf_8 at their centre (357.2, 2076.8)
   clock net port_delay_2_3518735: 2 register pins up to 0.228 ns at typical, driver port_delay_2_3518736 resized from sky130_fd_sc_hd__clkbuf_2 to clkbuf_8
   clock net clknet_2_0_0_u_track.delay_clk: 1 register pins up to 0.273 ns at typical, 542 um from the driver, a clkbuf_8 at their centre (853.1, 1187.2)
   clock net clknet_3_6_0_u_track.u_stream\[0\].u_window.u_window_gate.gated_clk: 1 register pins up to 0.173 ns at typical, 297 um from the driver, a clkbuf_8 at their centre (860.0, 1192.7)
   clock net clknet_3_6_0_u_track.u_stream\[0\].u_window.u_window_gate.gated_clk: 3 register pins up to 0.173 ns at typical, 285 um from the driver, a clkbuf_8 at their centre (1030.1, 1600.7)
   ...
   register clock pins over 0.135 ns at typical: 40 before, 10 after; drivers resized 4, pin buffers 12
   [INFO RSZ-0032] Inserted 59 hold buffers.
   legalized cells: 122, moved over 10 um: 31, farthest: clknet_3_3_0_clk_split_buffer_21409 28.4 um, ...
   route eco round: cells added 148, resized 4, moved 0, removed 0; nets rerouted 421; drc per pass 944 102 51 1 1 0 | 466 44 46 0; antenna rounds 1, antenna nets 0

The count after the edits is the round's own timing of its new nets and
is not to be trusted (the earlier record); round 2, on round 1's own
extraction, read 13 pins over 135 ps, none over 0.139 ns, and gave them
nine more pin buffers::

   register clock pins over 0.135 ns at typical: 13 before, 3 after; drivers resized 0, pin buffers 9
   route eco round: cells added 17, resized 0, moved 0, removed 0; nets rerouted 53; drc per pass 240 16 16 2 2 0; antenna rounds 0, antenna nets 0

The final stage, on the kit's extraction::

   routed slow: setup wns 1.813 tns 0.000, hold wns 0.194 tns 0.000
   routed fast: setup wns 4.631 tns 0.000, hold wns 0.050 tns 0.000
   clock core_clk slow: mean 4.143, registers 3.424 to 4.908, port registers worst +0.377 (u_compare.u_tiles.g_ring[4].entry[294]$_DFF_P_/CLK), 0 outside 0.500
   clock core_clk fast: mean 1.545, registers 1.303 to 1.821, port registers worst +0.138 (u_compare.u_tiles.g_ring[4].entry[294]$_DFF_P_/CLK), 0 outside 0.500
   clock fabric_clk slow: mean 2.333, registers 1.919 to 2.585, port registers worst -0.246 (u_regs.cfg[199]$_DFFE_PN0P_/CLK), 0 outside 0.600
   sram clocks core_clk slow: 16 pins, -0.272 to +0.282 from the mean, 0 outside 0.500

The scratch script on the final database and its tt extraction read no
register clock pin over 150 ps; the worst are three registers of
``clknet_3_2_0`` of the ``u_window`` gated clock at 0.146 ns, which were at
0.130 ns before the rounds and which the pin buffers of round 2 on that
net made slower. The layout picture of this final database:

.. image:: closure-tt-clock-pins.png
   :width: 640

Sign-off run
------------

``make signoff-base THREADS=8`` on this layout at ``fa67268``, 14:56 to
16:15, beside the ECO revision's run. The sign-off command found every
check passed and failed only the clocks group, on the two pending rows
under which nothing failed any more::

   FAIL  clocks       24 of 26 items passed
           fail pending/port_skew/func/ss_100C_1v60/core_clk: nothing fails under the pending row vdv:clocks:port_skew/func/ss_100C_1v60/core_clk: remove the row
           fail pending/slew/*/tt_025C_1v80: nothing fails under the pending row vdv:clocks:slew/*/tt_025C_1v80: remove the row
   PASS  faults       4 of 4 items passed
   SIGNOFF FAIL vdv (not signed off): 30 passed; failed: clocks; not applicable: frozen, levels, record
   X-AFTER-RESET PASS
   SCAN-SHIFT PASS
   routed check: all passed

Both rows are removed. With them gone, ``signoff run signoff/vdv.toml
--only clocks`` on the same build passed the clocks group, 24 of 24 items
(SIGNOFF PARTIAL, since it left the other groups out). No complete run has
yet been made with the rows removed, so the base is not yet signed off.

.. list-table:: Clock classes and margins, sign-off runs of the base
   :header-rows: 1

   * - figure
     - ``6a79bd8``
     - ``fa67268``
   * - register clock pins over 150 ps at tt
     - 18 of 12,989, worst 301.89 ps
     - 0 of 12,989, worst 145.71 ps (``u_window.level[47]``)
   * - core port registers, worst from the mean at ss (window 0.5 ns)
     - 0.573 ns, 1 of 176 over
     - 0.377 ns, 0 of 176 over
   * - fabric port registers, worst at ss (window 0.6 ns)
     - not quoted in its record
     - 0.246 ns, 0 of 482 over
   * - SRAM clock pins from the registers' mean at ss (routed check)
     - -0.288 to +0.268 ns
     - -0.272 to +0.282 ns
   * - setup at ss, func
     - +1.809 ns
     - +1.823 ns (``rec_ready`` to ``u_compare.u_fifo.held[4]``)
   * - hold at ff and ss, func
     - +0.050 and +0.192 ns
     - +0.050 and +0.194 ns
   * - power at tt, workload
     - 146.96 mW
     - 147.02 mW
   * - static IR drop, VPWR and VGND
     - 0.364% and 0.339%
     - 0.365% and 0.339%
   * - slew, capacitance and fanout misses at ss, tt and ff
     - 0
     - 0
   * - wire length
     - 3.551 m
     - 3.551 m

The rest passed as in the run of ``6a79bd8``: DRC, LVS, routing and
antennas, equivalence, crossings, the bench, gate-level simulation,
coverage (99.869% of lines, 99.659% of branches), mutants (30 of 30, 20 of
20) and the four faults of the routed check. Its figures are the base's
rows of runs/signoff.csv.

What is left
------------

The clock-pin margin at tt is 4 ps, on registers that round 2's pin
buffers on their net slowed by 16 ps. The take-back's guard against a
delay buffer that overshoots did not act in this run (taken out again 0),
so it has not been seen to work. Keeping the nearest group of a split net
on its original driver, which the earlier record proposed, was not tried,
since the bracket fix alone brought the port registers back inside the
window.
