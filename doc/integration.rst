Matapedia-FRC integration notes
===============================

These notes are for the team that places Matapedia-FRC in the frame-rate converter. The block
is one flat hard macro with its own PLL. It sits beside the interpolator, which takes the
notch of its L-shaped outline, and it talks to the video fabric, the motion estimator and the
register ring.

Bring-up
--------

After power-up every register holds its reset value and the PLL is off, so the core does not
run. Software brings the block up over the register ring:

#. Release ``ring_rst_n``, ``fab_rst_n`` and ``core_rst_n`` (in any order).
#. Write PEAK_RATIO, AGREE_TOL and BLEND_SHIFT if the defaults do not suit.
#. Write PLL_CTRL = 0x2C01 (mult 44, enable).
#. Poll STATUS until bit 1 (core running) is set, about 1.3 us after the write.
#. Start the tile stream at a frame start on both ``lsi`` and ``cand``.

To change mult, write PLL_CTRL with enable 0 first, then the new mult with enable 1. A write
that changes mult while the PLL runs is refused with an error response.

Fabric obligations
------------------

The fabric owns the spectrum store. It keeps each tile's ``spo`` packet and returns it, two
``spo`` beats per ``lsi`` beat, as the previous-frame spectrum of the same tile in the next
frame. A frame's first ``spo`` beat carries a start-of-frame bit and the frame number, so the
store can restart its tile address there and stays in step after a core reset. When the store
holds nothing for a tile (the first frame after start-up), the fabric sends zero bins; such a
tile is never flagged.

``lsi`` and ``cand`` must carry the same frame numbers (modulo 8) at their frame starts, and
``cand`` must carry the 64 candidates of each tile in the order of the tiles on ``lsi``. The
block realigns the two streams by these numbers after any reset or malformed tile, and drops
the tiles in between.

The block holds ``lsi_tready`` low on the first beat of each tile until it can take the tile,
so the fabric should not rely on a fixed tile period. At the plan's rate the block takes a
tile about every 1,840 core cycles (1.55 us) against a budget of 2,048.

Timing at the boundary
----------------------

Every data port is registered inside the block, on ``fab_clk``, and its budget is the external
delay on each side, counted from the mean clock arrival at the port registers: 500 ps for
``lsi`` and ``spo``, 450 ps for ``cand``, 400 ps for ``vec`` and 5 ns for the ring. Each port is
modelled with a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load. The clocks are asynchronous to
each other, and every crossing inside the block has its own synchronizer or FIFO, so the chip
needs no timing relation between ``fab_clk``, ``ring_clk``, ``test_clk`` and ``ref_clk``.

``ref_clk`` reaches only the PLL, through one buffer just inside the bottom edge. Its
transition at the PLL pin must stay within 40 ps, so the chip should deliver a sharp edge at
the pin on the bottom edge, at its right end.

Power
-----

``VDD`` and ``VSS`` come from bumps on a 40 um pitch for each net, the two arrays offset by half a
pitch. ``VDD_PLL`` is a separate 0.7 V supply with its own bump over the PLL, and the PLL's
ground joins ``VSS`` inside the block. Nothing of the block lies in the notch, and no signal is
routed over the PLL.

The block's static drop budget is 3% on ``VDD`` and ``VSS`` and 2% on ``VDD_PLL``. A chip grid
above the bumps adds its own drop, so the chip's budget must leave room for the block's.

Test
----

``test_mode`` selects ``test_clk`` at every clock root and holds the PLL enable pin low.
``test_se`` shifts the eight scan chains from ``test_si`` to ``test_so``; each chain lies in one
clock domain. ``test_mode`` may change only while every reset is asserted.

Hand-off views
--------------

``make views`` writes the hand-off views into ``build/flow/views``, and runs the layout flow to
its final database first where that is out of date. Every view except the GDS and the SPEF is
written from the final database by the router, in a session of its own.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made from
   * - GDS
     - ``matapedia_frc.gds``
     - the flow's final GDS, copied
   * - LEF abstract
     - ``matapedia_frc.lef``
     - ``write_abstract_lef``, with its obstructions cut back to the L-shaped outline
   * - Liberty
     - ``matapedia_frc_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``write_timing_model``, one session for each corner
   * - Netlist
     - ``matapedia_frc.v``
     - the final database, without taps, fill and decaps
   * - SPEF
     - ``matapedia_frc_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - the flow's extraction of the routed block
   * - SDC
     - ``matapedia_frc.sdc``
     - the functional constraints, written out by the timer in the slow session

The abstract's size is the block's bounding box. Every layer is blocked over the L-shaped
outline, the PLL and its keep-out included, and nothing is blocked in the notch, so the ``vec``
pins on the notch wall (M6) are reached from the notch. The kit's technology LEF has no overlap
layer, so the abstract can't describe the L itself. A top-level check that compares bounding
boxes will report the interpolator in the notch, and should be judged by the obstructions
instead.

Each Liberty model is written with only its corner's libraries loaded: SS at 0.63 V and
100 C, TT at 0.70 V and 25 C, and FF at 0.77 V and 0 C. With several corners in one session,
every model would take the slow corner's clock-to-output and hide hold misses at the top. The
models are written from the functional constraints without their ``set_driving_cell`` line,
because the model writer would otherwise add the port driver's delay to every arc. The SDC in
the hand-off is written after those constraints are read. It needs no helper script, and its
port delays count from the reference registers that the routed clock trees give.

The views have these limits:

* The SRAMs and register files have a typical Liberty view only, which every corner uses with
  the constraints' 10% derate. Figures for paths through them are estimates.
* Only the functional mode is modelled. The model writer also drops exceptions given with
  ``-to``, so the models time ``test_so`` like a functional output, which the top can ignore.
* The models map ``VDD_PLL`` to the corner's core voltage, although the PLL supply is 0.7 V at
  every corner.
* The kit has one set of extraction rules, so the three SPEF files hold the same parasitics,
  and the corners differ in their libraries only.
* The GDS has no layout for the memories and the PLL. The kit's memories come with LEF and
  Liberty views only, and the PLL's layout comes from the analog team.

The PLL's own LEF and Liberty are written by the project from the PLL's figures in the
specification, and stand in for the analog team's views until those arrive.
