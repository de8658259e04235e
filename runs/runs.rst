Runs
====

One row for each flow run that decided something. Timing is at
ss_100C_1v60 with 5% derates and 0.357 ns of setup uncertainty, with ideal
clocks before the clock tree. Overflow and DRC are blank until a run
reaches global and detailed routing. Area is the standard-cell and SRAM area
of the synthesized netlist.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS at 11.904 ns
     - WNS at 11.428 ns
     - TNS
     - hold (slow, ideal)
     - overflow
     - DRC
     - cells
     - area (mm2)
   * - `Size bracket <size-bracket.rst>`_
     - ``292f013``
     - synthesis
     -
     -
     -
     -
     -
     -
     - 33,559 to 53,984
     - 2.72 to 2.78
   * - `Trial placement at H_OFFSETS 11 <trial-placement-h11.rst>`_
     - ``292f013`` RTL, ``876189f`` flow
     - detailed placement
     - +0.921
     - +0.659
     - 0
     - +0.075
     -
     -
     - 53,984
     - 2.77
   * - `Area-script trial placement <area-script-trial-placement.rst>`_
     - ``292f013`` RTL at 13 offsets, ``876189f`` flow
     - detailed placement
     - -1.918
     - -2.394
     - -47.104
     - +0.118
     -
     -
     - 37,695
     - 2.78
   * - `Placement at H_OFFSETS 7 <placement-h7.rst>`_
     - ``bd5e247``
     - detailed placement
     - +0.852
     - +0.590
     - 0
     - +0.094
     -
     -
     - 46,297
     - 2.72
   * - `First back-end pass <backend-first-pass.rst>`_
     - ``bd5e247`` placement, stages of this record's commit
     - detailed route, stopped
     - -0.619 (global route)
     -
     - -2.333
     - +0.178 slow, +0.031 fast
     - 261
     - 14,051 (third pass)
     - 46,297
     - 2.72
   * - `Clock tree and SRAM pin edges <clock-tree-and-pin-edges.rst>`_
     - ``6ee3f20`` RTL, trials of the stages in ``55be434``
     - clock tree, global route and three detailed passes, one stage at a time
     - +0.056 after the tree, before repair
     -
     -
     -
     - 261 to 5 gcells
     - 10,745 (third pass)
     - 46,297
     - 2.72
   * - `Full pass on the frozen RTL <full-pass.rst>`_
     - ``3da8cf5`` RTL, ``55be434`` and ``50aeffb`` flow
     - GDS, detailed route capped at four passes
     - +2.354 placed, +2.811 routed
     - +2.092 placed
     - 0
     - +0.158 slow, -0.014 fast (routed)
     - 0
     - 1,751
     - 49,075
     - 2.74
   * - `Converged route <converged-route.rst>`_
     - ``3da8cf5`` RTL, ``d26e8e2`` flow
     - GDS and a complete sign-off run
     - +2.192 placed, +1.063 routed, +0.461 sign-off
     - +1.931 placed
     - 0
     - +0.237 slow, +0.044 fast (routed); +0.305 and +0.055 sign-off
     - 0
     - 0
     - 49,075
     - 2.74
   * - `Converged route <converged-route.rst>`_, clock and repair fixes
     - ``3da8cf5`` RTL, ``e8d5966`` flow
     - first detailed route, in a second build folder
     - +0.784 at global route
     -
     - 0
     - +0.226 slow, +0.050 fast (global route)
     - 0
     - 0 before the antenna round
     - 49,075
     - 2.74
   * - `Closure baseline <closure-baseline.rst>`_
     - ``3da8cf5`` RTL, ``e8d5966`` flow, ``0aade98`` project
     - GDS and a complete make signoff
     - +1.263 routed, +0.679 sign-off
     -
     - 0
     - +0.268 slow, +0.027 fast (routed); +0.247 and +0.042 sign-off
     - 0
     - 0
     - 49,067
     - 2.74
   * - `Hold repair with a setup margin <closure-hold-margin.rst>`_
     - ``3da8cf5`` RTL, ``454dfa1`` flow
     - GDS, sign-off timing and antenna checks
     - +1.870 at global route, +2.221 routed, +1.588 sign-off
     -
     - 0
     - +0.123 ss, -0.102 tt, +0.019 ff (sign-off)
     - 0
     - 0, 3 antenna nets
     - 49,067
     - 2.74
   * - `Reproducible build and CI time <reproducible-build.rst>`_
     - ``68deaf1``
     - detailed placement, and ``.ci/run`` on ``50d65aa``
     - +2.162
     - +1.900
     - 0
     - -0.100
     -
     -
     - 49,075
     - 2.74
   * - `ECO analysis at 11.428 ns <eco-analysis.rst>`_
     - ``3da8cf5`` RTL, ``e8d5966`` flow, no ECO
     - routed base, timed at the ECO period
     -
     - +0.413 (sign-off parasitics), +0.509 (flow's), +0.417 sign-off
     - 0
     - +0.247 slow, +0.042 fast (sign-off parasitics)
     -
     -
     - 63,904 without fill and taps
     - 2.74
   * - `First ECO round <eco-round-1.rst>`_
     - ``3da8cf5`` RTL, ``e8d5966`` base, ECO stage copy with the environment interface
     - round 1 to fill, netlist and per-corner parasitics
     -
     - +0.420 sign-off, +0.413 own timing
     - 0
     - +0.247 slow, +0.051 fast (sign-off)
     -
     - 0
     - 63,916 without fill and taps (12 added)
     - 2.74
   * - `Routed ECO stage <route-eco.rst>`_
     - ``3da8cf5`` RTL, ``e8d5966`` routed layout, stage of this record's commit
     - two electrical ECO rounds on the routed database
     - +1.263 routed, +0.846 after the rounds (SPEF)
     -
     - 0
     - +0.268 slow, +0.027 fast routed; +0.223 and +0.051 after the rounds
     - 0
     - 0 (four passes in each route)
     - 49,075, and 284 cells from the rounds
     - 2.74
   * - `ECO rounds through make <eco-rounds-make.rst>`_
     - ``3da8cf5`` RTL, ``e8d5966`` base, ECO targets of ``125e565``
     - rounds 1 and 2 to timing and touch count, round 1 to GDS
     -
     - +0.420 own timing, both rounds
     - 0
     - +0.243 slow, +0.051 fast (own timing)
     -
     - 0
     - 63,916 without fill and taps (12 added)
     - 2.74
   * - `Clock stage on the bit-order placement <closure-clock-stage.rst>`_
     - ``3da8cf5`` RTL, ``651e019`` flow
     - GDS through both routed ECO rounds (``make final``)
     - +1.697 after the tree, +1.452 at global route, +1.900 routed, +1.901 final (flow extraction)
     -
     - 0
     - +0.304 slow, +0.049 fast at global route; +0.283 and +0.050 final
     - 0
     - 0, and no antenna net after the ECO rounds
     -
     - 2.74
   * - `Sign-off run of flow 892e36d <closure-signoff-892e36d.rst>`_
     - ``3da8cf5`` RTL, ``892e36d`` flow (take-back to mid-window), project ``f5e269e``
     - GDS, hand-off views and the complete sign-off (``make signoff-base``)
     - +1.823 sign-off
     -
     - 0
     - +0.275 slow, +0.050 fast (sign-off)
     - 0
     - 0 (sign-off DRC and router check)
     - 63,423 placed
     - 2.74
   * - `ECO sign-off on the base of 892e36d <eco-signoff-892e36d.rst>`_
     - ``3da8cf5`` RTL, base of ``892e36d``, project ``f5e269e``
     - two ECO rounds (no edit), GDS, views and the complete sign-off (``make signoff-eco``)
     -
     - +1.561 sign-off
     - 0
     - +0.276 slow, +0.049 fast (sign-off)
     -
     - 0 (sign-off DRC)
     - 0 touched
     - 2.74
   * - `ECO rounds on the kit's extraction <closure-kit-extraction.rst>`_
     - ``3da8cf5`` RTL, ``6a79bd8`` flow
     - GDS through both ECO rounds, then the complete sign-off (``make signoff-base``)
     - +1.804 final (kit extraction), +1.809 sign-off
     -
     - 0
     - +0.192 slow, +0.050 fast (sign-off)
     - 0
     - 0 (sign-off DRC and router check)
     - 63,534 placed
     - 2.74
   * - `Clock-pin slew at tt and port skew in the ECO rounds <closure-tt-clock-pins.rst>`_
     - ``3da8cf5`` RTL, ``fa67268`` flow
     - rebuilt from synthesis, GDS through both ECO rounds, then the complete sign-off (``make signoff-base``)
     - +1.813 final (kit extraction), +1.823 sign-off
     -
     - 0
     - +0.194 slow, +0.050 fast (sign-off)
     - 0
     - 0 (sign-off DRC and router check)
     - 63,530 in the netlist
     - 2.74
   * - `ECO sign-off on the base of fa67268 <eco-signoff-fa67268.rst>`_
     - ``3da8cf5`` RTL, base of ``fa67268``, project ``fa67268``
     - two ECO rounds (no edit), GDS, views and the complete sign-off (``make signoff-eco``)
     -
     - +1.561 sign-off
     - 0
     - +0.194 slow, +0.050 fast (sign-off)
     -
     - 0 (sign-off DRC)
     - 0 touched
     - 2.74
   * - `First release run, on 7ea5304 <release-run-7ea5304.rst>`_
     - ``3da8cf5`` RTL, ``fa67268`` flow, project ``7ea5304`` and ``5c6b8b2``
     - clean clone rebuilt from synthesis to both revisions' GDS and views, then both sign-off runs with ``--release``
     - +1.823 sign-off (base FAIL on ``record`` only)
     - +1.561 sign-off
     - 0
     - +0.194 slow, +0.050 fast (sign-off)
     - 0
     - 0 (sign-off DRC and router check)
     - 63,530 in the netlist, 0 touched
     - 2.74
   * - `Release 1.0 <release-1.0.rst>`_
     - ``3da8cf5`` RTL, ``fa67268`` flow, project ``14a4b77``
     - the build of the first release run, nothing rebuilt; both sign-off runs with ``--release`` (SIGNOFF PASS for ``vdv`` and ``vdv_eco``), four-state, scan-shift and routed checks
     - +1.823 sign-off
     - +1.561 sign-off
     - 0
     - +0.194 slow, +0.050 fast (sign-off)
     - 0
     - 0 (sign-off DRC and router check)
     - 63,530 in the netlist, 0 touched
     - 2.74
   * - `Page fix on the layout of release 1.0 <page-fix.rst>`_
     - ``3da8cf5`` RTL with the page fix's patch, base of ``fa67268``, project ``cad8fda`` and ``c9674aa``
     - the edit round and the repair round on release 1.0's final database (``make fix``), extraction and timing of each
     - +1.813 before, +1.706 after the edits, +1.814 after repair (kit extraction)
     -
     - 0
     - +0.194 slow, +0.050 fast (kit extraction)
     -
     - 0 (router)
     - 39 touched, budget 84
     - 2.74
   * - `First release make of release 1.1 <release-run-1.1.rst>`_
     - page fix, project ``36b24f4``; sign-off runs at ``9f34217``
     - clean clone rebuilt from synthesis through the page fix and both revisions' views; both sign-off runs with ``--release`` on that build (FAIL on ``record`` only)
     - +1.823 sign-off
     - +1.561 sign-off
     - 0
     - +0.050 fast (sign-off)
     - 0
     - 0 (sign-off DRC and router check)
     - 48,695 synthesized (fixed RTL), 39 touched by the fix, 0 by the 87.5 MHz rounds
     - 2.74
   * - `Record make of release 1.1 <record-run-1.1.rst>`_
     - page fix, project ``99a4b12``
     - empty build folder through both revisions' views and both sign-off runs with ``--record`` (SIGNOFF PASS for ``vdv`` and ``vdv_eco``); make ended in error on a fingerprint race
     - +1.823 sign-off
     - +1.561 sign-off
     - 0
     - +0.050 fast (sign-off)
     - 0
     - 0 (sign-off DRC and router check)
     - 48,695 synthesized (fixed RTL), 39 touched by the fix, 0 by the 87.5 MHz rounds
     - 2.74
   * - `Release 1.1 <release-1.1.rst>`_
     - page fix, project ``11c2313`` (tag ``v1.1``)
     - clean clone, empty build folder, one make through both revisions' views and both sign-off runs with ``--release`` (SIGNOFF PASS for ``vdv`` and ``vdv_eco``), four-state, scan-shift and routed checks; exit status 0
     - +1.823 sign-off
     - +1.561 sign-off
     - 0
     - +0.194 slow, +0.050 fast (sign-off)
     - 0
     - 0 (sign-off DRC and router check)
     - 48,695 synthesized (fixed RTL), 39 touched by the fix, 0 by the 87.5 MHz rounds
     - 2.74
   * - `CI history <ci-history.rst>`_
     - ``50d65aa`` to ``a198c68``
     - ``.ci/run`` in clean clones, through detailed placement, one failure in synthesis
     -
     -
     -
     -
     -
     -
     -
     -
   * - `Release 1.1's sources on main <release-1.2-sources.rst>`_
     - this record's commit
     - detailed placement (``make ci``)
     -
     -
     -
     -
     -
     -
     -
     -
   * - `Planned clock tree and power recovery <planned-clock-tree.rst>`_
     - ``654d899`` to ``f0084d8``
     - final (layouts 1 and 2), global route (layout 3)
     - +1.574 (layout 2, sign-off)
     -
     - 0
     - +0.023 (layout 2, sign-off, ff)
     - 0 (layouts 1, 2), 924 gcells (layout 3)
     - 0 (layout 2, sign-off)
     - 48,855
     -
   * - `Routed eco rounds on a clean checkout <route-eco-access.rst>`_
     - ``688773b``, ``6e9071d``
     - first routed eco round (stopped)
     - +1.485 (routed, before the round, flow extraction)
     -
     - 0
     - -0.050 (routed, before the round, ff)
     - 0
     - 0 (routed), 6,614 (first round)
     -
     -
   * - `Routed eco rounds on a clean checkout <route-eco-access.rst>`_, run F (layout 5)
     - ``381193d``
     - sign-off (``vdv`` and ``vdv_eco`` SIGNOFF PASS)
     - +1.071 (sign-off)
     - +0.809 (sign-off)
     - 0
     - +0.050 (sign-off, ff)
     - 0
     - 0 (sign-off)
     - 48,855
     -

The hand-off views of the base revision and the checks that read them back
are recorded in `Hand-off views <handoff-views.rst>`_.
