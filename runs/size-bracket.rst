Size bracket
============

The first synthesis of the full design at ``H_OFFSETS`` 11 was bracketed by
syntheses at other offsets to set the sizing parameter. All runs used the
flow's synthesis (ORFS with slang, flat) on the RTL of commit ``292f013``,
with ``H_OFFSETS`` changed in a copy of the package. Counts are from
``synth_stat.txt``. Cells without buffers and ties leave out ``buf``,
``clkbuf`` and ``conb`` cells, as the sign-off size figure does.

.. list-table::
   :header-rows: 1

   * - ABC script
     - ``H_OFFSETS``
     - cells
     - without buffers and ties
     - area with SRAMs (mm2)
   * - delay (``ABC_AREA`` 1, no adder map, ``-noabc``)
     - 7
     - 46,297
     - 44,055
     - 2.72
   * - delay
     - 9
     - 49,899
     - 47,529
     - 2.74
   * - delay
     - 11
     - 53,984
     - 51,469
     - 2.77
   * - area (ORFS defaults)
     - 9
     - 33,559
     - 31,829
     - 2.73
   * - area
     - 11
     - 35,524
     - 33,718
     - 2.75
   * - area
     - 13
     - 37,695
     - 35,763
     - 2.78

The delay script splits the logic into more, smaller cells for about 1%
more area. The area script maps every adder into a chain of ``fa_1`` cells
through the kit's adder map. Its trial placement (see the area-script trial
placement) missed 11.904 ns by 1.9 ns on those chains, so the delay script
stays. With it, 7 offsets is the setting nearest the 36,000-cell estimate,
8,297 cells above it. No logic was added or removed to move the count.
