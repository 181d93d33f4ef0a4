Integration try of the hand-off views
=====================================

We read the hand-off views as a chip integrator would, in fresh OpenROAD sessions outside the
team's flow, placed the block as a macro in a small top and timed one input and one output port
against their budgets. The first try read the views of the recorded layout (First routed block
and first whole sign-off run, section Recorded run). The try was repeated on later views, and
since the fifth try its scripts stand in ``runs/integration_try/``.

What was read
-------------

.. list-table::
   :header-rows: 1

   * - file in ``build/flow/views``
     - bytes
     - SHA-256, first 12 digits
   * - ``matapedia_frc.lef``
     - 57,710
     - ``9a749df2a24b``
   * - ``matapedia_frc_slow.lib``
     - 885,201
     - ``21ffce7dfea1``
   * - ``matapedia_frc_typical.lib``
     - 851,084
     - ``4cbcf4b43e21``
   * - ``matapedia_frc_fast.lib``
     - 853,277
     - ``672a7b16e2c0``
   * - ``matapedia_frc.v``
     - 9,258,599
     - ``811de706b750``
   * - ``matapedia_frc.sdc``
     - 121,625
     - ``16344f39984a``
   * - ``matapedia_frc.gds``
     - 100,869,602
     - not read
   * - ``matapedia_frc_{slow,typical,fast}.spef``
     - 72,067,260 each
     - read by the flat timing only

Each corner had one ``openroad`` session (OpenROAD 26Q2). It read the kit's technology LEF
(``asap7_tech_1x_201209.lef``), the R, L and SL cell LEFs (``asap7sc7p5t_28_*_1x_220121a.lef``),
the block's LEF, the corner's RVT cell Liberty and the block's Liberty of that corner. The top,
``frc_try_top``, holds the block as ``u_frc`` and two ``DFFHQNx1_ASAP7_75t_R`` flops:
``u_lsi_flop`` drives ``lsi_tdata[0]`` from a top port, and ``u_vec_flop`` takes ``vec_data[0]``
to a top port. ``fab_clk`` feeds the block and ``u_lsi_flop``. ``u_vec_flop`` is placed in the
notch beside the wall pin and takes the clock from a port of its own above the notch, as the
interpolator would. ``fab_rst_n``, ``test_mode`` and ``test_se`` are top ports too, and every
other block pin is left open.

The die is 313.2 x 216.0 um with the block's origin at (21.6, 17.28). Each session placed the
block fixed, placed the ports and flops, legalized, built the top's tree on ``fab_clk``, routed
globally and timed on the global routes. The SS session then ran detailed routing. For
comparison, ``sta`` (OpenSTA 3.1.0) timed the same two ports flat at each corner, from the
netlist, the corner's SPEF and the hand-off SDC, with the kit's cells of all three flavours, the
kit's memory views and the project's PLL view. The whole try took 6 minutes::

   run_try.sh build/flow/views OUT_DIR

The files
---------

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - all ten files present and not empty
     - pass
   * - signal pins of the LEF, the netlist and the three models
     - pass, the same 333 names and directions in all five
   * - each model's corner
     - pass, SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
   * - M5 and M6 pins on the kit's tracks
     - fail, ``fab_rst_n`` at y = 57.912 lies between the M6 tracks at 57.872 and 57.936
   * - supply pins
     - ``VDD`` in 61 shapes, ``VSS`` in 53 and ``VDD_PLL`` in 3, all on M9
   * - hand-off SDC
     - 638 references to internal pins, the port delays' reference register among them
   * - SPEF
     - the three files are identical

The models map ``VDD_PLL`` to 0.63, 0.70 and 0.77 V. The LEF gives no symmetry, and no pin is
marked as a clock, which did not stop the tree builder, since it takes clocks from the
constraints.

Placement and routing
---------------------

The placed block blocks its whole bounding box for the placer. Legalization moved the notch flop
out of the notch to the top edge of the box, and the placement check reported it as an overlap
once it had been fixed back in the notch by hand::

   TRY notch_placement FAIL u_vec_flop after legalization at 185.814 195.48, wanted at 185.76 146.88 in the notch
   [WARNING DPL-0005] Overlap check failed (1).
   [ERROR DPL-0033] detailed placement checks failed.

The global router reported one overflow at every corner, on the ``vec_data[0]`` net. With this
origin the global routing cell of the wall pin lies just inside the block, where every layer is
blocked. The detailed router reached the pin all the same.

The detailed router stopped on ``fab_rst_n``, whose pin is off the track grid::

   [ERROR DRT-0073] No access point for u_frc/fab_rst_n (matapedia_frc).

A second SS session with ``fab_rst_n`` left off its net routed everything else, the notch wall pin
and the flop in the notch included::

   without fab_rst_n : TRY pin_access PASS block pins that the router can't reach: none
   without fab_rst_n : TRY detailed_route PASS 0 violations, unrouted: none

The pin comes from the floorplan's pin script, which places ``fab_clk`` and ``fab_rst_n`` 1.0 um
apart where every other pin keeps to the track pitch. Inside the block the router reached it
from M7, so only the top sees the problem.

Clock tree
----------

The models give each clock's insertion delay as clock tree path arcs to the earliest and the
latest register. At a 20 ps edge on the pin they read:

.. list-table::
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``fab_clk``
     - 224.6 to 249.3
     - 171.1 to 189.4
     - 139.4 to 156.5
   * - ``ring_clk``
     - 177.1 to 188.4
     - 133.2 to 141.4
     - 108.1 to 114.8

The tree builder read the block's internal latency from the clock tree path arcs of the model
and put delay buffers before ``u_lsi_flop`` (6 at SS, 7 at TT and FF). The flop's clock then
arrived close to the block's port registers, taken as the block pin's arrival plus the model's
latest internal latency:

.. list-table::
   :header-rows: 1

   * - corner
     - ``u_frc/fab_clk`` (ps)
     - internal latency (ps)
     - block's port registers (ps)
     - ``u_lsi_flop/CLK`` (ps)
   * - SS
     - 100.2
     - 248.3
     - 348.5
     - 325.0
   * - TT
     - 67.7
     - 187.2
     - 254.9
     - 245.6
   * - FF
     - 49.5
     - 154.2
     - 203.7
     - 182.9

Budgets
-------

With ideal clocks the timer takes the block's internal latency out of the model's arcs, so times
at the block pins count from the block's port registers, as the budgets do. The clock edge at
the block pin was set to 20 ps, with the block's own uncertainties (30 ps setup, 8 ps hold). Each
path was split at the block pin. The block's margin is what its model leaves of the budget, and
the flat margin is the slack of the same port in the flat timing, which applies the budget as a
port delay. At SS the input path read:

.. code-block:: text

            20.0    0.0    0.0 ^ u_lsi_flop/CLK (DFFHQNx1_ASAP7_75t_R)
      1.7   43.1   84.8   84.8 v u_lsi_flop/QN (DFFHQNx1_ASAP7_75t_R)
            43.1    0.3   85.1 v u_frc/lsi_tdata[0] (matapedia_frc)
                         970.0 ^ u_frc/fab_clk (matapedia_frc)
                 -223.4  746.6   macro clock tree delay
                 -193.4  553.2   library setup time
                          553.2   data required time

.. list-table::
   :header-rows: 1

   * - check
     - budget
     - SS model / flat (ps)
     - TT model / flat (ps)
     - FF model / flat (ps)
   * - ``lsi_tdata[0]`` setup
     - 500 ps
     - 53.2 / 39.8
     - 201.4 / 186.3
     - 281.5 / 264.8
   * - ``lsi_tdata[0]`` hold
     - 0
     - 291.8 / 244.6
     - 193.9 / 164.5
     - 134.3 / 112.2
   * - ``vec_data[0]`` setup
     - 400 ps
     - 406.4 / 381.2
     - 461.8 / 448.1
     - 494.7 / 486.1
   * - ``vec_data[0]`` hold
     - 0
     - 158.4 / 154.4
     - 104.5 / 98.4
     - 74.0 / 66.0

Every budget holds, by both measures. The models are always the more optimistic, by 9 to 25 ps
on setup, 4 to 8 ps on output hold and 22 to 47 ps on input hold. For setup the timer counts the
input budget from the block's earliest internal latency (223.4 ps at SS), and for hold from its
latest (248.3 ps). The flat timing counts them from the reference register's late arrival
(246.8 ps) and early arrival (209.4 ps). That accounts for 39 of the 47 ps at SS on input hold.

The top's own shares were small. ``u_lsi_flop`` reached the pin 85.1, 57.4 and 41.5 ps after the
edge against 500 ps, and the wire from the wall pin to ``u_vec_flop`` with its setup took 17.5,
9.5 and 5.4 ps against 400 ps.

With the clocks propagated through the top's tree, the two paths kept these slacks:

.. list-table::
   :header-rows: 1

   * - path
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``u_lsi_flop`` to ``lsi_tdata[0]``, setup
     - 468.2
     - 636.3
     - 745.3
   * - ``u_lsi_flop`` to ``lsi_tdata[0]``, hold
     - 340.1
     - 234.3
     - 148.2
   * - ``vec_data[0]`` to ``u_vec_flop``, setup
     - 495.0
     - 634.7
     - 712.3
   * - ``vec_data[0]`` to ``u_vec_flop``, hold
     - 394.0
     - 280.4
     - 216.1

The flat timing's worst slacks over the whole block, with the hand-off SDC, were 21.3 ps setup at
SS and 12.7 ps hold at FF. The recorded sign-off run reported 17.8 ps setup with port drivers,
which the hand-off SDC lacks.

What failed
-----------

* ``fab_rst_n`` can't be reached by the detailed router, because its pin is off the M6 tracks.
* The placer does not keep cells in the notch, since the abstract is a box. Cells there have to
  be fixed by hand, and the placement check then reports them as overlaps.
* The global router counts the wall pin's cell as full with this origin.
* The hand-off SDC works only with the netlist, because its port delays refer to a register
  inside the block.
* The PLL's LEF and Liberty are not in the views folder, so the flat timing took them from the
  repository.

The try's checks were seen to fail on bad inputs. With the setup arcs of
``lsi_tdata[0]`` in the SS model raised by 400 ps, the budget split read
``TRY input_setup_block FAIL lsi_tdata[0] needed by 153.2 ps after the edge, so 500 ps leaves
-346.8 ps``. A views folder without the fast model gave ``TRY files: FAIL 9 of 10``, and a PATH
without OpenROAD gave ``TRY tools FAIL openroad not found``.

OpenROAD crashed (segmentation fault in ``sta::Path::minMax``) when the script kept a path
object from one timing search across a later one. The script now reads each path's times at
once.

Not checked
-----------

Only four of the block's signal pins were connected and only two port paths timed. The top had no
power grid, so the supply pins and bumps were not connected, and its timing rests on global
routing estimates, not on extraction. The GDS was not merged into a top, and neither DRC nor LVS
ran on the top. The test modes, the other clocks and the hand-off SDC at the top were not tried.

Second try, on the views of commit ecd9e99
------------------------------------------

The same script ran once more on the views that ``make signoff`` wrote at commit ecd9e99 (the
grid of one M8 mesh, record Power grid closure), with the same top, origin and two ports. It took
7 minutes.

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
   * - ``lsi_tdata[0]``: the block needs the data by (budget 500 ps)
     - 678.3 ps
     - 781.0 ps
     - 837.8 ps
   * - ``lsi_tdata[0]``: held until, against a hold budget of 0
     - -199.6 ps
     - -128.1 ps
     - -88.2 ps
   * - ``vec_data[0]``: valid after the edge (budget 400 ps)
     - 174.2 ps
     - 115.4 ps
     - 82.6 ps
   * - ``vec_data[0]``: earliest change, against 0 plus 8 ps
     - 174.1 ps
     - 119.5 ps
     - 88.0 ps
   * - flat timing from the netlist and SPEF: input setup, input hold slack
     - 163.9, 157.2 ps
     - 266.7, 100.4 ps
     - 322.4, 67.8 ps

Every pin is on its track now (``TRY tracks: PASS``), and the SS session's detailed router
reached every block pin and finished with no violation:

.. code-block:: text

   TRY pin_access PASS block pins that the router can't reach: none
   TRY detailed_route PASS 0 violations, unrouted: none

The one step that failed at each corner is the notch flop, which the legalizer still moves out
of the notch (``TRY notch_placement FAIL``), because the placer takes the abstract as a box.
Everything under Not checked above still holds for this try.

Third try, on the views of the release layout
---------------------------------------------

The tree step's new balancing (record Clock tree balance) changed the layout once more, so the
script ran again on the views that ``make signoff`` wrote from it (commit f8bc491):

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
   * - ``lsi_tdata[0]``: the block needs the data by (budget 500 ps)
     - 584.5 ps
     - 722.0 ps
     - 797.3 ps
   * - ``lsi_tdata[0]``: held until, against a hold budget of 0
     - -268.9 ps
     - -176.0 ps
     - -121.1 ps
   * - ``vec_data[0]``: valid after the edge (budget 400 ps)
     - 182.6 ps
     - 122.6 ps
     - 88.5 ps
   * - ``vec_data[0]``: earliest change, against 0 plus 8 ps
     - 182.4 ps
     - 125.0 ps
     - 92.4 ps
   * - flat timing from the netlist and SPEF: input setup, input hold slack
     - 71.6, 226.5 ps
     - 208.4, 149.1 ps
     - 283.1, 101.4 ps

Every budget held. The input at SS keeps 84.5 ps of its 500 ps budget, against 178.3 ps in the
second try; the tree changed on this path, and the difference was not traced further. Pins on
their tracks and the top's detailed route passed as in the second try, and the notch flop
failed placement in the same way.

Fourth try, on the release 1.2 views
------------------------------------

Release 1.2 was laid out afresh from the sources on the outline, pins, grid and clock plan of
1.0. A first 1.2 layout sized its outline from the netlist and came out one site wider, with
``ref_clk`` one track to the right. It was replaced by a layout that holds the released outline.
This try reads the views of the replacement, which
``make signoff SIGNOFF_FLAGS='--release --record'`` wrote in a clean checkout of commit d503e59.

The scripts of the earlier tries were lost, so we wrote them again from the description above,
with the same top, origin, flops and steps. They also time every budgeted port now, on the
models and flat, not only ``lsi_tdata[0]`` and ``vec_data[0]``. Before using them we ran them on
the 1.0 views of the third try (same SHA-256). They gave the third try's two ports to within
2.3 ps and its flat worst slacks exactly (16.1 ps setup at SS, 10.3 ps hold at FF).

In that run the sign-off command stopped at its start, since a release run compares its figures
with the record and may not also write it. It was run again in the same checkout with
``SIGNOFF_FLAGS=--record``, which left the views as they were (same SHA-256) and wrote the
sign-off extraction. Flat timing read that extraction, one file per corner, and a second run read
the views' SPEF, as the third try did. A run took 5 to 6 minutes on three threads::

   run_try.sh build/flow/views OUT_DIR build/signoff/full/parasitics

.. list-table::
   :header-rows: 1

   * - file in ``build/flow/views``
     - bytes
     - SHA-256, first 12 digits
   * - ``matapedia_frc.lef``
     - 110,997
     - ``2968656bad05``
   * - ``matapedia_frc_slow.lib``
     - 867,200
     - ``60c20da77c07``
   * - ``matapedia_frc_typical.lib``
     - 843,917
     - ``2544a4c77600``
   * - ``matapedia_frc_fast.lib``
     - 845,662
     - ``0fcd78a93895``
   * - ``matapedia_frc.v``
     - 9,357,340
     - ``9ab0a1858933``
   * - ``matapedia_frc.sdc``
     - 118,100
     - ``70a7f3ca4899``
   * - ``matapedia_frc.gds``
     - 114,516,648
     - not read
   * - ``matapedia_frc_{slow,typical,fast}.spef``
     - 73,070,365 each
     - identical, used only for the second flat run

Every file check passed. All ten files are there, and the LEF, the netlist and the three models
carry the same 333 signal pins with the same directions. The models are SS 0.63 V 100 C,
TT 0.70 V 25 C and FF 0.77 V 0 C. Every M5 and M6 pin lies on the kit's tracks at the try's
origin. ``VDD`` has 755 shapes, ``VSS`` 558 and ``VDD_PLL`` 3, all on M9. The SDC still refers
to 638 internal pins. The sign-off extraction is one file repeated for the three corners, like
the views' SPEF.

The LEF is the very file of release 1.0, with the same SHA-256. The box is 267.354 x 178.2 um,
the notch wall is at x = 160.434, and we compared the 333 signal pins with those of the 1.0 DEF
one by one: none moved. The models, the netlist and the SDC are new.

The top behaved as in the third try. The legalizer moved the notch flop to the top edge of the
box (``TRY notch_placement FAIL``, then ``DPL-0033`` once it was fixed back by hand). Global
routing had no overflow, and the SS session routed in detail:

.. code-block:: text

   TRY global_route PASS overflow on no net
   TRY pin_access PASS block pins that the router can't reach: none
   TRY detailed_route PASS 0 violations, unrouted: none

The clock tree path arcs, read at a 20 ps edge on the pin (rise, earliest to latest register),
end up to 7 ps earlier on ``fab_clk`` and are 6 to 9 ps later on ``ring_clk``, which now also
carries the 15 PEAK_FLOOR registers:

.. list-table::
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``fab_clk``, 1.2
     - 213.1 to 231.2
     - 161.0 to 175.0
     - 131.4 to 142.9
   * - ``fab_clk``, 1.0
     - 215.3 to 238.2
     - 160.5 to 177.9
     - 128.7 to 143.7
   * - ``ring_clk``, 1.2
     - 184.8 to 198.4
     - 139.5 to 150.7
     - 112.9 to 123.3
   * - ``ring_clk``, 1.0
     - 176.1 to 192.6
     - 130.7 to 143.1
     - 104.5 to 114.9

With propagated clocks, ``u_frc/fab_clk`` was reached at 69.7, 52.2 and 41.2 ps, and the model
added 230.3, 172.8 and 140.7 ps of internal latency. The tree builder put 5 delay buffers before
``u_lsi_flop`` at SS and 6 at TT and FF (10 and 11 tree buffers in all), so its clock came 39.8,
18.4 and 24.5 ps before the block's port registers. On the 1.0 views it used 6 at every corner
and came 16.8, 21.3 and 25.3 ps before. The block's SS latency fell by 7 ps, so 6 buffers would
have brought the flop to about 10 ps before them at SS. Why the builder chose 5 was not traced.

The two ports of the earlier tries, timed in the top with ideal clocks:

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
   * - ``lsi_tdata[0]``: the block needs the data by (budget 500 ps)
     - 585.7 ps
     - 723.5 ps
     - 797.6 ps
   * - ``lsi_tdata[0]``: held until, against a hold budget of 0
     - -254.3 ps
     - -169.3 ps
     - -116.9 ps
   * - ``vec_data[0]``: valid after the edge (budget 400 ps)
     - 209.5 ps
     - 139.6 ps
     - 99.6 ps
   * - ``vec_data[0]``: earliest change, against 0 plus 8 ps
     - 207.0 ps
     - 139.7 ps
     - 101.0 ps
   * - flat timing from the netlist and SPEF: input setup, input hold slack
     - 73.8, 216.1 ps
     - 211.2, 144.1 ps
     - 286.3, 98.0 ps

For every port we put the model alone in a wrapper, with ideal clocks at a 20 ps edge, the
block's uncertainties, the data edge that ``u_lsi_flop`` gives at the pin (43.2, 27.5 and
19.5 ps), 4 fF on each output and the budgets of the integration notes as port delays. The
margin is then the slack. Of the 308 budgeted ports, 301 have arcs. The other seven are the spare
bits ``lsi_tdata[127:122]``, which are not read, and ``spo_tdata[63]``, which is tied low. Every
timed port holds its budget at every corner. The worst port of each group, as setup / hold
margin in ps, with the flat slack of the same group (setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - ports
     - SS model
     - TT model
     - FF model
     - flat SS setup, FF hold
   * - ``lsi_tdata`` (122 timed)
     - 75.9 / 189.9
     - 215.2 / 123.0
     - 290.8 / 83.8
     - 66.2, 62.5
   * - ``lsi_tvalid``
     - 49.2 / 166.4
     - 184.9 / 112.2
     - 259.7 / 84.2
     - 35.1, 64.3
   * - ``lsi_tlast``
     - 91.1 / 238.9
     - 216.7 / 161.0
     - 281.8 / 114.7
     - 81.5, 93.5
   * - ``lsi_tuser``
     - 84.1 / 197.1
     - 220.3 / 130.0
     - 294.2 / 89.1
     - 73.7, 67.9
   * - ``lsi_tready``
     - 252.2 / 193.0
     - 329.6 / 127.6
     - 372.2 / 88.9
     - 240.1, 80.8
   * - ``spo_tdata`` (63 timed)
     - 254.6 / 183.6
     - 328.8 / 120.9
     - 370.0 / 85.0
     - 246.1, 77.2
   * - ``spo_tvalid, spo_tlast``
     - 230.8 / 214.4
     - 312.8 / 141.0
     - 358.5 / 99.7
     - 220.9, 90.2
   * - ``spo_tready``
     - 51.3 / 163.1
     - 180.1 / 112.6
     - 241.7 / 85.7
     - 36.4, 68.6
   * - ``cand_data`` (28 timed)
     - 130.4 / 177.3
     - 266.1 / 113.0
     - 340.1 / 77.4
     - 119.3, 56.2
   * - ``cand_valid``
     - 45.6 / 151.7
     - 203.3 / 104.1
     - 290.0 / 79.4
     - 36.5, 59.0
   * - ``cand_ready``
     - 313.0 / 196.7
     - 382.6 / 129.2
     - 422.5 / 90.4
     - 304.9, 80.7
   * - ``vec_data`` (40 timed)
     - 335.9 / 186.7
     - 415.5 / 123.4
     - 459.9 / 86.7
     - 327.1, 77.9
   * - ``vec_valid``
     - 367.2 / 186.0
     - 437.6 / 121.3
     - 476.3 / 84.1
     - 359.7, 74.8
   * - ``vec_ready``
     - 53.6 / 218.9
     - 227.0 / 144.1
     - 318.3 / 93.7
     - 47.0, 71.7
   * - ``ring_in_*``
     - 3533.1 / 205.2
     - 3928.0 / 138.2
     - 4145.0 / 99.0
     - 3541.5, 81.5
   * - ``ring_out_*``
     - 4484.3 / 169.5
     - 4560.2 / 112.7
     - 4601.8 / 80.6
     - 4474.2, 70.1

The slow model leaves ``lsi_tdata[0]`` 84.5 ps of its budget (85.7 ps in the top, with the
flop's own edges), against 84.1 ps on the 1.0 views and 84.5 ps in the third try. The bus as a
whole gained. Its worst bit is now ``lsi_tdata[7]`` with 75.9 ps, against 72.2 ps for
``lsi_tdata[104]`` in 1.0, and the mean rose from 109.2 to 114.6 ps. As in 1.0 the bits order by
the buffers that the hold repair added between the pin and the port register (counted on the
flat SS path):

.. list-table::
   :header-rows: 1

   * - added buffers
     - bits
     - margin left by the slow model (ps)
   * - 5
     - 18
     - 156.7 to 172.6
   * - 6
     - 27
     - 117.5 to 169.9
   * - 7 (bit 0)
     - 65
     - 75.9 to 128.9
   * - 8
     - 12
     - 80.4 to 91.4

Bit 0 got seven buffers instead of eight, 262.8 ps at SS of a 339.0 ps pin-to-register path
(261.5 of 339.4 ps in 1.0). ``lsi_tdata[7]`` got seven too, 268.4 ps of 346.3 ps. The added
buffers take 172 to 272 ps per bit, against 183 to 278 ps in 1.0, and no bit got nine.

Flat timing of the whole block with the hand-off SDC gave 27.0 ps worst setup at SS and 10.0 ps
worst hold at FF, and 22.3 and 10.1 ps with the views' SPEF. The sign-off run reported 6.1 ps
setup (``cand_valid`` at SS) and 9.5 ps hold over all modes, with the port drivers and derates
that the hand-off SDC lacks. On the ``fab_clk`` ports the models
give 5 to 15 ps more setup margin and up to 44 ps more hold margin than flat timing, the most on
input hold at SS. On the ring inputs the slow model is up to 11.5 ps the more pessimistic
against the sign-off extraction but not against the views' SPEF, as on the first 1.2 layout, so
the two extractions differ there.

.. list-table:: Third try (1.0) against 1.2, same scripts
   :header-rows: 1

   * - figure
     - 1.0
     - 1.2
   * - abstract
     - 267.354 x 178.2 um, ``2968656bad05``
     - the same file
   * - ``fab_clk`` tree arcs at SS
     - 215.3 to 238.2 ps
     - 213.1 to 231.2 ps
   * - ``ring_clk`` tree arcs at SS
     - 176.1 to 192.6 ps
     - 184.8 to 198.4 ps
   * - delay buffers before ``u_lsi_flop``, SS / TT / FF
     - 6 / 6 / 6
     - 5 / 6 / 6
   * - ``lsi_tdata[0]`` margin at SS, in the top
     - 84.1 ps (84.5 in the third try)
     - 85.7 ps
   * - worst ``lsi_tdata`` bit at SS, model
     - 72.2 ps, ``lsi_tdata[104]``
     - 75.9 ps, ``lsi_tdata[7]``
   * - mean over the 122 ``lsi_tdata`` bits at SS, model
     - 109.2 ps
     - 114.6 ps
   * - smallest port margin at SS, model
     - 36.6 ps, ``spo_tready``
     - 45.6 ps, ``cand_valid``
   * - ``vec_data[0]`` valid after the edge at SS
     - 181.5 ps (182.6 in the third try)
     - 209.5 ps
   * - flat worst setup at SS, worst hold at FF
     - 16.1, 10.3 ps
     - 27.0, 10.0 ps (22.3, 10.1 ps with the views' SPEF)
   * - flat ``lsi_tdata[0]`` setup at SS, hold at FF
     - 71.6, 101.4 ps
     - 73.8, 98.0 ps
   * - models against flat, most optimistic input hold at SS
     - 45.2 ps
     - 44.3 ps (39.8 ps with the views' SPEF)
   * - pins on tracks, detailed route of the top
     - pass
     - pass
   * - notch flop after legalization
     - fail
     - fail

The ``vec_data[0]`` output now becomes valid 28 ps later at SS, and ``vec_data`` keeps at
least 335.9 ps of its 400 ps budget. ``cand_valid``, ``lsi_tvalid``, ``spo_tready`` and
``vec_ready`` are the four ports under 55 ps at SS.

The checks were seen to fail on bad inputs, on the first 1.2 views and not again on these. With
``vec_valid`` renamed to ``vec_vld`` in a copy of the LEF, the run ended with exit 1:

.. code-block:: text

   TRY pins netlist against LEF: FAIL not in netlist: ['vec_vld'], only in netlist: ['vec_valid'], direction differs: []
   TRY pins slow Liberty against LEF: FAIL not in slow Liberty: ['vec_vld'], only in slow Liberty: ['vec_valid'], direction differs: []
   TRY views_check FAIL exit 1
   TRY done: 4 failed steps, 3 minutes

A views folder without the fast model stopped at ``TRY files: FAIL 9 of 10``, and a slow model
with the setup arcs of ``lsi_tdata[0]`` raised by 400 ps gave ``BUDGET FAIL lsi_tdata[0] leaves
-226.7 ps setup and 193.3 ps hold margin``. The pin comparison against the 1.0 DEF was tried on
a copy of the final LEF with ``ref_clk`` moved one M5 track to the right. It ended with exit 1 and
``moved ref_clk: 1.0 ('M5', 224.304, 0.0, 224.328, 0.2) 1.2 ('M5', 224.352, 0.0, 224.376, 0.2)``.

The first version of the new scripts gave the ideal clocks no edge, because an input transition
on a clock port applies only once the clock is propagated. On the 1.0 views that moved
``lsi_tdata[0]`` by 6 ps from the third try. A clock transition of 20 ps on the ideal clocks fixed
it.

The notch flop's placement is the only step that failed, at every corner, as before. Everything
under Not checked above still holds. The port budgets cover the functional
mode only, so the 3 ns budgets of ``test_si`` and ``test_so`` and the resets' bounds were not
tried, and neither were the test modes' hold needs that set the ``lsi_tdata`` buffers. The
hand-off SDC has no port drivers and no derates, so the flat figures are a little optimistic.

Fifth try, on the release 1.3 views
-----------------------------------

The release 1.3 layout was built by
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_FULL_THREADS=8`` in a clean checkout of commit
c1a70ea (DEF SHA-256 ``50ead4270435``). This try reads the views of that run. Flat timing read
the run's sign-off extraction, and a second run read the views' own SPEF. The scripts now stand
in ``runs/integration_try/``, with the same top, origin, flops and steps as before, and a run
prints every figure of this section unless another source is named::

   runs/integration_try/run_try.sh build/flow/views OUT_DIR build/signoff/full/parasitics

The two runs took 3.7 and 3.3 minutes on three threads, one session a thread. The scripts were
first run on the views of the first 1.3 layout (commit 9b3a35c, record Release 1.3 layout,
section Recorded run). Against those views the ``fab_clk`` tree arcs at SS moved from 230.4 to
281.5 ps to 206.0 to 260.9 ps, the worst ``lsi_tdata`` bit on the slow model fell from 185.6 ps
(bit 0) to 138.8 ps (bit 11), and ``vec_data[0]`` became valid 189.4 ps after the edge instead of
143.3 ps. Every other check came out as it does here.

Before using the scripts we ran them on the 1.2 views, rebuilt by ``make views`` from the 1.2
layout's database into a folder of their own, where the LEF, the three models, the netlist and
the SDC came out with the SHA-256 of the fourth try's table. The extraction came from a sign-off
power run on the same 1.2 layout. Every port group of the fourth try's table and the
``lsi_tdata`` table by added buffers came out within 0.1 ps, and the flat figures exactly
(27.0 ps setup at SS and 10.0 ps hold at FF, 22.3 and 10.1 ps with the views' SPEF). The two
ports in the top came within 1.7 ps. The tree builder put 5, 5 and 6 delay buffers before
``u_lsi_flop``, against 5, 6 and 6 in the fourth try. The places of the top's ports in the
earlier scripts were not recorded, and ours may differ. The 1.2 figures below come from this
run.

.. list-table::
   :header-rows: 1

   * - file in ``build/flow/views``
     - bytes
     - SHA-256, first 12 digits
   * - ``matapedia_frc.lef``
     - 110,997
     - ``2968656bad05``
   * - ``matapedia_frc_slow.lib``
     - 857,812
     - ``3aad3c8634d3``
   * - ``matapedia_frc_typical.lib``
     - 835,522
     - ``1f075e00d8bc``
   * - ``matapedia_frc_fast.lib``
     - 866,256
     - ``b2f86ddbb56d``
   * - ``matapedia_frc.v``
     - 8,691,426
     - ``8e14431661ee``
   * - ``matapedia_frc.sdc``
     - 120,813
     - ``554e01bb1fc9``
   * - ``matapedia_frc.gds``
     - 110,322,766
     - ``3b7baa126a64``
   * - ``matapedia_frc_{slow,typical,fast}.spef``
     - 70,208,389 each
     - ``5045dc700173``, identical
   * - sign-off extraction, ``{SS,TT,FF}.spef``
     - 102,273,369 each
     - ``9df6512915c4``, identical

Every file check passed. The LEF is once more the very file of 1.0 and 1.2, and the netlist, the
models and the SDC are new. All three models and the netlist carry the LEF's 333 signal pins with
the same directions, the corners are SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C, and every
M5 and M6 pin lies on the kit's tracks at the try's origin. ``VDD`` has 755 shapes, ``VSS`` 558
and ``VDD_PLL`` 3, all on M9. The SDC has 812 commands, still 638 references to internal pins,
and port delays against three registers inside the block. Each of its 308 port budgets is the one
that the sign-off configuration gives. The SDC carries the derates of the functional constraints
in 12 ``set_timing_derate`` lines, 5% on every delay and 10% on the memories. The 1.2 SDC
(``70a7f3ca4899``) holds the same 12 lines, so the fourth try was wrong to say that it had no
derates. The SDC has no port drivers.

Since the first 1.3 layout the try also compares each model's clock-to-output across the corners.
Each corner's model is written in a session of its own, and a fast model written with the slow
libraries loaded would hide hold misses at the top. At a 20 ps clock edge and 4 fF on the pin,
``vec_data[0]`` from ``fab_clk`` reads (earliest to latest arc, ps):

.. list-table::
   :header-rows: 1

   * - release
     - SS
     - TT
     - FF
   * - 1.2
     - 426.5 to 449.1
     - 303.2 to 318.3
     - 233.4 to 244.6
   * - 1.3
     - 436.5 to 464.6
     - 316.1 to 333.9
     - 247.2 to 259.7

Fast is below typical and typical below slow, so ``TRY clock_to_output`` passes. On a copy of the
first 1.3 layout's views whose fast model was the slow model under the fast corner's header the
check failed::

   TRY clock_to_output FAIL vec_data[0] from fab_clk at 20 ps and 4 fF, SS 406.1 to 435.1 ps, TT 300.4 to 317.8 ps, FF 406.1 to 435.1 ps

Clock tree
~~~~~~~~~~

At a 20 ps edge the clock tree path arcs read (ps):

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``fab_clk``, 1.3
     - 206.0 to 260.9
     - 154.1 to 202.1
     - 124.7 to 168.1
   * - ``fab_clk``, 1.2
     - 213.1 to 231.2
     - 161.0 to 175.0
     - 131.4 to 142.9
   * - ``ring_clk``, 1.3
     - 200.9 to 213.3
     - 152.0 to 161.2
     - 123.7 to 130.9
   * - ``ring_clk``, 1.2
     - 184.8 to 198.4
     - 139.5 to 150.7
     - 112.9 to 123.3

On ``fab_clk`` the spread grew from 18 to 55 ps at SS. The earliest arc starts 7 ps before that of
1.2 and the latest ends 30 ps after it. In flat timing with the hand-off SDC the earliest of the
553 ``fab_clk`` clock pins is the read clock of the ``spo`` register file, at 218.8 ps at SS, and
the read clock of the ``vec`` register file follows at 244.5 ps. The flops lie between 254.6 and
267.5 ps, so the earliest arc most likely stands for the ``spo`` read clock, not for a port
register. With ideal clocks the timer takes the earliest arc out of the input setup and the
output's earliest change, and the latest arc out of the input hold and the output's valid time.
With 55 ps between them the two arcs no longer both stand for the port registers. The slow model,
for example, makes ``vec_data[0]`` valid 189.4 ps after the edge but lets it change no earlier
than 228.3 ps. The ``ring_clk`` arcs are 15 to 16 ps later than in 1.2 at SS.

The top behaved as before. The legalizer moved the notch flop to the top edge of the box
(``TRY notch_placement FAIL`` at every corner, then ``DPL-0033``), and global routing had no
overflow. At SS the detailed router reached every block pin:

.. code-block:: text

   TRY global_route_SS PASS overflow on no net
   TRY pin_access PASS block pins that the router can't reach: none
   TRY detailed_route PASS 0 violations, unrouted: none

The tree builder put 6, 6 and 7 delay buffers before ``u_lsi_flop`` (11, 11 and 12 tree buffers
in all). The flop's clock came 10.0, 28.1 and 22.4 ps before the block pin's arrival plus the
model's latest internal latency, against 13.4, 23.7 and 13.6 ps on the 1.2 views.

Ports
~~~~~

The two ports in the top with ideal clocks:

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
   * - ``lsi_tdata[0]``: the block needs the data by (budget 500 ps)
     - 724.1 ps
     - 819.2 ps
     - 871.1 ps
   * - ``lsi_tdata[0]``: held until, against a hold budget of 0
     - -179.1 ps
     - -112.9 ps
     - -77.9 ps
   * - ``vec_data[0]``: valid after the edge (budget 400 ps)
     - 189.4 ps
     - 124.9 ps
     - 87.9 ps
   * - ``vec_data[0]``: earliest change, against 0 plus 8 ps
     - 228.3 ps
     - 161.0 ps
     - 121.9 ps
   * - flat timing from the netlist and SPEF: input setup, input hold slack
     - 180.9, 131.6 ps
     - 279.8, 78.3 ps
     - 334.1, 50.0 ps

Every budgeted port was timed on each model alone in a wrapper, at the data edges that the top's
flop gives at the pin (43.1, 27.4 and 19.5 ps), and flat. The same 301 of the 308 budgeted ports
have arcs, and every timed port holds its budget at every corner by both measures. The worst port
of each group, as setup / hold margin in ps:

.. list-table::
   :header-rows: 1

   * - ports
     - SS model
     - TT model
     - FF model
     - flat SS setup, FF hold
   * - ``lsi_tdata`` (122 timed)
     - 138.8 / 125.2
     - 261.5 / 79.2
     - 328.9 / 55.7
     - 96.8, 25.3
   * - ``lsi_tvalid``
     - 130.2 / 94.5
     - 244.4 / 67.4
     - 306.1 / 53.2
     - 85.9, 27.7
   * - ``lsi_tlast``
     - 252.6 / 107.5
     - 333.4 / 67.8
     - 376.9 / 47.9
     - 211.2, 18.3
   * - ``lsi_tuser``
     - 195.9 / 141.9
     - 298.4 / 89.5
     - 353.6 / 62.5
     - 152.7, 32.9
   * - ``lsi_tready``
     - 303.7 / 186.2
     - 364.3 / 128.2
     - 398.4 / 94.9
     - 290.6, 62.9
   * - ``spo_tdata`` (63 timed)
     - 247.2 / 170.1
     - 327.5 / 117.9
     - 371.7 / 87.9
     - 231.6, 56.6
   * - ``spo_tvalid, spo_tlast``
     - 292.1 / 187.0
     - 357.6 / 128.7
     - 393.9 / 95.6
     - 278.1, 63.8
   * - ``spo_tready``
     - 105.6 / 169.7
     - 206.2 / 112.0
     - 259.7 / 81.3
     - 62.6, 54.0
   * - ``cand_data`` (28 timed)
     - 250.3 / 124.3
     - 353.4 / 76.3
     - 408.6 / 51.3
     - 208.3, 22.3
   * - ``cand_valid``
     - 186.0 / 120.1
     - 301.4 / 75.3
     - 363.8 / 52.4
     - 145.3, 25.6
   * - ``cand_ready``
     - 341.7 / 202.7
     - 403.1 / 141.8
     - 438.2 / 106.7
     - 328.4, 73.9
   * - ``vec_data`` (40 timed)
     - 322.1 / 181.0
     - 409.7 / 125.4
     - 458.7 / 93.4
     - 306.2, 61.1
   * - ``vec_valid``
     - 391.4 / 200.9
     - 455.5 / 137.4
     - 491.7 / 101.5
     - 379.4, 68.2
   * - ``vec_ready``
     - 148.5 / 188.8
     - 294.5 / 126.8
     - 360.1 / 94.1
     - 108.5, 64.7
   * - ``ring_in_*``
     - 3802.7 / 126.2
     - 4108.7 / 79.7
     - 4280.4 / 53.6
     - 3819.6, 32.1
   * - ``ring_out_*``
     - 4467.1 / 158.1
     - 4548.7 / 102.8
     - 4594.7 / 71.5
     - 4459.5, 66.0

Against 1.2 every input group gained setup margin on the slow model, and the smallest margin is
now ``spo_tready`` with 105.6 ps (45.7 ps on ``cand_valid`` in 1.2). Three output groups lost
some, ``spo_tdata`` 7.4 ps, ``vec_data`` 13.8 ps and ``ring_out_*`` 17.2 ps. The flat hold
slack at FF fell on every group. The smallest is ``lsi_tlast`` with 18.3 ps (56.2 ps on
``cand_data[14]`` in 1.2), which the fast model puts at 47.9 ps.

The models are further from flat timing than in 1.2. On the ``fab_clk`` ports at SS they give
10.0 to 44.8 ps more setup margin, the most on the inputs (40.0 to 44.8 ps), and 36.3 to 51.2 ps
more hold margin, the most on the outputs. At TT the differences are 10.9 to 39.1 and 29.5 to
40.8 ps, and at FF 11.2 to 36.4 and 25.5 to 34.6 ps. With the views' SPEF they are 14.8 to 48.7
and 35.3 to 46.9 ps at SS. On the 1.2 views the same scripts gave 6.3 to 14.9 and 14.3 to
43.9 ps at SS. The 1.3 figures exceed what the integration notes stated for 1.2 (15 ps setup,
44 ps hold) and the 50 ps of margin that they advised on hold.

The ``lsi_tdata`` inputs
~~~~~~~~~~~~~~~~~~~~~~~~

The slow model leaves ``lsi_tdata[0]`` 224.4 ps of its budget. The worst bit is
``lsi_tdata[11]`` with 138.8 ps, and the bus keeps 231.8 ps on average (84.6 ps, 76.0 ps on
``lsi_tdata[7]`` and 114.6 ps on the 1.2 views). The bits still order by the buffers that the hold
repair added between the pin and the port register, now two to eight a bit against five to eight
in 1.2:

.. list-table::
   :header-rows: 1

   * - added buffers
     - bits
     - margin left by the slow model (ps)
     - their delay at SS (ps)
   * - 2
     - 2
     - 286.4 to 287.9
     - 83.2 to 83.8
   * - 3
     - 7
     - 258.6 to 288.5
     - 90.0 to 124.7
   * - 4
     - 45
     - 218.4 to 272.0
     - 112.9 to 164.4
   * - 5 (bit 0)
     - 46
     - 187.8 to 232.4
     - 153.9 to 188.5
   * - 6
     - 10
     - 150.5 to 202.0
     - 174.2 to 229.2
   * - 7
     - 8
     - 142.3 to 146.6
     - 233.5 to 235.3
   * - 8
     - 4
     - 138.8 to 150.6
     - 227.2 to 235.8

Bit 0 has 157.0 ps of added buffers in its 231.4 ps pin-to-register path at SS, and
``lsi_tdata[11]`` 235.1 ps of 315.5 ps. Without the added buffers the paths take 69.9 to
83.1 ps. A separate ``sta`` session on the same netlist, SDC and extraction put the clock pins of
the 128 port registers ``u_lsi_fifo.beat_word[b]`` between 261.1 and 265.4 ps at SS, so the clock
side hardly differs between bits. The run writes every bit's margin into ``summary.txt`` in its
output folder.

Whole block
~~~~~~~~~~~

Flat timing of the whole block with the hand-off SDC gave 27.2 ps worst setup at SS (on a
register of the spectrum normalizer) and 4.9 ps worst hold at FF (on
``u_rematch.u_luma_ram5.u_macro/wd_in[59]``). With the views' SPEF it gave 20.4 and 6.8 ps.
The record run's sign-off reported the same 27.2 ps setup (``func`` at SS) and 4.9 ps hold
(``func`` and ``bypass`` at FF) on the same paths. It also agreed on hold at TT (17.1 ps) and,
port by port, on the outputs' worst setup and hold to within 2.5 ps. The missing port drivers
show on inputs only. At TT and FF the worst setup path starts at ``spo_tready``, where flat
timing gave 169.3 and 225.8 ps and sign-off 157.6 and 216.8 ps.

.. list-table:: Release 1.2 against 1.3, same scripts
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - abstract
     - ``2968656bad05``
     - the same file
   * - ``fab_clk`` tree arcs at SS
     - 213.1 to 231.2 ps
     - 206.0 to 260.9 ps
   * - ``ring_clk`` tree arcs at SS
     - 184.8 to 198.4 ps
     - 200.9 to 213.3 ps
   * - delay buffers before ``u_lsi_flop``, SS / TT / FF
     - 5 / 5 / 6
     - 6 / 6 / 7
   * - ``lsi_tdata[0]`` margin at SS, model
     - 84.6 ps
     - 224.4 ps
   * - worst ``lsi_tdata`` bit at SS, model
     - 76.0 ps, ``lsi_tdata[7]``
     - 138.8 ps, ``lsi_tdata[11]``
   * - mean over the 122 ``lsi_tdata`` bits at SS, model
     - 114.6 ps
     - 231.8 ps
   * - smallest port margin at SS, model
     - 45.7 ps, ``cand_valid``
     - 105.6 ps, ``spo_tready``
   * - smallest port hold slack at FF, flat
     - 56.2 ps, ``cand_data[14]``
     - 18.3 ps, ``lsi_tlast``
   * - models against flat on ``fab_clk`` ports at SS, setup / hold
     - up to 14.9 / 43.9 ps
     - up to 44.8 / 51.2 ps
   * - flat worst setup at SS, worst hold at FF
     - 27.0, 10.0 ps
     - 27.2, 4.9 ps
   * - notch flop after legalization
     - fail
     - fail

The checks were seen to fail on bad inputs, each in a copy of the first 1.3 layout's views. They
were not repeated on the release views.

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - no fast model
     - ``TRY files FAIL 9 of 10``, and the run stops
   * - ``vec_valid`` renamed and ``fab_rst_n`` moved 24 nm off its track in the LEF
     - ``TRY pins ... FAIL`` against the netlist and each model, ``TRY tracks FAIL fab_rst_n at
       75.192 lies between the M6 tracks at 75.152 and 75.216``
   * - an unknown statement in a LEF pin, an attribute without its colon in a model, an unknown
       command in the SDC
     - ``TRY views_check FAIL``, each naming its file and line
   * - a budget of 450 ps on ``lsi_tdata[5]`` in the SDC
     - ``TRY budgets FAIL lsi_tdata[5] 0.0/450.0 ps against [0.0, 500.0]``
   * - setup arcs of ``lsi_tdata[0]`` raised by 400 ps in the slow model
     - ``TRY input_setup_block_SS FAIL lsi_tdata[0] needed by 285.3 ps after the edge, so 500 ps
       leaves -214.7 ps`` and ``TRY budget FAIL``
   * - the final congestion report cut from one top's log, the router's counts of violations
       cut from the SS log, the end line cut from one result
     - ``TRY global_route_TT FAIL no final congestion report in the log``, ``TRY
       route_violations_SS FAIL the router's last count: none in the log``, ``TRY summary FAIL``
   * - ``fab_rst_n`` moved off its track alone
     - ``TRY tracks FAIL`` as above, and at SS ``[ERROR DRT-0073] No access point for
       u_frc/fab_rst_n (matapedia_frc).``, ``TRY pin_access FAIL`` and ``TRY detailed_route FAIL``
   * - a PATH without OpenROAD, a limit of 2 s on each session
     - ``TRY tools FAIL openroad not found``, each session ``FAIL exit 124``

Overflow in global routing and violations left by the detailed router were not met, so those two
checks were seen to fail only on logs without their reports.

On the release views the notch flop's placement is the only step that failed, at every corner,
so both runs ended with ``TRY done: 3 failed steps`` and exit 1. Everything under Not checked
above still holds.
