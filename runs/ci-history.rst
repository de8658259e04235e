CI history
==========

Each run here is ``.ci/run`` in a clean clone of the commit named, on the
shared 15-core build machine, where other builds often ran beside it. The
function checks start at once, beside synthesis and the flow to detailed
placement, and the early check and the floorplan check then run on the
placed database.

Before the bench's faster build, the bench's C++ compile set the CI time.
Verilator inlines every task of the test program into the coroutine of its
``initial`` block, one C++ function of 118,817 lines, and that file alone
took 31 CPU minutes to compile (record `Reproducible build and CI
time <reproducible-build.rst>`_). Clean clones of ``50d65aa`` and
``99c3d15`` passed in 66 and 52 minutes. Once the bench built in seconds, a
clean clone of ``23be773`` passed with an empty HOME in 29 minutes, of which
the function checks took 14 and the flow to detailed placement with its two
checks the rest. Later runs took 25.8 to 39 minutes, depending on what ran
beside them.

A clean clone of ``5a0bc1e`` failed after 509 s. Under ``make ci``'s
``-j3``, the synthesis rule of OpenROAD-flow-scripts, which names two
targets (``1_2_yosys.v`` and ``1_2_yosys.sdc``), ran yosys twice at once, and one
run's memory report step (``mem_dump.py``) read the other's half-written
``mem.json``. Synthesis now runs its sub-make serially (``a198c68``), and a
clean clone of ``a198c68`` passed.

In the run of ``50d65aa``, at a load of up to 43, the mutants check passed
with 19 of 20 control mutants. Mutant 92 (``u_cdc.u_status_ack_sync.stage2``
is never reset) was left as a survivor, where the function checks before it
and the clone of ``99c3d15``, on the same RTL and bench, set it aside or
proved it equivalent.

Mutant 92 leaves ``stage2`` of the synchronizer that brings the fabric's
status acknowledge into the core domain without its reset. Read from the RTL
(``vdv_cdc`` and ``vdv_sync``), it cannot change what the block does, so no
bench case can catch it, under any load:

* ``stage2`` feeds only ``status_ack_core``, which feeds only
  ``status_capture`` and ``status_ack_history``.
* ``status_capture`` is gated by ``fabric_ready``. During a core reset and
  for at least 17 core cycles after it, ``fabric_ready`` is 0: the
  ``fabric_running`` synchronizer needs two cycles from its reset and the
  4-bit ``fabric_settle`` count 15 more. ``status_toggle`` is held at 0
  over the same time.
* One cycle after the reset ends, ``stage2`` takes ``stage1``, which is
  reset, so the mutant's state equals the design's from then on except in
  ``status_ack_history``, which has shifted the old value out three cycles
  later. Both are equal again long before ``fabric_ready`` can rise.

The clean clone of ``50d65aa`` left it a survivor, and the other runs set it
aside or proved it equivalent: the sign-off command's mutants check decides
it, and under that run's load it did not. The control bar (70% of 20) passes
with it counted as a survivor, as in that run. It stays listed in the
README's known weaknesses.

.. list-table::
   :header-rows: 1

   * - commit
     - result
     - time
     - load and notes
   * - ``50d65aa``
     - passed
     - 66.2 min
     - load 12 to 43 (22 on average), set by the bench's compile, control
       mutant 92 survived (19 of 20)
   * - ``99c3d15``
     - passed
     - 52.3 min
     - load 6 to 26 (18 on average), set by the bench's compile
   * - ``23be773``
     - passed
     - 29 min
     - empty HOME, the bench's faster build, function checks 14 min
   * - ``9ba921d``
     - passed
     - 25.8 min (1,550 s)
     - beside a clock stage, a global route and an ECO round of other builds
   * - ``a243ca6``
     - passed
     - 39 min (2,340 s)
     - beside a sign-off run and two flow runs of other builds
   * - ``12083e9``
     - passed
     - 27 min (1,607 s)
     - beside a rebuild of the flow from synthesis
   * - ``5a0bc1e``
     - failed
     - 509 s
     - two yosys runs at once under ``-j3``, fixed in ``a198c68``
   * - ``a198c68``
     - passed
     - 26 min (1,579 s)
     - empty HOME, beside the ECO revision's sign-off run
   * - ``c9674aa``
     - passed
     - 21.8 min (1,309 s)
     - empty HOME, page fix's patch applied by ``make fix-source``
   * - ``c267984``
     - passed
     - 22.0 min (1,319 s)
     - empty HOME
   * - ``a448c72``
     - passed
     - 11.9 min (712 s)
     - the CI run of the landing, as its report gives it
   * - ``059d528``
     - passed
     - 15.7 min (944 s)
     - empty HOME, first run with ``wrap_read_stall``: mutants 30 of 30 and 20 of 20
   * - ``11c2313``
     - passed
     - 15.0 min (901 s)
     - the CI run of the landing, as its report gives it
   * - ``9996823``
     - passed
     - 11.5 min (687 s)
     - empty HOME, clean clone of the release 1.1 declaration
   * - ``00e3972``
     - passed
     - 11.4 min (681 s)
     - empty HOME, release 1.1's sources folded into main
   * - ``f16e519``
     - passed
     - 10.6 min (638 s)
     - empty HOME, SRAM port gates in the RTL: bench 16 of 16, coverage and mutants passed
   * - ``72b6185``
     - passed
     - 11.3 min (675 s)
     - empty HOME, the clock tree flow of layout 4 and the records of release 1.2's layouts
   * - ``d6b95b2``
     - passed
     - 11.6 min (696 s)
     - empty HOME, corrections to the interface, the specification and the integration notes
   * - ``3554903``
     - passed
     - 14.6 min (877 s)
     - empty HOME, with a probe route of 7 threads beside it on the same machine; the routed eco round's locking fix
       and the router violation picture, neither of which the test command runs
   * - ``ca6f288``
     - passed
     - 18.0 min (1,081 s)
     - empty HOME, with run F's flow (8 threads) and the end of run E's sign-off beside it; placement at a density of
       0.34 and the channel move, which the test command's floorplan check judges ("channels hold 9,445 cells, 0 of
       them general logic" in that run's placed database), and the routed eco rounds' retries, which it does not run
   * - ``48b669e``
     - passed
     - 15.5 min (928 s)
     - empty HOME, with run F's ``vdv_eco`` sign-off beside it; comments in two stage scripts and the record, which the
       test command does not judge
