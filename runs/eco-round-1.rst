First ECO round
===============

The first round of the 87.5 MHz revision, made by ``make eco-round-1
THREADS=3`` on a copy of the base's final database (RTL ``3da8cf5``, flow
``e8d5966``). The routed ECO stage of this branch does not yet take its
input, parasitics, edits and output from the environment, so the round ran
on a copy of flow/scripts/route_eco.tcl in the build folder
(``ROUTE_ECO_SCRIPT=build/eco/route_eco_interface.tcl``). The copy reads
``ROUTE_ECO_INPUT`` and ``ROUTE_ECO_SPEF``, sources ``ROUTE_ECO_EDITS`` in
place of the base's own edits (SRAM clock delays, late port registers,
``repair_design`` and hold repair) and writes ``ROUTE_ECO_OUTPUT``.
Everything after the edits is the stage as it stands: legalization of the new
cells only, incremental global route, detailed route and the antenna rounds.

Edits
-----

The ECO analysis found no failing endpoint, so eco/timing_repair.tcl repairs
setup below 0.2 ns and hold below the flow's 0.05 ns, with the clock nets and
their 2,057 drivers kept and no sequential cell resized::

   eco edits: 2059 clock nets and 2057 drivers kept, 69 sequential cells not resized
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 13 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The first attempt set dont_touch on every cell of a clock net, registers
included, so that no sink could be resized or moved. Hold repair then
stopped at its first buffer, because every hold path ends at a register's
scan input::

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_compare.u_fifo.g_entry\[8\].entry\[15\]$_DFF_P_/Q'.

The edits now keep only the clock nets and the cells that drive them, and mark
every sequential cell of the library dont_use for the repair, so that
registers keep their sizes and places while buffers may go in front of them.

Route and results
-----------------

Twelve ``dlygate4sd3_1`` buffers were placed, and the detailed router
converged on the 24 changed nets in four passes (11, 5, 5 and 0 violations,
11 minutes at 3 threads). No antenna violation followed. The whole round,
from the copy to the touch count, took 55 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - base at 11.428 ns
     - round 1
   * - sign-off setup at ss (func)
     - +0.417 ns
     - +0.420 ns
   * - sign-off hold at ss and ff (func)
     - +0.247 and +0.042 ns
     - +0.247 and +0.051 ns
   * - own timing, setup at ss and hold at ff
     - +0.413 and +0.042 ns (sign-off parasitics)
     - +0.413 and +0.051 ns (kit extraction)
   * - failing endpoints, every mode and corner
     - 0
     - 0
   * - touched instances, own count and sign-off's frozen figures
     - 0
     - 12 added, 12 added
   * - sign-off equiv, rtl and frozen
     -
     - pass, pass, 6 of 6 kept
   * - sign-off electrical and clocks
     - 33 slew pins at ss, 93 clock pins at tt
     - the same

Both sign-off columns come from ``signoff run signoff/vdv_eco.toml --only
timing``, with ``-D round=build/flow`` and ``-D round=build/eco/round-1``.
Round 1's own timing used eco/extract.tcl, the kit's extraction rules without
the via resistances that the sign-off command sets, and it read the same
figures as sign-off within 7 ps. The touch count agrees with the sign-off
command's frozen figures::

   touch count: added 12, removed 0, resized 0, moved 0
   touch count: 12 touched, 0.02% of the base, limit 1917 (3.0%)
   touch count: 0 clock-tree cells touched
   figures: cells_added=12 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=28 eco_touched_cells=12

The touch count was also run on two planted databases (tests/faults), made
from the base with 4% of the counted instances moved one site and with one
clock-tree leaf buffer moved one site. It failed both, each with the exit
status that fails make, and the sign-off command's faults check caught both
(2 of 2)::

   touch count: 2556 touched, 4.00% of the base, limit 1917 (3.0%)
   touch count: FAIL
   touch count: 1 clock-tree cells touched
   touch count: FAIL

Not run or open
---------------

The sign-off command ran its equiv, rtl, frozen, goals, timing and faults
checks on this round, and no complete run. The goals on the line rate and
the outline had no figure in those runs. The round's GDS was streamed
(``make eco-gds-1``, 0 errors), but DRC and LVS have not run on it.
The electrical and clock-slew misses of the base are on clock-tree nets and
stay as they were (ECO analysis). Until route_eco.tcl takes the environment
interface, ``make eco-round-1`` without ``ROUTE_ECO_SCRIPT`` runs the stage
of this branch, which reads its own routed database and fails in a round
folder.
