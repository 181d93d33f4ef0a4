Matapedia-FRC integration notes
===============================

Matapedia-FRC is one flat hard macro with its own PLL. It sits beside the interpolator, which
takes the notch of the block's L-shaped outline, and it talks to the video fabric, the motion
estimator and the register ring. These notes give what the chip needs to place, supply, clock,
reset and test the block. Ports, registers and stream formats are in the Matapedia-FRC interface
specification. All coordinates are in um from the block's lower-left corner.

Release 1.1
-----------

Release 1.1 adds one register, PEAK_FLOOR at ring address 0x06 (RW, reset 0, field ``[14:0]``),
and a fourth condition on the lattice test, so that tiles whose first peak lies below the floor
are not flagged. At the reset value the block behaves as release 1.0, and only accesses to 0x06
differ: 0x06 no longer answers with the error bit. Like the other configuration registers,
PEAK_FLOOR may be written only while no tile is in flight.

The change was made as a functional ECO on the routed 1.0 layout. The outline, the pins, their
order and every 1.0 cell's place are unchanged, so a chip floorplan for 1.0 takes 1.1 as it is.
The ring clock's scan chain is 15 registers longer, and the ring clock's latest register comes
11 ps later at SS (Clocks). Everything else in these notes holds for both releases. Where a
figure differs, it is given for 1.1, from the ECO's views.

Outline
-------

The die is a 267.138 x 178.2 um box less its upper-right corner. The lower band spans the full
width up to y = 98.01, and the upper arm spans x = 0 to 160.272 above it. That leaves a notch of
106.866 x 80.19 um for the interpolator. The L covers 39,034 um2, and the core lies 1.08 um
inside the die edge.

The PLL (35 x 35 um) is placed in the bottom-right corner at (231.024, 1.104). Its 5 um keep-out
is the box from (226.024, 1.08) to (266.058, 41.104). The block routes signals on M1 to M7 and
its power grid on M8 and M9. Every layer is blocked over the whole L, so the chip routes nothing
over the block, and every layer is open in the notch.

The abstract is a rectangle the size of the bounding box, because the kit's technology LEF has
no overlap layer to describe an L. Its obstructions are cut back to the L. Place the block
unrotated (the abstract gives no symmetry) with its origin on a multiple of 0.432 um in x and
8.64 um in y. That keeps its M5 and M6 pins on the kit's routing tracks and its edges on the site
and row grid.

Placers take the whole bounding box as blocked. In the integration try the legalizer moved a flop
out of the notch to the top of the box, and the placement check then reported the flop, fixed
back in the notch by hand, as an overlap with the block (Integration try of the hand-off views,
section Placement and routing). Cells and macros in the notch must be placed and fixed by hand.
An overlap report against the block should be judged by the obstructions.

Pins
----

Signal pins are 0.2 um deep and sit on every sixth M6 track (0.384 um) or every tenth M5 track
(0.48 um). Bus bits run upwards or rightwards from bit 0.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins, in order
     - span
   * - left
     - M6
     - ``lsi_tdata[127:0]``, ``lsi_tvalid``, ``lsi_tlast``, ``lsi_tuser[3:0]``, ``lsi_tready``
     - y = 4.048 to 55.504
   * - left
     - M6
     - ``fab_clk``, ``fab_rst_n``
     - y = 56.912 and 57.936
   * - left
     - M6
     - ``spo_tdata[63:0]``, ``spo_tvalid``, ``spo_tlast``, ``spo_tready``
     - y = 59.984 to 85.328
   * - top of the upper arm
     - M5
     - ``cand_data[27:0]``, ``cand_valid``, ``cand_ready``
     - x = 139.884 to 153.804
   * - notch wall (x = 160.272)
     - M6
     - ``vec_data[39:0]``, ``vec_valid``, ``vec_ready``
     - y = 130.064 to 145.808
   * - bottom
     - M5
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_data[15:0]``, ``ring_in_valid``,
       ``ring_out_data[15:0]``, ``ring_out_valid``
     - x = 14.028 to 30.828
   * - bottom
     - M5
     - ``core_rst_n``, ``test_clk``, ``test_mode``, ``test_se``, ``test_si[7:0]``,
       ``test_so[7:0]``
     - x = 33.324 to 42.444
   * - bottom, right end
     - M5
     - ``ref_clk``, 2 um left of the PLL keep-out
     - x = 224.076

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1

   * - net
     - voltage
     - feeds
   * - ``VDD``
     - 0.7 V (0.63 to 0.77 V over the corners)
     - the core, the SRAMs and the register files
   * - ``VSS``
     - ground
     - everything, the PLL's ground included, which joins it in metal inside the block
   * - ``VDD_PLL``
     - 0.7 V at every corner
     - the PLL only

``VDD`` and ``VSS`` are fed from bumps on a 40 um square array for each net. The two arrays are
offset from each other by half a pitch in both directions, and no bump lies over the notch or
the PLL keep-out. A VSS column stands as close to the notch wall as the core allows and the
lowest VDD row on the bottom edge of the core, which brings bumps of both nets to the hottest
macros (record Power grid closure).
``VDD_PLL`` has its own bump over the middle of the PLL. In the abstract each bump is a 16 um
pad on M9, made of the pieces of the net's M9 straps under the pad, and the chip's bumps land on
these pads.

.. list-table:: Supply bumps
   :header-rows: 1

   * - net
     - bump centres (um)
   * - ``VDD`` (24)
     - x = 11.344 + 40i, y = 9.090 + 40j: five rows from y = 9.09 in the upper arm (x up to
       131.344), two rows (y = 9.09 and 49.09) out to x = 211.344 in the lower band
   * - ``VSS`` (19)
     - x = 31.344 + 40i, y = 29.090 + 40j: four rows in the upper arm (x up to 151.344), two rows
       (y = 29.09 and 69.09) out to x = 191.344, and one at (231.344, 69.09) above the PLL
   * - ``VDD_PLL`` (1)
     - (248.524, 18.604), the middle of the PLL

The block's static drop budget is 3% on ``VDD`` and ``VSS`` and 2% on ``VDD_PLL`` at 2.5 mW.
The block is flat and takes the whole 3% itself, so a chip grid above the bumps must fit its own
drop within the chip's budget beside it.

Power
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``VDD``
     - ``VDD_PLL``
     - source
   * - ``func``
     - 173.9 mW at TT, the PLL's 2.5 mW included
     - 2.5 mW, the PLL's assumed figure
     - sign-off power check on the workload run (whole sign-off run at commit f8bc491, record Clock tree balance)
   * - ``bypass``, ``shift``
     - not measured
     - none, the PLL enable pin is held low
     -

The memories draw what their Liberty and the specification's assumptions give (3.0 mW for each
256-word SRAM, 1.5 mW for each smaller one), so the figure is an estimate.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - frequency
     - source
     - used by
   * - ``fab_clk``
     - left edge
     - 1.0 GHz
     - chip
     - every data port
   * - ``ring_clk``
     - bottom edge
     - 100 MHz
     - chip
     - register ring
   * - ``test_clk``
     - bottom edge
     - 100 MHz
     - tester
     - every domain in ``bypass`` and ``shift``; held low in ``func``
   * - ``ref_clk``
     - bottom edge, right end
     - 27 MHz
     - chip
     - PLL reference only
   * - ``core_clk``
     - none
     - 1188 MHz
     - PLL, 44 x ``ref_clk``
     - the core

The clocks are asynchronous to each other. Every crossing inside the block has its own
synchronizer or FIFO, so the chip needs no timing relation between them.

``ref_clk`` reaches only the PLL, through one buffer just inside the bottom edge. Its transition
at the PLL pin must stay within 40 ps at every corner. The block's own check measured it with the
port driven by a ``BUFx2_ASAP7_75t_R`` at the pin, so the chip should drive ``ref_clk`` at least
that sharply at the pin.

The Liberty models carry each clock's insertion delay into the block as clock tree path arcs.
For a 20 ps edge at the pin the views of release 1.1 (``make eco-views``) give these latencies to
the earliest and the latest register:

.. list-table::
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``fab_clk``
     - 215 to 238
     - 160 to 178
     - 129 to 144
   * - ``ring_clk``
     - 177 to 204
     - 131 to 152
     - 105 to 124

The ``fab_clk`` figures are those of release 1.0. On ``ring_clk`` the 1.0 views gave 176 to 193,
131 to 143 and 105 to 115 ps; the ECO hung its 15 new registers on five ring clock leaves,
which made those leaves later. The ring's 5 ns budgets leave room for that.

A chip tree should bring its registers at the ports to this latency, because the port budgets
count from the block's port registers. OpenROAD's tree builder reads these arcs, and in the
integration try it delayed a top flop on ``fab_clk`` to within 24 ps of the block's port
registers at every corner.

Port budgets
------------

Every data port is registered inside the block on its own clock. A port's budget is the external
delay allowed on each side of the block's port register, counted from the mean clock arrival at
the block's port registers. The hold budget is 0 on every port. Each port is modelled with a
``BUFx2_ASAP7_75t_R`` driver and a 4 fF load, with 30 ps of setup and 8 ps of hold uncertainty on
``fab_clk``.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay, each side
   * - ``lsi_*``, ``spo_*``
     - ``fab_clk``
     - 500 ps
   * - ``cand_*``
     - ``fab_clk``
     - 450 ps
   * - ``vec_*``
     - ``fab_clk``
     - 400 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 5 ns
   * - ``test_si[7:0]``, ``test_so[7:0]``
     - ``test_clk``, test modes only
     - 3 ns
   * - ``core_rst_n``, ``fab_rst_n``, ``ring_rst_n``
     - none
     - asynchronous

In ``bypass`` and ``shift`` every data port keeps its budget, counted against ``test_clk``.

What sets the margin of the ``lsi_tdata`` inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the integration try the slow model left ``lsi_tdata[0]`` 84.5 ps of its 500 ps budget, where
the views of an earlier layout had left it 178.3 ps (Integration try of the hand-off views,
sections Second try and Third try). The margin is set by hold buffers, not by the clock. Each
bit runs from its pin through a port buffer and the enable mux (an ``AO32x1``) into its port
register ``u_lsi_fifo.beat_word[b]``. At SS these take 67 to 92 ps with their wires, and the hold
repair has added six to nine buffers to every bit, another 177 to 278 ps. The 122 port registers
are clocked within 3 ps of the mean ``fab_clk`` latency, so the clock side hardly differs
between bits.

The buffers answer the hold checks of ``bypass`` and ``shift``. There the port budgets count from
the mean ``test_clk`` arrival over every register, which the core domain sets, while the fabric
registers hang on the test clock's fabric root, 65.5 ps later at FF. With the repair's 10 ps
margin the bits need 53 to 63 ps of added delay at FF in ``shift``, against 7 to 17 ps in
``func``. The added buffers give 70 to 111 ps there, and their delay at SS is what the port
loses. The bits therefore order by their count of added buffers:

.. list-table::
   :header-rows: 1

   * - added buffers
     - bits
     - margin left by the slow model (ps)
   * - 6
     - 14
     - 152.7 to 166.1
   * - 7
     - 44
     - 76.6 to 154.6
   * - 8 (bit 0)
     - 37
     - 74.4 to 122.1
   * - 9
     - 27
     - 72.6 to 85.9

Bit 0 is not the worst bit. Its pin-to-register delay is 343.3 ps at SS, 261.5 ps of it in its
eight added buffers, and the model leaves it 83.4 ps at the try's edges (20 ps on the clock,
42.3 ps on the data). The worst bit is ``lsi_tdata[104]`` with 72.6 ps, and the mean over the bus
is 109.6 ps. Between the two layouts bit 0's register clock and the model's clock arrival did not
move (tree arc 214.2 and 214.1 ps); its data path grew by 94.5 ps, from six added buffers to
eight, and across the bus the worst margin rose from 67.9 to 72.6 ps while the mean fell from
115.1 to 109.6 ps. The tree change of the release layout made the reference arrival in the test
modes 11.3 ps earlier at FF, which raised every bit's hold need by 5 to 18 ps. Why the repair
answered bit 0 with three buffers more was not traced.

These figures come from the router's timing of the release 1.0 database at SS and FF (one session
a corner, the three modes and the functional mode without port drivers) and from the slow models
of both layouts. On the views of release 1.1 the slow model gives the same bus, to 0.1 ps, since
the ECO touched no ``lsi`` path. A larger margin would have to come from the test modes' budgets
or the test clock's balance, not from placement: with ``func`` alone one or two buffers a bit
would do.

Resets
------

All three resets are active low, asserted asynchronously, and released through a synchronizer in
their own domain. The registers behind the synchronizers reset synchronously, so each register
takes its reset value only on a clock edge of its domain. Hold every reset low from power-up
with ``fab_clk`` and ``ring_clk`` running. ``ring_clk`` matters most: the PLL_CTRL register, and
with it the PLL's enable and mult, holds its power-up value until the first ``ring_clk`` edge
under ``ring_rst_n``.

The resets can be released in any order. The ring node takes words from the third ``ring_clk``
cycle after ``ring_rst_n`` rises. The core runs only once the PLL is enabled and locked, and every
port stays closed until each FIFO has been flushed with the core clock running. Software brings
the block up over the register ring:

#. Release ``ring_rst_n``, ``fab_rst_n`` and ``core_rst_n``.
#. Write PEAK_RATIO, AGREE_TOL and BLEND_SHIFT if the defaults do not suit.
#. Write PLL_CTRL = 0x2C01 (mult 44, enable).
#. Poll STATUS until bit 1 (core running) is set, about 1.3 us after the write.
#. Start the tile stream at a frame start on both ``lsi`` and ``cand``.

Each reset can also be asserted alone while the others stay high:

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - seen at the ports
   * - ``core_rst_n``
     - the core pipeline and the core side of every FIFO. Tiles in flight are dropped and the
       registers keep their values.
     - ``lsi`` and ``cand`` readies fall within 3 ``fab_clk`` edges. The ``spo`` packet in
       progress is completed with zero beats. The ``vec`` record on offer is held until taken.
   * - ``fab_rst_n``
     - the fabric side of every port
     - readies fall within 3 ``fab_clk`` edges, valids are withdrawn at the third, and the core
       drops its partial tile
   * - ``ring_rst_n``
     - every register and counter, and the PLL enable
     - as a core reset, since the PLL stops. Software must enable the PLL again.

After any reset the core realigns ``lsi`` and ``cand`` at the next frame start. The behaviour of
each port is specified in the Matapedia-FRC interface specification, section Resets.

Test
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``test_se``
     - registers clocked by
   * - ``func``
     - 0
     - 0
     - ``core_clk``, ``fab_clk``, ``ring_clk``
   * - ``bypass``
     - 1
     - 0
     - ``test_clk`` at every root (scan capture, slow functional test)
   * - ``shift``
     - 1
     - 1
     - ``test_clk``, scan chains shifting

The clock roots are plain multiplexers with no glitch guard, so ``test_mode`` may change only
while every reset is asserted. To enter a test mode, assert the three resets, raise
``test_mode`` with ``test_clk`` low, then start ``test_clk``. Leave the same way. In the test
modes the PLL enable pin is held low, and the core is held only by ``core_rst_n``. ``test_clk``
must stay low in ``func``, as the functional constraints assume.

Eight scan chains run from ``test_si[k]`` to ``test_so[k]``, each inside one clock domain, with
``test_se`` as scan enable. In release 1.1 they hold 11,607 registers, 11,592 in release 1.0.
The 15 PEAK_FLOOR registers sit in chain 7, which had 137 in release 1.0. The ECO writes its
own chain list, ``build/eco/final/scan_chains.txt``, which the scan shift check reads with the
ECO's netlist. The lengths are those of that list:

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - registers in each
   * - 0 and 3
     - ``core_clk``
     - 1,831
   * - 1, 2, 4 and 5
     - ``core_clk``
     - 1,832
   * - 6
     - ``fab_clk``
     - 465
   * - 7
     - ``ring_clk``
     - 152

In ``func`` each ``test_so`` shows the last register of its chain, and nothing should read it.

PLL configuration
-----------------

The PLL's ``enable`` and ``mult`` must stay static while it is enabled. PLL_CTRL therefore
refuses, with an error response, a write that changes mult while the enable bit is 1, and also
one that clears enable and changes mult at once. To change mult, write PLL_CTRL with enable 0
first, then the new mult with enable 1. The PLL raises ``lock`` 32 reference cycles after it is
enabled. Clearing the enable stops it and holds the core as a core reset does. In the test modes
the enable pin is held low, so scan shifting, which rewrites PLL_CTRL, never reconfigures a
running PLL.

Hand-off figures
----------------

This table holds the figures of the last recorded layout, release 1.1, and is replaced with each
sign-off run. They are those of release 1.0 to the digits given.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
     - run
   * - cells and signal wires in or over the PLL keep-out
     - none
     - none
     - own check ``keep_out`` after ``make signoff-1.1`` at commit 8c62c0b (record Peak floor ECO)
   * - ``VDD_PLL`` static drop at 2.5 mW
     - at most 2%
     - 0.09% (own check); 0.11% in sign-off's analysis at 5 mW
     - own check ``pll_rail_drop`` and sign-off ir check in the same run
   * - ``ref_clk`` transition at the PLL pin, at every corner
     - at most 40 ps
     - 17.5 ps at SS, 11.1 ps at TT, 8.1 ps at FF (extracted)
     - own check ``ref_clk_transition`` in the same run

Hand-off views
--------------

``make eco-views`` writes the views of release 1.1 into ``build/eco/views`` from the ECO's final
database; ``make views`` still writes those of release 1.0 into ``build/flow/views``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - GDS
     - ``matapedia_frc.gds``
     - no layout for the memories and the PLL
   * - LEF abstract
     - ``matapedia_frc.lef``
     - bounding box with obstructions cut to the L
   * - Liberty
     - ``matapedia_frc_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C, functional mode
   * - netlist
     - ``matapedia_frc.v``
     - without taps, fill and decaps
   * - SPEF
     - ``matapedia_frc_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - one extraction, the same in all three
   * - SDC
     - ``matapedia_frc.sdc``
     - functional constraints, for the netlist

The views have these limits:

* The SRAMs and register files have a typical Liberty view only, which every corner uses with a
  10% derate. Timing and power through them are estimates.
* Only the functional mode is modelled. The model writer drops exceptions given with ``-to``, so
  the models time ``test_so`` like a functional output, which the chip can ignore.
* The models map ``VDD_PLL`` to the corner's core voltage, although the PLL supply is 0.7 V at
  every corner.
* At the ports the models are more optimistic than flat timing of the netlist. In the
  integration try they gave up to 25 ps more setup margin and up to 47 ps more hold margin, the
  most on input hold. Time the hold of port paths on the netlist and SPEF, or keep 50 ps of
  margin there.
* The hand-off SDC counts its port delays from the clock pin of one register inside the block,
  so it works with the netlist only, not with the models. It has no port drivers, which makes
  flat timing with it a little optimistic (21.3 ps of worst setup slack at SS, where sign-off
  reported 17.8 ps).
* The netlist instantiates the PLL, whose LEF and Liberty are not in the views folder. The
  project writes them from the PLL's figures in the specification, and they stand in for the
  analog team's views until those arrive. The memories' views come from the kit.
* The static drop of 1.87% on ``VDD`` and 2.08% on ``VSS`` is the block's own, with ideal
  supplies at the bumps (record Power grid closure, section One M8 mesh). The chip's grid above
  the bumps must fit within what is left of the chip's budget.
