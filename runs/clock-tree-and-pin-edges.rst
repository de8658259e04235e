Clock tree and SRAM pin edges
=============================

Trials on the 7-offset netlist of the first back-end pass (RTL of
``6ee3f20``), to remove the three causes that stopped that pass: the spread of
the core clock, the overflow along the SRAMs' pin edges, and detailed routing
that did not converge. Each trial ran one stage from a saved database, at 4 or
8 threads, in build folders of their own. The stages as they stand in this
record's commit are the result.

Clock tree
----------

The first pass placed each clock gate where the placer left it, up to 1.6 mm
from its registers (``u_track.u_delay_gate`` drives 256 registers spread over
1,207 x 748 um). The tree builder then balanced the gated branches by chains
of delay buffers, which made whole branches late instead of narrowing the
spread. The clock port itself drove 0.10 pF of wire to the root buffer through
the specification's ``buf_2``, which cost 0.58 ns and a 0.77 ns slew::

   2    0.101    0.766    0.577    0.577 ^ clk (in)
   2    0.108    0.194    0.628    1.205 ^ clkbuf_0_clk/X (sky130_fd_sc_hd__clkbuf_16)

The port registers (AXI4, camera, record and the SRAM capture registers) sit
on free branches and arrived 0.5 to 0.7 ns before the mean, which the gated
majority sets, and the SRAMs' clock pins arrived up to 0.95 ns early. The
stage now moves each gate to the median of its registers before the tree,
removes the builder's delay chains, puts a root buffer at each clock pin, and
then gives each leaf net a ``clkbuf_2`` in front of its early port registers
and SRAM clock pins, in up to three rounds, until they lie within half the
sign-off window (3% of the period or 500 ps, with macros) at the slow corner.

.. list-table::
   :header-rows: 1

   * - trial
     - core_clk at ss, registers
     - port registers outside the window
     - setup WNS after the tree, before repair
   * - first pass
     - 3.63 to 5.69 ns
     - 197 (of 300 ps)
     - -5.074 ns
   * - gates at their registers, builder's balancing
     - 3.79 to 5.60 ns
     - 159 (of 300 ps)
     - -0.938 ns
   * - and delay chains removed, root buffers at the pins
     - 3.30 to 5.36 ns
     - 128 (of 500 ps)
     - -0.535 ns
   * - and port registers and SRAM clock pins delayed
     - 3.30 to 5.36 ns
     - 0
     - +0.056 ns

The spread among registers is unchanged by the last step, since it touches
only the port registers and the SRAM pins. It is inside the timing, which
the repair after the tree then closes.

SRAM pin edges
--------------

The overflow of the first pass lay in one row of gcells along the outer edge
of each upper SRAM, where the write pins are. The congestion report gave
vertical edges with no capacity at all::

   violation type: Vertical congestion
       comment: capacity:0 usage:1 overflow:1
       bbox = (483.0000, 945.3000) - (489.9000, 952.2000) on Layer -

The SRAM's obstructions on met1 to met4 end 0.62 um inside its edge, and the
pins are 1.06 um deep. Where the gcell that holds the pins also holds some of
the obstruction, the router takes the gcell as closed to vertical wires, and
the pins have no way out. A row whose pin edge lay 0.06 um above a gcell
boundary routed in every trial. One edge 5.9 um into a gcell (the left
group's lower row, whose read data leave sideways along the channel) also
routed, so the rule is a sufficient one, not an exact model of the router. The floorplan now moves each SRAM row to the
nearest place where its top edge lies 0.4 um above a gcell boundary (6.9 um
gcells from the die origin), keeping 60 um between the rows of a group and 40
um to the core edge.

.. list-table::
   :header-rows: 1

   * - trial
     - gcells with overflow
     - where
   * - first pass, upper edges 1.64 and 2.68 um into a gcell
     - 261 (total overflow)
     - upper rows of both groups
   * - upper edges 0.8 um in, adjustments 0.6, 0.45, 0.2, 0.15
     - 175
     - upper row of the left group, middle channel of the right group
   * - upper edges 0.8 um in, adjustments 0.45, 0.35, 0.1, 0.1
     - 23
     - upper row of the left group
   * - left group's upper edge moved to a gcell clear of the rails' vias
     - 20
     - the same edge, 0.8 um into the next gcell
   * - upper edges 0.4 um in
     - 5
     - lower row of the right group, whose edge then lay 4.2 um in
   * - every top edge 0.4 um in (the full pass)
     - 0
     -

The higher met1 adjustment that a tile-sized block profits from took
horizontal capacity out of the right group's middle channel, where 128 read
data nets and their capture registers meet, so the adjustments stay at 0.45,
0.35, 0.1 and 0.1. The theory that a rail's via stack on the next gcell
boundary closes the edge did not hold (fourth row).

Detailed routing
----------------

With the placement density lowered from 0.60 to 0.45 and five gcells still
overflowing, detailed routing went 31,976, 12,028 and 10,745 violations in its
first three passes (about 13 minutes a pass at 6 threads), against 35,051,
15,683 and 14,051 in the first pass. It was stopped there to give the cores
to the full pass. The detailed router now stops after a fixed number of
passes (four in the full pass, whose fourth pass then cut the count tenfold)
and writes its violation report after every pass, so that a run always ends
with a database whose remaining violations are known.

Not run: timing after routing, and any check after global route, on these
trial databases.
