Integration try of the hand-off views
=====================================

We read the hand-off views once as a chip integrator would, in fresh OpenROAD sessions outside
the team's flow, placed the block as a macro in a small top and timed one input and one output
port against their budgets. The views were those of the recorded layout (First routed block and
first whole sign-off run, section Recorded run). This is a one-time try, and its scripts are kept
outside the repository.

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
