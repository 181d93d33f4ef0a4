First placement on the L-shaped floorplan
=========================================

The full netlist (two transform paths) was placed on the designed floorplan with the flow of
``make place``: the L outline sized at 53% over the L-shaped core, macros placed by query from
the data flow, the PLL in the bottom-right corner with its 5 um keep-out, M8 and M9 straps with
the PLL's own supply, scan flops swapped after the floorplan and stitched into eight chains
after global placement, then a setup repair on placement estimates and detailed placement.
Timing is at SS with ideal clocks, 5% derates, 10% on the typical-only SRAM views and 25 ps of
setup uncertainty on the 841.75 ps core clock.

Failing paths
-------------

The first placement missed by 75 ps, and by 104 ps once the placement repair had upsized
cells. Every failing endpoint was an input register of a transform path::

   u_transform.u_control.stage2_source[0]/QN  ->  rebuffer chain (11 stages)  358 ps
   AO32x1 (18.1 fF)                               573 ps
   AO221x1, AO221x2 (19.2 fF), AO32x1             878 ps
   u_transform.g_path[0].u_feed.word[52]/D        slack -103.7 ps

   u_transform.g_cross[0].u_cross_ram.u_macro/rd_out[38]   240 ps (typical view + 10%)
   AO32x2, AO221x2 (22.6 fF), AO221x1, AO32x1              800 ps, slack -16.2 ps

Diagnosis
---------

The six transform RAMs stand in a row about 110 um long along the bottom edge, left of the
PLL. Each path's input register chose among all six RAM outputs through a 6:1 AND-OR mux, so
the mux gates sat spread along the row and drove 11 to 22 fF of wire each, and the encoded
select from one register fanned out to some 130 of them. Neither the RAM outputs nor the select
could cross the row in one cycle.

Fix
---

The RTL now registers each RAM's read data beside the RAM and selects from those registers with
a one-hot select register, copied for each quarter of the word. The RAM access schedule and
memory map are unchanged, and each pass costs one more cycle (bench ``tile_cycles`` 1,843 to
1,847, ``latency_cycles`` 2,834 to 2,837).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst setup slack, core_clk
     - -103.7 ps
     - +14.8 ps
   * - total negative slack
     - -375.4 ps
     - 0
   * - cells after synthesis
     - 59,550
     - 60,435
   * - utilization over the L-shaped core, placed
     - 56.0%
     - 56.0%
   * - SLVT share of cells
     - 21.9%
     - 8.6%

The worst paths after the fix are the twiddle multipliers of the transform paths and the
normalizer's products, all between +15 and +21 ps; the engine's own paths have +31 ps or more,
the rematch SAD pipe +51 ps and the peak unit +74 ps.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die box
     - 267.1 x 178.2 um, inside corner at (160.3, 98.0)
   * - L-shaped core
     - 38,077 um2
   * - utilization over the L: cells, taps, macros
     - 56.0% (9,727 + 99 + 11,484 um2)
   * - lower band left of x = 95 um
     - 46.4%
   * - lower band right of x = 95 um
     - 57.1%
   * - inside corner
     - 69.6%
   * - upper left
     - 59.6%
   * - congestion estimate (pin boxes, no routing), worst tile
     - 72% horizontal, between two corner-turn RAMs; no tile over 80%

Utilization starts at 53.0% at the floorplan. The scan swap and the placement repair add about
three points, as the outline is sized from the synthesized netlist. The busiest tile lies in the
channel between two corner-turn RAMs, which the first global route will judge.

Not run: clock trees, global and detailed routing, extraction. The figures rest on the SRAMs'
typical-only views and are estimates.
