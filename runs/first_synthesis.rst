First synthesis and the choice of TRANSFORM_PATHS
=================================================

The whole RTL was synthesized at the slow corner with the 841.75 ps core clock, LVT, RVT and
SLVT cells offered, and every register kept under its RTL name (``make synth``).

.. list-table::
   :header-rows: 1

   * - TRANSFORM_PATHS
     - cells
     - registers
     - cell and macro area (um2)
     - estimated slack (ps)
   * - 2
     - 59,550
     - 11,366
     - 19,600
     - +3
   * - 4
     - 86,013
     - 15,906
     - 23,341
     - 0

Two paths come nearest the planned 50,000 cells, and 2 is also the smallest legal value, so
the design stays at 2. It is 19% over the plan. Per unit, synthesized alone:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - transform path (each of two)
     - 12,429
     - about 8,000 to 11,000
   * - normalizer
     - 9,550
     - 6,000
   * - engine control, corner turn and spectrum output
     - 4,621
     -
   * - input unit
     - 1,945
     -
   * - peak unit
     - 3,921
     - 3,000
   * - rematch, luma buffer, candidate lists and blend
     - 11,586
     - 8,000 + 1,500 + part of 3,500
   * - clocks, resets, FIFOs and ring
     - 4,147
     - 3,000

The two general complex multipliers of each path take about 2,500 cells apiece, and the
normalizer's eight 12x12 and four 26x11 products are more than half of its area. Registers are
kept one for one, which costs about 5% against a netlist whose synthesis may merge them. The
peak unit's three transport stages across the inside corner hold 357 registers; one stage may
do once the layout shows the distance.

An odd value (3) builds two paths, because the engine's memory maps work in pairs of paths.
The estimates rest on the macros' typical-only views.
