Hand-off views
==============

The hand-off views of the base revision, built by ``make handoff`` (the
scripts of this record's commit) from the routed layout of flow ``e8d5966``
on RTL ``3da8cf5``: its final database, GDS and scan chains, copied into a
build folder of their own. Each OpenROAD session ran on one thread, two at a
time (``make -j2 handoff THREADS=1``), and the whole target took 695 s from
an empty hand-off folder.

What the flow handed over
-------------------------

The flow's own abstract (``final.lef``, written by ``final.tcl``) has the
pins, the met5 straps as supply pins and an obstruction cut back to the L.
The obstruction covers every occupied layer, met5 included, so the chip could
not route over the block on the one layer that it may use, and the straps
sit inside an obstruction of their own layer. The pins carry no antenna
areas. Read by the new check, that file gives::

   FAIL  no obstruction above met4 or off the routing layers (nwell pwell met5)
   FAIL  antenna areas on every signal pin that reaches a cell (268 without: ...)

The hand-off abstract keeps the pins and straps of ``write_abstract_lef``,
replaces the obstruction by the L on li1 to met4 only, and gives each signal
pin the gate and diffusion area of the cell pins on its net, taken from the
kit's cell LEF and the SRAM LEF. Six unread inputs reach no cell and get
none.

``write_timing_model`` gives the supply ports as plain inputs and the area of
the cells (3,043,213 um2). The models are edited to ``pg_pin`` entries with a
voltage map, and to the footprint of the L (6,026,645 um2).

The flow extracts one SPEF with the platform's rule file, which holds a
single model (``DensityRate 1 0``), and reads it at both timing corners. The
kit's rule files for sky130A come one per corner (min, nom and max), each also
with a single model, so the hand-off extracts three times with
``-ext_model_index 0``, maximum RC at ss, nominal at tt and minimum at ff.
With the maximum rules the ``rec_ready`` input keeps +0.671 ns of setup slack
at ss, where the flow's routed reading of the same layout on the platform's
rules gave +1.263 ns for the whole design.

Models, one corner per session
------------------------------

As a trial, the model of the fast corner was also written from a session
that held the slow and fast corners together, with ``-scene`` naming the fast
one. Its setup, hold and clock tree figures equal the single-corner model's,
but every clock-to-output table and the library's operating conditions are
the slow corner's::

   hclk to ahb_hreadyout, rise at 0.5 fF    two corners 3.342 ns    own session 1.187 ns
   nom_temperature, nom_voltage             two corners 100.0, 1.60 own session -40.0, 1.95

Each model is therefore written in a session of its own, and the model check
holds the clock-to-output arcs to fall from ss to tt to ff.

Checks
------

``make handoff`` reads every view back. All passed on this layout::

   pass  abstract signal pins match the database's 274 ports (missing: , extra: )
   pass  VPWR: 81 met5 straps, each a pin shape (0 missing, 0 shapes off met5)
   pass  VGND: 82 met5 straps, each a pin shape (0 missing, 0 shapes off met5)
   pass  ss_100C_1v60 model: 274 pins with the database's names and directions (differ: , extra: )
   pass  vdv.v: 63904 instances, 8 srams, 60737 nets, 274 ports
   pass  vdv_pg.v: ports VPWR and VGND, 1854142 supply pins connected, 0 loose
   pass  clock to output/axi_arvalid falls from ss to tt to ff

Each check was seen to fail on bad input and exit 1. With the flow's
``final.lef`` as the abstract and the ``rec_ready`` pin taken out of the tt
model, the abstract and model check gave three failures (the two above and
``tt_025C_1v80 model: 273 pins ... differ: rec_ready``). With the two-corner
trial's model in place of the fast one, the model check gave::

   output/axi_arvalid              5.316        2.886        5.315
   FAIL  clock to output/axi_arvalid falls from ss to tt to ff

The netlist check failed on the netlist without supply pins when asked for
them (``0 supply pins connected, 255600 loose``), and on a cut netlist
(``STA-0171 ... syntax error``).

.. list-table::
   :header-rows: 1

   * - view
     - flow's output
     - hand-off
   * - abstract obstruction
     - L on nwell, pwell, li1 and met1 to met5
     - L on li1 to met4, met5 free but for the straps
   * - antenna areas on pins
     - none
     - 268 of 274 pins (the six unread inputs reach no cell)
   * - timing models
     - none
     - ss, tt and ff, each from its own session and SPEF
   * - SPEF
     - one, platform rules
     - one per corner, the kit's rules
   * - netlists
     - one, with fill and tap cells
     - without supply pins (63,904 instances) and with them (487,598)
   * - mode constraints
     - the project's files, which need the sign-off command's script
     - written out as read on the layout, with the reference registers named
   * - pin order
     - none
     - doc/pin_order.txt, held to the rebuilt one by sign-off

``signoff run signoff/vdv.toml --only rebuilt`` then found the committed pin
order equal to the rebuilt one (1 of 1 items passed). Not done: the ECO
revision's views, whose database does not exist yet, and a whole ``make
signoff`` with the hand-off in it. The models leave out the scan and test pins' arcs, since
they describe the functional mode. The abstract states no partial metal area
for the block's own wire from a pin to its first cell.
