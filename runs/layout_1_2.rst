Release 1.2 layout
==================

Release 1.2 is the first layout of the sources that carry PEAK_FLOOR. Every layout below ran the
whole flow from synthesis at eight layout threads, with the floorplan, pin, power grid, scan,
clock tree and routing scripts of release 1.0. The first showed two things that the new
synthesis moved, and each was closed at its cause before the recorded run.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - outcome
   * - first (commit 1031073)
     - none
     - sign-off passed all but its record check; the die was one site wider than 1.0
   * - second
     - die width held at the released 267.354 um
     - sign-off's electrical check failed, 3 pins over the slew limit
   * - third, recorded (commit d503e59)
     - slew repairs keep 10% of each limit in hand
     - SIGNOFF PASS with ``--record`` (section Recorded run)

Outline
-------

The floorplan hook finds the narrowest 3:2 L whose core holds the netlist's cells, macros and
taps at 53%, the specification's starting utilization. The 1.2 netlist has 2.9 um2 more cell
area than that of 1.0 (8,576.6 against 8,573.7 um2), so the first layout came out one site
(0.054 um) wider, 267.408 x 178.2 um. The upper arm kept its width, so the notch, the PLL and
``ref_clk`` moved 0.048 to 0.054 um to the right. That passed the specification's goal on die
area (47,652 um2 against 47,700), but a chip floorplan made for 1.0 or 1.1 would no longer have
taken the block. The hook now holds the die width at the released outline (``L_DIE_WIDTH`` in
``flow/config.mk``) and stops when the netlist would start above 53.5% there. Seen to fail with
the width set to 250 um::

   Error: floorplan.tcl, 5 outline: the netlist fills 60.66% of the released outline, over 53.5%

The 1.2 netlist starts at 53.0% on the released outline, and the recorded layout has the 1.0
die, notch, PLL place and all 336 pins of the 1.0 DEF unchanged.

Slew on the test_mode distribution
----------------------------------

On the released outline the second layout failed three slew items of sign-off's electrical
check, one net in all three modes::

   fail slew/func/SS: 3 pins over; worst rebuffer8816/A 0.3373 ns (at most 0.32), _066485_/A2 0.3361 ns (at most 0.32)

The net carries ``test_mode`` from the fabric clock mux's select to the core clock mux and
a reset gate. An INVx1 that the setup repair had put in drives 134 um of wire to two loads 57
and 77 um away. The flow's own final extraction gives the same 338 ps in OpenSTA, yet the routed
repair reported ``pins at or over limits 0``. A run of that repair with every net extracted
exactly reported the same, so the repair does not judge this net. We take it that the cause is
``test_mode`` being held constant by case analysis in every mode. That was not confirmed in the
router's timer, whose results can't be read from outside the flow. Earlier stages did repair the
net, but on estimated wires with no margin, and the estimate was the lower.

``SLEW_MARGIN = 10`` now makes every repair before routing keep a tenth of each limit in hand.
On the third layout the same net reads 73 ps at its far load, and sign-off's slack and electrical checks
passed before the recorded run (setup +6.1 ps, hold +9.5 ps).

What moved
----------

The figures of the recorded run against release 1.1, the ECO on the 1.0 layout:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
     - cause
   * - die
     - 267.354 x 178.2 um, 47,642 um2
     - the same
     - released outline held
   * - worst setup, SS
     - +7.8 ps
     - +6.1 ps
     - ``cand_valid`` into the candidate FIFO in both
   * - worst hold, FF
     - +9.9 ps
     - +9.5 ps
     - ``test_si[1]`` into a normalizer register in ``bypass`` and ``shift``; repair margin of 10 ps
   * - setup and recovery, SS, ``bypass`` and ``shift``
     - +235.2 ps
     - +64.4 ps
     - recovery of ``core_rst_n`` into the reset catch of the ring registers, under its bound; not traced
   * - static drop, ``VDD`` and ``VSS``
     - 1.87%, 2.08%
     - 1.87%, 2.09%
     -
   * - power on the workload, TT
     - 173.9 mW
     - 174.1 mW
     -
   * - SLVT share
     - 10.5%
     - 14.3%
     - repairs with the slew margin
   * - ``core_clk`` skew at SS
     - 19.5 ps
     - 21.0 ps
     - new tree
   * - routed utilization (own check)
     - 57.2%
     - 57.2%
     -
   * - excepted endpoints
     - 594
     - 594
     - 592 at 1.0: PEAK_FLOOR reaches two more core registers under the ring-to-core bound

The SLVT share rose from 10.5% to 14.3% although synthesis gave almost the same mix (8,398 SLVT
cells against 8,318 at 1.0). Timing-driven global placement read the slew margin too, and setup
on estimates stood at -76.4 ps after it (1.0: +1.2 ps). The repairs then swapped cells to SLVT
(10,089 in the final netlist, against 7,392 at 1.0). The share stays far under the
specification's 32%, and the cells with slack to spare are counted in record Power and area
census of release 1.2, for the recovery that follows.

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - stage (the flow's own figures)
     - 1.0
     - 1.2
   * - global placement, setup on estimates
     - +1.2 ps
     - -76.4 ps
   * - after the placement repair
     - -0.7 ps
     - -48.3 ps
   * - clock tree, before its repair (the lock registers' branch)
     - -345.7 ps
     - -841.9 ps
   * - hold buffers from the tree stage's repair
     - 3,488
     - 3,538
   * - global route, after repair: setup, hold
     - +8.9 ps, +10.2 ps
     - +15.1 ps, +10.2 ps
   * - global route overflow at the end
     - 25 tracks, 0 edges short
     - 22 tracks, 0 edges short
   * - routed, after the routed repair: setup, hold
     - +7.7 ps, +9.9 ps (sign-off)
     - +0.9 ps, +2.5 ps (flow), +6.1 ps and +9.5 ps in sign-off
   * - the router's markers after detailed routing
     - 84 (known, at the notch wall pins)
     - 84 (the same)

The clock tree stage's first figure is taken before the branch of the lock registers is
balanced, so it shows that branch alone, and the same stage's repair clears it at both releases.
The flow's routed figures are lower than sign-off's, as at every earlier run.

Recorded run
------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_FULL_THREADS=8`` ran in a clean checkout of commit
d503e59 and took 28 minutes after the layout (flow, GDS and views 11 minutes, in a first call that
stopped because ``--record`` and ``--release`` can't be combined). Its final DEF had the same
SHA-256 sum as the third layout's (``880753db1dcd``)::

   PASS  slack        72 of 72 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS matapedia_frc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks all passed: ``scan_shift`` through 8 chains (1,831 to 1,832, 465 and 152
registers), ``reset_four_state``, ``handoff_cycles`` 8 cycles, ``slvt_share`` 14.3%,
``pll_rail_drop`` 0.09%, ``ref_clk_transition`` 17.6 ps, ``keep_out`` none, ``utilization``
57.2% and ``clock_tree`` 21.0 ps.

Not covered
-----------

The DRC deck drew 98 of the 486 windows, as at every run. The SRAM views are typical only, so
every timing and power figure is an estimate. Why the routed repair does not judge the
``test_mode`` net was not confirmed.
