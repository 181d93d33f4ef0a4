Power grid closure
==================

The first routed block dropped 22.0% on ``VDD`` and 22.2% on ``VSS`` (record First routed
block), against 3% of the analysis supply of 0.7 V, which is 21 mV a net. This record splits
that drop into the grid's parts, derives the new grid from a budget, and lists each attempt.

Where the drop was
------------------

Each part's share was measured by making that part ideal (its resistance set near zero) in the
layout tool's own grid analysis, run on the sign-off run's layout with the sign-off run's
instance powers and the kit's resistances. On the unchanged grid that analysis gives 22.01% and
22.24%, the same as the ``ir`` check (22.0% and 22.2%). Shares overlap a little, because making
one part ideal moves current in the others, so a row sums to slightly more than its total.
Figures are in mV.

.. list-table::
   :header-rows: 1

   * - net
     - worst point
     - drop
     - M9
     - M8
     - V5
     - V4, V6 to V8
     - M4 rails
     - cell rails
   * - VDD
     - ``u_cand_fifo`` register file
     - 154.1
     - 124.1
     - 6.5
     - 12.8
     - 10.3
     - 13.1
     - 0.7
   * - VDD
     - ``u_cand_ram0``
     - 100.2
     - 78.7
     - 31.4
     - 7.6
     - 7.1
     - 6.6
     - 6.4
   * - VDD
     - ``u_vec_fifo`` register file
     - 99.4
     - 60.8
     - 49.4
     - 14.7
     - 11.5
     - 8.0
     - 10.7
   * - VDD
     - ``u_lsi_fifo`` slice 1
     - 98.6
     - 82.0
     - 38.7
     - 10.6
     - 6.7
     - 11.7
     - 17.8
   * - VDD
     - ``u_cand_ram1``
     - 92.0
     - 70.4
     - 31.4
     - 7.3
     - 7.1
     - 6.3
     - 6.4
   * - VSS
     - ``u_lsi_fifo`` slice 1
     - 155.7
     - 127.2
     - 57.6
     - 31.3
     - 15.1
     - 5.7
     - 26.4
   * - VSS
     - ``u_cand_fifo`` register file
     - 153.3
     - 134.3
     - 36.9
     - 22.2
     - 10.1
     - 6.5
     - 12.8
   * - VSS
     - ``u_cand_ram0``
     - 141.5
     - 133.1
     - 35.7
     - 12.1
     - 6.4
     - 12.4
     - 12.8
   * - VSS
     - ``u_cand_ram1``
     - 135.7
     - 127.3
     - 35.7
     - 11.9
     - 6.4
     - 11.8
     - 12.8
   * - VSS
     - ``u_vec_fifo`` register file
     - 134.2
     - 114.1
     - 45.7
     - 20.6
     - 8.0
     - 13.4
     - 13.6

M9 carried most of the drop. The straps were 1 um wide at 5.4 um a net (18% of M9 for each
net), and the kit puts 0.4 ohm a square on M9, so a strap cost 0.4 ohm a micron. Under the
top band of the upper arm no M8 line ran, because the macro grids took M8 over the luma RAMs,
and the grid builder trimmed the straps over the channels between them, where no rows lie.
Each macro there was fed along the few straps above it from the row of bumps 20 to 40 um
below, about 10 mA a strap. Over the left-edge FIFOs the same held sideways: the VSS bumps
stand 20 um to the right, and no M8 line crossed the macro edge.

Budget
------

The analysis takes each macro at its Liberty power plus the specification's 3.0 or 1.5 mW,
which at 0.7 V gives these currents:

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - current
     - rails of each net
   * - register file 32x46
     - 2
     - 10.5 mA
     - 11
   * - register file 64x64
     - 3
     - 10.5 mA
     - 18
   * - SRAM 256x64
     - 12
     - 8.8 mA
     - 55
   * - SRAM 256x34
     - 2
     - 8.8 mA
     - 55
   * - SRAM 64x28
     - 2
     - 6.6 mA
     - 8

Macros draw 170 mA of the 241 mA, so the grid is laid out for them. The 21 mV of a net were
shared out as 12 mV for the spread from the bump through M9 and M8, 3 mV for the via stacks,
4 mV for the macros' M4 rails and 2 mV for the cell rails. From that:

* Spread. A 16 um pad feeds about 10 mA on average and up to 45 mA in the macro group by the
  notch wall. With a sheet of 1 ohm a square in each direction, the spread from a pad to a
  macro 20 um away takes about 0.45 ohm, or 5 mV for one register file. M9 therefore becomes
  nearly solid (0.49 um straps every 0.54 um, 45% of M9 a net; below 0.5 um of width the
  spacing rule is 40 nm), and M8 gets a line over every rail, 0.2 um over the cell rails and
  0.3 or 0.49 um over the macro rails (37% to 32% a net), which carries current sideways.
  Straps are drawn over the whole L, channels included.
* Stacks. A register file's rail carries 0.95 mA. With a same-net strap every 1.08 um, each
  rail of the narrowest register file gets five stacks, and the stacks of one rail come to
  about 3 ohm, 3 mV. The stacks stay as narrow as the straps, so no M7 pad is wider than
  490 nm (rule M7.W.2 allows 640).
* M4 rails. The analysis feeds a macro's current in at the middle of each rail. A strap of each
  net within 0.54 um of any point keeps the M4 path under 3 ohm a rail.
* Cell rails. One stack in five is kept along each rail of the rows, every 5.4 um as in the old
  grid, so M3 to M7 lose no more tracks than before.
* Bumps. The 40 um pitch stays. The origin is chosen so that a VSS column stands as close to the
  notch wall as the core allows, with VDD half a pitch to its left, and the lowest VDD row
  stands on the bottom edge of the core. That puts a VDD row at the top of the upper arm and a
  VSS row through the register file by the wall, the hottest place.

The M8 lines over macro rails run 5 um past the macro's sides, where the straps join them to
the lines over the cell rails. A line is cut where a stack or a line of the other net passes,
with 80 nm to spare, so no M8 line comes within the spacing of rule M8.S.5 of a stack's pad.

Attempts
--------

Each attempt was judged first with the same grid analysis on the sign-off run's layout, as
above (estimates, in the first figure columns), and the chosen grid then with the ``ir``
check on the routed block.

.. list-table::
   :header-rows: 1

   * - attempt
     - VDD
     - VSS
     - what was learnt
   * - as routed (recorded run)
     - 22.0%
     - 22.2%
     - M9 carries most of the drop
   * - M9 1.7 um straps, macro M8 straps over the rails, stacks split into single cuts
     - not built
     - not built
     - the grid builder joins parallel M4 rails and M8 straps with one cut and a 5.9 um pad
       per rail, and M9 over 1 um needs 1 um of spacing
   * - M9 0.49 um every 0.54 um, one rail stack in five
     - 8.0%
     - 10.4%
     - M9 no longer dominates alone; M8 ends at every macro
   * - the same with the bump origin moved (seven origins)
     - 6.3% to 9.8%
     - 9.4% to 11.9%
     - the origin moves the worst point, but cannot feed both nets everywhere
   * - M8 lines between the macro rails
     - 5.4%
     - 8.3%
     - the macro lines end at the macro, the row lines at the halo, and no strap crosses both
   * - M8 lines over all rails, on rows and macros apart
     - 5.9%
     - 7.5%
     - same gap at every macro edge, and straps over the channels were trimmed
   * - row lines continued across the macros, cut at other-net stacks; straps kept
     - 4.4%
     - 2.6%
     - lines over the macros are cut every 1.08 um where they pass the other net's rails
   * - macro lines over the rails, running 5 um past the sides (adopted)
     - 2.9%
     - 2.4%
     - the worst point is the register file by the notch wall on VDD, 20.6 mV
   * - the same with one rail stack in three
     - 3.6%
     - 2.4%
     - more stacks cut more M8 lines
   * - macro lines running 2.5 or 8 um past the sides
     - 3.4% and 3.6%
     - 2.5% and 2.4%
     - 5 um joins the lines without cutting too many row lines

The routed result is in the next section.

Routed block
------------

The adopted grid went through the whole flow on the new netlist (``make final`` at the commit
that adds this record, 8 threads, 5 min 36 s from the floorplan). Timing stayed closed in the
flow's final report: setup +8.9 ps on ``core_clk`` and +4.7 ps on ``fab_clk`` at the slow
corner, hold +26.6 ps slow and +10.2 ps fast on ``core_clk``. The grid itself is not clean yet.
The router's final check reports 14,417 markers, almost all on the new M8 lines and their V8
joins:

.. code-block:: text

   Viol/Layer          M6     M8     V8
   Cut Short            0      0    854
   Cut Spacing          0      0   8292
   EOL                 42      0      0
   Metal Spacing        0   2780      0
   Min Step             0   2391      0
   Short               42     15      0

The first markers stand beside the left-edge register files, where a macro line running past
the macro overlaps a row line of its own net. The merged shape is wider than 0.5 um, which the
technology's spacing table holds to 0.5 um from the other net, and the partial overlaps leave
steps shorter than the minimum. The V8 joins of the two lines then fall within the cut spacing
of each other. The next step is to let a macro line end where it meets a row line of its own
net, keep its joins clear of the row line's, and rerun ``make signoff``; until then the
recorded sign-off run remains that of the first routed block, and the ``ir`` and ``drc`` rows
stay open.
