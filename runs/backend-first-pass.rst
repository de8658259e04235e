First back-end pass
===================

The 7-offset placement (``bd5e247``) through the new stages: scan
stitching, clock tree with timing repair, global route with antenna repair,
and detailed route. Scripts as committed with this record, 8 threads, in a
build folder of its own. The run stopped in detailed routing, so no final
database, GDS, abstract or sign-off run exists yet.

Scan stitching (3 min) built eight chains by location: chains 0 to 6 on
``core_clk`` with 1,691 flip-flops each and chain 7 on ``fabric_clk`` with
806. Each synchronizer's first stage sits just before its second stage, so
no chain ends on a first stage. The chains traced in the routed-globally
database match ``scan_chains.txt``. ``scripts/scan_shift.sh`` flushed a
pattern through all eight chains of the stitched netlist (Icarus, 2 min 20 s)::

   chain 0: length 1691 in the list, first one out after 1691 shifts, 0 mismatches over 9 cycles
   chain 7: length 806 in the list, first one out after 806 shifts, 0 mismatches over 894 cycles
   SCAN-SHIFT PASS

The clock tree (6 min) holds all 16 SRAM clock pins. Timing in the func mode,
slow and fast corners, before routing::

   after the tree slow: setup wns -5.074 tns -87.402, hold wns -1.211 tns -215.977
   after repair slow: setup wns -2.660 tns -35.099, hold wns 0.099 tns 0.000
   clock core_clk slow: mean 4.819, registers 3.630 to 5.693, port registers worst -0.727 (u_fetch.axi_araddr[20]$_DFFE_PN0P_/CLK), 197 outside 0.300
   clock fabric_clk slow: mean 2.741, registers 2.422 to 3.108, port registers worst +0.352, 0 outside 0.400

Global route with five rounds of antenna repair (5 min)::

   Total          2267518        464650           20.49%             4 /  7 / 261
   after antenna repair slow: setup wns -0.619 tns -2.333, hold wns 0.178 tns 0.000
   after antenna repair fast: setup wns 1.518 tns 0.000, hold wns 0.031 tns 0.000

The only setup misses left at global route run from ``hresetn`` to the
reset pins of ``u_fabric_peer``, under the one-core-period crossing bound.
The input delay counts from the fabric clock's reference pin, about 3 ns into
the tree, so the path arrives at 12.9 ns. Every register-to-register path
and every port budget passes.

.. list-table::
   :header-rows: 1

   * - figure
     - after placement (ideal clocks)
     - after global route
   * - setup WNS, slow
     - +0.852 ns
     - -0.619 ns (``hresetn`` crossing bound)
   * - setup TNS, slow
     - 0
     - -2.333 ns
   * - hold WNS, slow and fast
     - +0.094 ns (slow)
     - +0.178 ns and +0.031 ns
   * - global route overflow
     -
     - 261 (met2 47, met3 131, met4 83)

Causes and the fixes that follow:

- The core clock reaches its registers over 2.06 ns at the slow corner, and
  197 port registers lie more than 300 ps from the mean, which the sign-off
  clock check does not allow. The latest registers are behind the clock
  gates (for example the tracker's scan delay line, 5.96 ns), and the
  earliest are on ungated branches (3.89 ns). Removing the tree builder's
  delay buffers, ``-no_insertion_delay`` and smaller clusters did not narrow
  the spread. The next pass places each clock gate at its sinks' centre
  before the tree and balances the gated branches.
- The overflow lies in the gcells along the top edges of SRAMs 1 and 4,
  where their pins are, so detailed routing started against the rule of
  starting only without overflow, to see the classes of violation.
- Detailed routing went from 35,051 violations to 15,683 and 14,051 in
  three passes (46 minutes), mostly met1 shorts (8,448) and met1 spacing
  (3,471), and was stopped as not converging. About 3,800 antenna diodes
  and 1,068 hold buffers went into a 0.60-density placement. The next pass
  repairs antennas after detailed routing instead, keeps the pin mouths of
  SRAMs 1 and 4 clear, and routes only without overflow.
- ``hresetn`` needs a decision in the constraints: it is released in step
  with ``hclk``, so its budget and the crossing bound into the core domain
  must be written so that one does not count the tree twice.

Not run: routed timing, fill, GDS, the abstract, and every sign-off check
after placement. A partial sign-off run (size, structure, crossings) on the
globally routed database passed.
