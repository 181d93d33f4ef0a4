Matapedia-FRC integration notes
===============================

Matapedia-FRC is one flat hard macro with its own PLL. It sits beside the interpolator, which
takes the notch of the block's L-shaped outline, and it talks to the video fabric, the motion
estimator and the register ring. These notes give what the chip needs to place, supply, clock,
reset and test the block. Ports, registers and stream formats are in the Matapedia-FRC interface
specification. All coordinates are in um from the block's lower-left corner.

Release 1.4.1
-------------

Release 1.4.1 keeps the outline, pins, LEF abstract (the very file of 1.0), power grid, register
map and both grades of 1.4, with a new layout of mended RTL. An integrator sees three changes. A
flagged tile's records wait for its whole window on ``lsi``, however slowly the fabric sends it,
where 1.4 could score it against rows that had not arrived. A core reset, a PLL disable or a
lock loss no longer loses an event just before it from TILE_COUNT, FLAG_COUNT or RESTART_COUNT.
The PLL's enable pin is held low from the assertion of ``ring_rst_n`` and rises one ring cycle
after PLL_CTRL.enable is set, so its mult never changes while the pin is high (interface
specification, sections Registers and Clock and PLL). The models, netlist, SDC and SPEF of the
views are new.

Release 1.4
-----------

Release 1.4 adds a second speed grade. The one layout is built at the 1350 MHz grade's core
period and signed off at both grades, so a chip can take the block at either core clock with
the same views, outline and pins.

.. list-table::
   :header-rows: 1

   * - grade
     - PLL ``mult``
     - core period
     - PLL_CTRL write to start the core
   * - 1188 MHz
     - 44
     - 841.75 ps
     - 0x2C01
   * - 1350 MHz
     - 50
     - 740.74 ps
     - 0x3201

The PLL's data sheet must cover ``mult`` 44 and 50 from the 27 MHz reference. Only these two
are rated and signed off; other values are outside the rated clocks. The PLL views of the
project model any ``mult`` from 1 to 63 and carry no arc that depends on it, so the block's
timing at a grade follows only from the core period in the functional constraints.

The fabric, ring, test and reference clocks, every port budget, the register map and the pins
do not change. A tile takes a few more core cycles at 1350 MHz, because the fabric stays at
1.0 GHz (1,894 cycles a tile and 2,885 of latency on the workload, against 1,849 and 2,840 at
1188 MHz), and both grades keep the specification's limits of 2,048 and 3,400 cycles. The
configuration registers PEAK_RATIO, AGREE_TOL, BLEND_SHIFT and PEAK_FLOOR reach the core one
core cycle after the ring register takes a write, through copies on ``core_clk`` (interface
specification, section Registers). They stay static while tiles are in flight, as before.

The hand-off views hold one set of Liberty models for both grades, since the models carry no
clock period, and the views' build checks that the slow model written under the 1350 MHz
constraints equals the one written under the 1188 MHz ones. Each grade has its own hand-off
SDC: ``matapedia_frc.sdc`` at 841.75 ps and ``matapedia_frc_1350.sdc`` at 740.74 ps, which
differ only in the core period and the four crossing bounds of one core period.

Release 1.3
-----------

Release 1.3 keeps the function, outline, pins, power grid and PLL place of 1.2 and takes power
and area back (record Release 1.3 layout). Each memory clock pin now has a clock gate inside the
block, and in ``shift`` the memories are not clocked, so scan shifting leaves their contents as
they were. Synthesis gates 3,401 register bits behind 231 clock gates, whose test enable is
``test_se``, so ``shift`` still clocks every scan register. The ports, their budgets and the
register map do not change. The abstract is the very file of 1.0 and 1.2, and the models, the
netlist and the SDC are new. They come from ``make signoff SIGNOFF_FLAGS=--record`` in a clean
checkout of commit c1a70ea, and the integrator's try was repeated on them (Integration try of the
hand-off views, section Fifth try). Figures below that come from a try are those of 1.3 unless
the text compares them with an earlier release.

Release 1.2
-----------

Release 1.2 carries the function of release 1.1, so the register map holds PEAK_FLOOR at ring
address 0x06 (RW, reset 0, field ``[14:0]``), which 1.1 added. Tiles whose first peak lies below
the floor are not flagged, and at the reset value the block behaves as release 1.0. Like the
other configuration registers, PEAK_FLOOR may be written only while no tile is in flight.

Release 1.2 was laid out afresh from the sources with the outline, pins, power grid and clock
plan of 1.0. Its abstract is byte for byte that of 1.0, and no pin moved, so a chip floorplan for
1.0 takes 1.2 as it is. The models, the netlist and the timing figures are new. A figure that
was not measured again on 1.2 or 1.3 names the release it comes from.

Outline
-------

The die is a 267.354 x 178.2 um box less its upper-right corner. The lower band spans the full
width up to y = 98.01, and the upper arm spans x = 0 to 160.434 above it. That leaves a notch of
106.92 x 80.19 um for the interpolator. The L covers 39,069 um2, and the core lies 1.08 um
inside the die edge.

The PLL (35 x 35 um) is placed in the bottom-right corner at (231.216, 1.104). Its 5 um keep-out
is the box from (226.216, 1.08) to (266.274, 41.104). The block routes signals on M1 to M7 and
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
section Placement and routing). Every later try, the one on the 1.3 views included, saw the
same. Cells and macros in the notch must be placed and fixed by hand. An overlap report against
the block should be judged by the obstructions.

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
     - x = 140.076 to 153.996
   * - notch wall (x = 160.434)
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
     - ``ref_clk``, 1.9 um left of the PLL keep-out
     - x = 224.316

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
     - (247.32, 18.604), over the PLL, 1.4 um left of its middle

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
     - 104.2 mW at TT, the PLL's 2.5 mW included
     - 2.5 mW, the PLL's assumed figure
     - sign-off power check on the workload run (the 1.3 record run of Hand-off figures)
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
For a 20 ps edge at the pin the views of release 1.3 give these latencies to the earliest and
the latest register (Integration try of the hand-off views, section Fifth try):

.. list-table::
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``fab_clk``
     - 206 to 261
     - 154 to 202
     - 125 to 168
   * - ``ring_clk``
     - 201 to 213
     - 152 to 161
     - 124 to 131

Against release 1.2 the earliest ``fab_clk`` arc comes 7 ps earlier at SS and the latest 30 ps
later (213 to 231 ps in 1.2), so the spread grew from 18 to 55 ps. In flat timing the earliest
``fab_clk`` clock pin is the read clock of the ``spo`` register file, 36 ps ahead of the first
flop at SS, so the earliest arc most likely stands for that pin. The port registers lie at the
latest arc. The record run's sign-off clock check puts the mean of the 413 ``fab_clk`` port
registers at 260.9 ps at SS. The ``ring_clk`` latencies are 15 to 16 ps later than the 1.2
figures of 185 to 198 ps at SS, which the ring's 5 ns budgets leave room for.

A chip tree should bring its registers at the ports to the latest arc, because the port budgets
count from the block's port registers. OpenROAD's tree builder reads these arcs. In the
integration try on the 1.3 views it delayed a top flop on ``fab_clk`` to 10.0, 28.1 and 22.4 ps
before the block's port registers at SS, TT and FF, taken as the pin's arrival plus the latest
arc. It adds whole delay buffers, 6, 6 and 7 there, so check the balance that the tree
reaches.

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

In the integration try on the 1.3 views the slow model left ``lsi_tdata[0]`` 224.4 ps of its
500 ps budget, against 84.6 ps on the 1.2 views (Integration try of the hand-off views, section
Fifth try). The margin is set by hold buffers, not by the clock. Each bit runs from its pin
through a port buffer and the enable mux (an ``AO32x1``) into its port register
``u_lsi_fifo.beat_word[b]``. At SS these take 70 to 83 ps with their wires, and the hold repair
has added two to eight buffers to every bit, another 83 to 236 ps. The 128 port registers are
clocked within 4.3 ps of each other at SS, so the clock side hardly differs between bits.

The buffers answer the hold checks of ``bypass`` and ``shift``. There the port budgets count
from the mean ``test_clk`` arrival over every register, which the core domain sets, while the
fabric registers hang on the test clock's fabric root. In release 1.0 that root came 65.5 ps
later at FF, and with the repair's 10 ps margin the bits needed 53 to 63 ps of added delay at FF
in ``shift``, against 7 to 17 ps in ``func``. These test-mode figures come from the router's
timing of the release 1.0 database and were not measured again. Release 1.3 balances the test
clock roots again after routing and takes out the hold cells that no check needs (record Release
1.3 layout, section Test clock and hold cells). A bit now carries 4.8 added buffers on average,
against 6.6 in 1.2. Which of the two steps removed them was not traced. The added buffers' delay
at SS is what the port loses, so the bits order by their count of added buffers:

.. list-table::
   :header-rows: 1

   * - added buffers
     - bits
     - margin left by the slow model (ps)
   * - 2
     - 2
     - 286.4 to 287.9
   * - 3
     - 7
     - 258.6 to 288.5
   * - 4
     - 45
     - 218.4 to 272.0
   * - 5 (bit 0)
     - 46
     - 187.8 to 232.4
   * - 6
     - 10
     - 150.5 to 202.0
   * - 7
     - 8
     - 142.3 to 146.6
   * - 8
     - 4
     - 138.8 to 150.6

Bit 0 is not the worst bit. Its pin-to-register delay is 231.4 ps at SS, 157.0 ps of it in its
five added buffers, and the model leaves it 224.4 ps at the try's edges (20 ps on the clock,
43.1 ps on the data). The worst bit is ``lsi_tdata[11]`` with 138.8 ps, whose eight added
buffers take 235.1 ps of 315.5 ps, and the mean over the bus is 231.8 ps. Thirteen bits keep
less than 151 ps (bits 6, 10, 11, 28, 35, 36, 40, 47, 49, 52, 53, 82 and 94), and every other
bit keeps at least 187.8 ps. In release 1.2 the repair gave five to eight buffers a bit, the
worst bit kept 76.0 ps and the mean was 114.6 ps. The delays come from flat timing of the 1.3
netlist with the sign-off extraction at SS, and the margins from the 1.3 slow model. The
bits ``lsi_tdata[127:122]`` are not read and have no arcs.

.. list-table:: Margin of each ``lsi_tdata`` bit left by the 1.3 slow model
   :header-rows: 1

   * - bits
     - margin (ps), from the lowest bit up
   * - 0 to 7
     - 224.4, 265.5, 224.7, 223.0, 220.3, 223.6, 143.0, 187.8
   * - 8 to 15
     - 220.6, 261.3, 142.1, 138.8, 217.7, 201.3, 199.4, 197.6
   * - 16 to 23
     - 200.5, 200.3, 268.4, 198.1, 286.4, 260.6, 200.7, 287.9
   * - 24 to 31
     - 228.0, 225.7, 225.0, 224.6, 142.3, 220.8, 222.5, 227.4
   * - 32 to 39
     - 226.1, 227.9, 201.8, 146.6, 143.5, 227.5, 226.8, 225.9
   * - 40 to 47
     - 144.3, 227.3, 227.0, 225.1, 228.6, 227.2, 266.8, 143.8
   * - 48 to 55
     - 270.7, 145.3, 270.4, 267.1, 143.8, 145.0, 269.3, 268.8
   * - 56 to 63
     - 268.4, 270.2, 269.3, 271.6, 266.8, 271.6, 269.9, 269.1
   * - 64 to 71
     - 272.0, 268.5, 271.5, 270.1, 269.6, 271.9, 271.2, 267.7
   * - 72 to 79
     - 218.4, 270.8, 268.2, 270.9, 227.9, 270.7, 268.8, 265.6
   * - 80 to 87
     - 269.1, 268.3, 150.5, 268.0, 268.6, 268.6, 265.2, 280.1
   * - 88 to 95
     - 192.6, 226.8, 268.8, 263.7, 223.4, 197.2, 150.6, 197.8
   * - 96 to 103
     - 223.8, 224.6, 223.7, 202.0, 226.3, 258.6, 224.4, 287.1
   * - 104 to 111
     - 200.3, 231.2, 223.9, 260.0, 203.5, 220.1, 201.5, 288.5
   * - 112 to 119
     - 227.6, 263.6, 262.2, 271.1, 232.4, 203.8, 204.6, 266.8
   * - 120 to 121
     - 267.4, 234.6

A larger margin would have to come from the test modes' budgets or the test clock's balance, not
from placement. In release 1.0 the functional mode alone needed one or two buffers a bit.

Resets
------

All three resets are active low, asserted asynchronously, and released through a synchronizer in
their own domain. The registers behind the synchronizers reset synchronously, so each register
takes its reset value only on a clock edge of its domain. Hold every reset low from power-up
with ``fab_clk`` and ``ring_clk`` running. ``ring_clk`` matters most, because the PLL_CTRL
register holds its power-up value until the first ``ring_clk`` edges under ``ring_rst_n``. The
PLL's enable pin is held low from the moment ``ring_rst_n`` is low, so the PLL does not start
from that value. ``fab_rst_n`` must stay low for at least three ``fab_clk`` cycles, or the
fabric can take a record of the tile that the reset drops.

The resets can be released in any order. The ring node takes words from the third ``ring_clk``
cycle after ``ring_rst_n`` rises. The core runs only once the PLL is enabled and locked, and every
port stays closed until each FIFO has been flushed with the core clock running. Software brings
the block up over the register ring:

#. Release ``ring_rst_n``, ``fab_rst_n`` and ``core_rst_n``.
#. Write PEAK_RATIO, AGREE_TOL and BLEND_SHIFT if the defaults do not suit.
#. Write PLL_CTRL = 0x2C01 (mult 44, enable) for 1188 MHz, or 0x3201 (mult 50) for 1350 MHz.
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
``test_se`` as scan enable. In release 1.3 they hold 11,607 registers, as in 1.2. The flow
stitches them by location after the first global placement, keeps the registers behind one clock
gate next to each other, and writes the chain list beside its database (``scan_chains.txt``),
which the scan shift check reads. The 15 PEAK_FLOOR registers are on chain 7 with the other
``ring_clk`` registers. The lengths are those of the list that the record run at c1a70ea wrote,
the same as in 1.2:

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

This table holds the figures of the last recorded layout, release 1.4.1, and is replaced with
each sign-off run. The layout, the views and the figures come from ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_FULL_THREADS=8`` at commit e1cdb81 (DEF SHA-256
``a5215dbbed88``), which signed the one layout off under both grades' configurations. That run
passed sign-off under both and every own check.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - 1188 MHz
     - 1350 MHz
     - check
   * - cells and signal wires in or over the PLL keep-out
     - none
     - none
     - the same layout
     - own check ``keep_out``
   * - ``VDD_PLL`` static drop at 2.5 mW
     - at most 2%
     - 0.09% (own check), 0.11% in sign-off's ir check
     - 0.11% in sign-off's ir check
     - own check ``pll_rail_drop``, sign-off ir check
   * - ``ref_clk`` transition at the PLL pin, at every corner
     - at most 40 ps
     - 17.5 ps at SS, 11.1 ps at TT, 8.1 ps at FF (extracted)
     - the same layout
     - own check ``ref_clk_transition``
   * - ``core_clk`` skew at SS, registers and memory clock pins
     - at most 40 ps
     - 29.8 ps
     - 29.8 ps
     - own check ``clock_tree``
   * - worst setup and hold slack over every mode and corner
     - at least 0
     - 67.9 ps setup (``func`` at SS), 4.3 ps hold (``func`` and ``bypass`` at FF)
     - 18.1 ps setup (``func`` at SS), 4.3 ps hold
     - sign-off slack check
   * - static drop on ``VDD`` and ``VSS``
     - at most 3%
     - 0.73% and 2.08%
     - 0.83% and 2.09%, with the grade's memory powers
     - sign-off ir check

Each synchronizer's first stage has time to resolve beyond its timed path to the second stage.
As the setup slack of that path at SS, with the derates and uncertainty of sign-off, it is:

.. list-table::
   :header-rows: 1

   * - synchronizers
     - count
     - 1188 MHz
     - 1350 MHz
   * - on ``core_clk`` (FIFO pointers, flush, lock and reset chains)
     - 34
     - 677.8 to 710.7 ps
     - 576.8 to 609.7 ps
   * - on ``fab_clk``
     - 43
     - 709.4 to 867.8 ps
     - the same
   * - on ``ring_clk``
     - 12
     - 9,400.9 to 9,589.8 ps
     - the same

Hand-off views
--------------

``make views`` writes the views of release 1.3 into ``build/flow/views`` from the final
database.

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
     - ``matapedia_frc.sdc``, ``matapedia_frc_1350.sdc``
     - functional constraints at each grade, for the netlist

The views have these limits:

* The SRAMs and register files have a typical Liberty view only, which every corner uses with a
  10% derate. Timing and power through them are estimates.
* Only the functional mode is modelled. The model writer drops exceptions given with ``-to``, so
  the models time ``test_so`` like a functional output, which the chip can ignore.
* The models map ``VDD_PLL`` to the corner's core voltage, although the PLL supply is 0.7 V at
  every corner.
* At the ports the models are more optimistic than flat timing of the netlist. In the integration
  try on the 1.3 views they gave up to 44.8 ps more setup margin, the most on inputs, and up to
  51.2 ps more hold margin, the most on outputs, both at SS with the sign-off extraction (48.7 and
  46.9 ps with the views' SPEF). On the 1.2 views the figures were 15 and 44 ps. Time the port
  paths on the netlist and SPEF, or keep 60 ps of margin beyond what the models give, on setup as
  well as on hold.
* The hand-off SDC counts its port delays from the clock pin of one register inside the block
  for each clock, so it works with the netlist only, not with the models. It carries the derates
  of the functional constraints (5% on every delay, 10% on the memories) but no port drivers. In
  the integration try on the 1.3 views, flat timing with it and the sign-off extraction gave the
  record run's worst slacks in ``func`` exactly, 27.2 ps setup at SS and 4.9 ps hold at FF, both
  inside the block. On inputs it is a little optimistic, for example by 11.7 ps of setup slack on
  ``spo_tready`` at TT (169.3 against sign-off's 157.6 ps).
* The netlist instantiates the PLL, whose LEF and Liberty are not in the views folder. The
  project writes them from the PLL's figures in the specification, and they stand in for the
  analog team's views until those arrive. The memories' views come from the kit.
* The static drop of 0.82% on ``VDD`` and 2.06% on ``VSS`` is the block's own, with ideal
  supplies at the bumps (Hand-off figures). The chip's grid above the bumps must fit within what
  is left of the chip's budget.
