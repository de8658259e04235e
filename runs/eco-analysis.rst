ECO analysis at 11.428 ns
=========================

The base's final database (RTL ``3da8cf5``, flow ``e8d5966``, routed with
fill) was timed in the func mode at the ECO revision's 11.428 ns before any
ECO round, to decide what the first round has to repair. The timing is
eco/timing.tcl with flow/constraints/vdv_eco_func.sdc, once on the flow's
own parasitics (final.spef, one extraction for every corner) and once on the
sign-off command's extraction for each corner (maximum RC at ss, minimum at
ff). The sign-off command timed the same database with the ECO configuration
(``signoff run signoff/vdv_eco.toml -D round=build/flow -j 3 --only
timing,frozen,goals``).

Failing endpoints
-----------------

No endpoint fails at ss or ff, in any class. A path is a port path when it
starts or ends at a port and an SRAM path when it starts or ends at a macro
pin. Endpoints were classified up to +2.0 ns of setup slack and +0.1 ns of
hold slack.

.. list-table::
   :header-rows: 1

   * - class
     - failing, ss setup and ff hold
     - worst ss setup, flow / sign-off parasitics
     - worst ff hold, flow / sign-off parasitics
   * - internal
     - 0
     - none below +2.0 ns
     - +0.027 / +0.042 ns (388 / 312 endpoints below +0.1)
   * - port
     - 0
     - +0.509 / +0.413 ns (71 endpoints below +2.0)
     - none below +0.1 ns
   * - SRAM
     - 0
     - none below +2.0 ns
     - none below +0.1 ns

The 71 port endpoints start at two inputs. Ten come from ``rec_ready`` into
the record FIFO, worst ``u_compare.u_fifo.held[4]``, and 61 from
``axi_rvalid`` into the enables of ``u_fetch.resp_data``, worst +0.717 ns on
the sign-off parasitics. The sign-off command's own figure for the first is
+0.417 ns, 4 ps from the analysis on its parasitics::

   func ss setup: wns 0.413 tns 0.000, 0 failing endpoints
   func ss setup port: 0 failing, 71 below +2.00, worst 0.413
   func ff hold internal: 0 failing, 312 below +0.10, worst 0.042
   PASS  slack        72 of 72 items passed, 842 s

Read order
----------

The first attempt read the SDC ahead of the parasitics, as the base's final
stage does, and gave +1.001 ns. The port budgets count from the mean clock
arrival, which the SDC measures when it is read. Without parasitics the
reference register is chosen on bare wires, and the ``rec_ready`` path came
out 0.49 ns early. eco/timing.tcl now reads the parasitics, the SDC and the
parasitics again, which the sign-off command also does, and matches it as
above. The base's final stage and the routed ECO stage still read the SDC
first, so their routed reports are optimistic on port paths by about this
amount. The same order may account for much of the gap between the converged
route's flow figure (+1.063 ns) and its sign-off figure (+0.461 ns), which
was not checked on that layout.

Plan for the first round
------------------------

The base meets 11.428 ns at sign-off with 0.417 ns to spare, so the first
round repairs setup only below a margin of 0.2 ns (the flow's own 0.1 ns and
the 0.09 ns by which the flow's parasitics read the worst endpoint ahead of
sign-off's). On these figures that leaves setup alone. Hold is repaired at ff
below the flow's margin of 0.05 ns, which the flow's parasitics show on 13
internal endpoints. The touch limit of 1,917 instances is not in question.

Not in reach of a round
-----------------------

The sign-off electrical check fails at 11.428 ns exactly as on the base: 33
pins over the 0.75 ns slew limit at ss and 19 at tt, all on the leaf buffer
inputs and antenna diodes of the ``clk`` tree (worst
``clkbuf_leaf_27_clk/A``, 1.397 ns at ss). The clock check fails on clock slew at tt, 93
of 12,989 clock pins over 150 ps (worst 297 ps at
``u_cdc.status_held[33]``). Both are clock-tree nets, which the ECO must
leave as they are, so these misses stay with the base. The constraint checks
(sdc, constrained, exceptions) pass, and the period goal of 11.428 ns is met.
The frozen check cannot run with the base as its own start, and the power
checks were not part of this run.
