Reproducible build and CI time
==============================

Two builds of the same commit should give the same databases, and a copy of
the project with its build folder should rebuild nothing. Neither held
before this run. The runs here are ``make place`` in the build folder, a
second global placement in a scratch folder beside it, a copy of the
project, and ``.ci/run`` in clean clones of ``50d65aa`` and ``99c3d15``, all
at 8 threads on the shared 15-core build machine.

Pin order
---------

The floorplan stage sorted the port handles that ``get_ports`` returns and
not the port names, and the handles are addresses that change from run to
run. Each bus therefore came out in a different order at every run. The
layout of the converged route has 209 of its 274 pins at other places than
bit order gives, and a build in this run had another order again::

   ahb_haddr[0]   converged route 2014.50 um   this run's first build 1998.18 um
   ahb_haddr[3]   converged route 2006.34 um   this run's first build 1995.46 um

The stage now sorts the names, so each bus is placed in bit order from the
top end of a vertical edge and from the left end of the top edge. Two builds
of ``68deaf1`` and the clean clones of ``50d65aa`` and ``99c3d15``, in other
checkouts, gave byte-identical databases from synthesis through global
placement (``6_global.odb`` 3924a28f in all four), and the build folder and
both clones also the same ``placed.odb`` (a49fa97f). Only ``synth.v``
differs, because its source attributes name the checkout's path. The global
placement of the first build of this run, with its own pin order, diverged
and went back to its snapshot at 0.193 overflow. The build in bit order
reached 0.0998 overflow with no divergence.

.. list-table::
   :header-rows: 1

   * - placed timing, ideal clocks
     - converged route
     - pins in bit order
   * - WNS at 11.904 ns
     - +2.192 ns
     - +2.162 ns
   * - WNS at 11.428 ns
     - +1.931 ns
     - +1.900 ns
   * - accumulator slack at 11.904 ns
     - 4.485 ns
     - 4.452 ns
   * - floorplan check
     - passed
     - passed
   * - ``signoff run --early``
     - passed
     - passed, taps judged on all 54,355 cells

Stages by content
-----------------

The SRAM views depended on the kit's files by date, and the layout pictures
on their script by date. Both now depend on a fingerprint of the files'
content, as every stage already did. After ``make place``, the project was
copied with ``cp -a`` and its build folder, and every committed file of the
copy was touched. ``make -d place`` in the copy then remade only the
fingerprints, found no stage to redo, and wrote no file in the build
folder::

   No need to remake target 'build/flow/1_synth.odb'.
   No need to remake target 'build/flow/6_global.odb'.
   No need to remake target 'build/flow/placed.odb'.
   No need to remake target 'build/flow/reports/timing_11.904.rpt'.
   No need to remake target 'build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef'.

``make -d early`` in the copy also rebuilt nothing and passed. On the copy's
placed database the planted fault of a rotated SRAM (now always
``u_ring.u_ram[0]``) made the floorplan check fail on three items, after the
clean database had passed.

CI time
-------

.. list-table::
   :header-rows: 1

   * - stage
     - ``make place``, load 9 to 21
     - ``.ci/run`` of ``50d65aa``, load 12 to 43
     - ``.ci/run`` of ``99c3d15``, load 6 to 26
   * - synthesis
     - 1.7 min
     - 3.1 min
     - 2.7 min
   * - floorplan, scan, SRAM drivers, power grid
     - 0.8 min
     - 1.1 min
     - 1.1 min
   * - global placement
     - 24.3 min (a second one beside it)
     - 37.7 min
     - 29.3 min
   * - detailed placement
     - 21 s
     - 21 s
     - 25 s
   * - early check and floorplan check, side by side
     - 2.5 min and 22 s, each alone at load 7
     - 5.2 min
     - 4.5 min
   * - lock, design, bench
     -
     - 51 min (11 min Verilator, 39 min C++ compile)
     - 40.2 min (7.8 min Verilator, 32.2 min C++ compile)
   * - coverage
     -
     - 53.5 min
     - 43.7 min
   * - mutants
     -
     - 66.1 min, the last 7 min the mutant runs (19 of 20 in control)
     - 52.2 min, the last 5 min the mutant runs (20 of 20 in control)
   * - whole run
     -
     - 66.2 min, passed
     - 52.3 min, passed

The function checks set the time of CI. They start at once, beside the flow,
and the flow ended 19 and 14 minutes before them. Their cost is three
Verilator builds of the bench (bench, coverage and mutants). Verilator
inlines every task of the test program into the coroutine of its ``initial``
block, which comes out as one C++ function of 118,817 lines (and a second of
115,362). That file alone took 1,847 s of CPU at -O1 and 3.5 GB, compiled by
itself at a load of 4 to 10, so no build of this bench ends before those 31
minutes and the Verilator run ahead of them, however the Makefile orders the
work. Marking the tasks ``no_inline_task`` is refused by Verilator, because
they use the bench's module variables. Running the early check beside the
floorplan check saves about 20 s, and an early check on the globally placed
database would save the 21 s of detailed placement but judges the taps only
on the cells that lie on a row (53,102 of 53,770 in the first build of this
run), so CI keeps the placed database.

Failed or unchecked: the first CI attempt of this run lost its global
placement to a signal from outside the run. In ``.ci/run`` of ``50d65aa``
the mutants check passed with 19 of 20 control mutants, where the function
checks before it and the clone of ``99c3d15`` had 20 of 20. Mutant 92
(``u_cdc.u_status_ack_sync.stage2`` is never reset) was set aside or proved
there and left a survivor at the heaviest load. The bench runs took 44 to 60
s against the command's 40 s budget. CI was not timed on an idle machine,
and the placement in bit order has not been routed.