Speed grade at 1350 MHz
=======================

We timed the released 1.3 layout (final DEF SHA-256 ``50ead4270435``) at a core period of
740.74 ps, the PLL's ``mult`` of 50 on the 27 MHz reference, and synthesized and placed the
unchanged RTL at that period. Everything else is as in sign-off: the functional mode at SS and
FF, extracted parasitics, 5% derates (10% on the typical-only SRAM views), 25 ps of setup
uncertainty and propagated clocks. Only ``CORE_PERIOD`` changes, and with it the four crossing
bounds of one core period. No RTL, flow script or constraint was changed.

The layout misses 1350 MHz by 73.8 ps at SS, on 985 of 24,924 setup endpoints, and meets it at
FF. Every failing endpoint loses exactly the 101.0 ps of the shorter period against its slack in
the release sign-off run, where it had between +27.2 and +101.0 ps. The 1.3 power recovery had
moved cells to slower flavours wherever a path kept 25 ps, so the failures form a wall between 0
and -74 ps with nothing below. A
swap to SLVT of every cell on a failing path leaves 120 endpoints failing, all in the twiddle
multipliers and the normalizer of ``u_transform``, and would take the SLVT share to 33.0%,
over the specification's 32%. With one more stage in those products the same kind of swap
closes setup at 17.4% SLVT. The cycle targets hold with those stages.

Routed layout
-------------

The sign-off command's own timing check, on a configuration that includes the specification's
limits and sets ``CORE_PERIOD = "740.74"`` in its functional mode
(``runs/speed_grade/measure_1350.toml``), printed::

   FAIL  slack        15 of 16 items passed, 367 s
           fail setup/func/SS: -0.073788 ns (at least 0), u_transform.u_spectrum_out.u_normalizer.u_lane0.b_re[3]$_DFFE_PP_/QN to u_transform.u_spectrum_out.u_normalizer.u_lane0.cross_re_2[20]$_DFFE_PP_/D; 985 of 24924 endpoints miss, by 31.44 ns in all
   figures: period_ns=1 setup_slack_ns=-0.073788 hold_slack_ns=0.004926
   SIGNOFF FAIL measure_1350 (not signed off): 0 passed; failed: slack; not run: lock, design, ...

Recovery (+386.1 ps at SS), removal, output setup and hold, pulse width and minimum period pass
at both corners. Our own OpenROAD session (``runs/speed_grade/routed_timing.tcl``) loads what
the check loads, the run's database, its SPEF and its copies of the sequential libraries, and
gives the same worst slack and total to 0.1 ps. It lists 995 failing path ends, because the
timer gives ten endpoints of ``u_peaks.u_tests`` once for the ``core_clk`` group and once for
the crossing bound from ``ring_clk``. The tables count each endpoint once, at its worst.

.. list-table:: Functional mode at 740.74 ps
   :header-rows: 1

   * - layout, corner
     - worst setup
     - TNS
     - failing endpoints
     - worst hold
   * - routed 1.3, SS
     - -73.8 ps
     - -31.44 ns
     - 985
     - +26.2 ps
   * - routed 1.3, FF
     - +216.8 ps
     - 0
     - 0
     - +4.9 ps
   * - routed 1.3 at 841.75 ps, SS (release record run)
     - +27.2 ps
     - 0
     - 0
     - +26.2 ps

Hold does not depend on the period and reads as in the release. The worst SS path runs from one
operand register of the normalizer's cross product to the product register: 21 levels, 657 ps of
logic after 76 ps of clock to output, and 26 ps lost to the clock tree.

.. list-table:: Failing endpoints by unit and class, SS
   :header-rows: 1

   * - unit
     - register to register
     - SRAM write
     - clock gate enable
     - crossing bound
     - all
     - worst
     - TNS
   * - ``u_transform``
     - 626
     - 44
     - 3
     - 0
     - 673
     - -73.8 ps
     - -24.23 ns
   * - ``u_peaks``
     - 133
     - 0
     - 0
     - 0 (10 also in a crossing bound)
     - 133
     - -66.7 ps
     - -3.41 ns
   * - ``u_rematch``
     - 142
     - 0
     - 0
     - 3
     - 145
     - -64.3 ps
     - -2.69 ns
   * - ``u_input``
     - 31
     - 0
     - 0
     - 0
     - 31
     - -41.6 ps
     - -1.03 ns
   * - ``u_vec_fifo``
     - 1
     - 0
     - 0
     - 0
     - 1
     - -58.7 ps
     - -0.06 ns
   * - ``u_spo_fifo``
     - 1
     - 0
     - 0
     - 0
     - 1
     - -13.6 ps
     - -0.01 ns
   * - ``u_cand_fifo``
     - 0
     - 0
     - 1
     - 0
     - 1
     - -15.4 ps
     - -0.02 ns
   * - all
     - 934
     - 44
     - 4
     - 3
     - 985
     - -73.8 ps
     - -31.44 ns

No endpoint fails on an SRAM read, a reset bound or a port budget. The SRAM writes are the
cross-power and corner-turn RAMs' data and address pins, and the clock gate enables are the
memory gates of three transform RAMs and the ``cand`` register file's read gate. Each gate
stands ahead of its branch of the tree, so it loses 75 to 104 ps of clock against the registers
that launch its enable.

.. list-table:: Setup slack of every endpoint, SS, before and after the swap of the cells on failing paths to SLVT
   :header-rows: 1

   * - slack (ps)
     - endpoints
     - after the swap
   * - +40 to +50
     - 215
     - 148
   * - +30 to +40
     - 151
     - 114
   * - +20 to +30
     - 143
     - 88
   * - +10 to +20
     - 157
     - 85
   * - 0 to +10
     - 182
     - 58
   * - -10 to 0
     - 190
     - 45
   * - -20 to -10
     - 141
     - 39
   * - -30 to -20
     - 146
     - 26
   * - -40 to -30
     - 113
     - 7
   * - -50 to -40
     - 159
     - 3
   * - -60 to -50
     - 165
     - 0
   * - -70 to -60
     - 67
     - 0
   * - -80 to -70
     - 4
     - 0
   * - -150 to -80
     - 0
     - 0
   * - below -150
     - 0
     - 0

The twenty worst paths (table Twenty worst setup paths in ``runs/speed_grade/tables.rst``) are
18 transform paths and 2 of the peak list. They have 15 to 24 levels, of which 1 to 7 are
buffers or inverters, 590 to 690 ps of logic and 5 to 34 ps lost to the tree. Most of their
cells are LVT or SLVT already, and the slowest single stage on each is a complex gate or full
adder of 55 to 111 ps. So the logic depth binds, not a long wire or one weak driver.

.. list-table:: Worst paths by kind, SS (the generated tables list all 58 failing register groups)
   :header-rows: 1

   * - register group
     - failing
     - worst
     - after swap
     - levels (buffers)
     - clock to Q / logic / skew (ps)
   * - normalizer cross products ``u_lane*.cross_re_2``, ``cross_im_2``
     - 61
     - -73.8 ps
     - -47.8 ps
     - 21 (3)
     - 76 / 657 / -26
   * - normalizer result ``u_lane*.out_p``
     - 48
     - -72.4 ps
     - -2.0 ps
     - 15 (3)
     - 138 / 599 / -16
   * - general twiddle products ``u_multiplier.product_re``, ``product_im``, ``product_shared``
     - 204
     - -69.1 ps
     - -42.0 ps
     - 20 to 22 (3 or 4)
     - 65 / 674 / -13
   * - constant twiddle ``u_twiddle_w8.out_re``, ``out_im``
     - 42
     - -67.5 ps
     - +16.2 ps
     - 18 (1)
     - 86 / 671 / -6
   * - peak list ``u_list.list_key``
     - 87
     - -66.7 ps
     - +25.7 ps
     - 16 (1)
     - 129 / 598 / -34
   * - SAD tree ``u_sad_pipe.t1_sum``, ``a_diff``, ``s_top``, ``s_bottom``
     - 129
     - -64.3 ps
     - +65.0 ps
     - 9 to 17 (2 to 5)
     - 103 / 620 / -18
   * - normalizer magnitude ``u_lane*.magnitude``
     - 39
     - -57.4 ps
     - -25.8 ps
     - 24 (8)
     - 55 / 671 / -13
   * - peak tests ``u_tests.stage2_product``, ``stage2_agree``
     - 12
     - -56.8 ps
     - +24.3 ps
     - 14 to 19
     - 115 / 604 / -20
   * - transform RAM clock gates
     - 3
     - -49.5 ps
     - +118.8 ps
     - 9 (6)
     - 57 / 568 / -75
   * - cross-power and corner-turn RAM writes
     - 44
     - -35.4 ps
     - +100.8 ps
     - 8 (4)
     - 54 / 626 / -20

Peak list
~~~~~~~~~

Every path into the four list entries fails at SS. The loop from ``list_key`` back to itself is
the worst at -66.7 ps, and the sorted pair coming in from ``high_key`` and ``low_key`` reaches
-59.0 and -64.6 ps. The worst loop path has 727 ps of data (129 ps of clock to output on a scan
flop driving eight loads, then 16 levels), which alone misses by 32 ps. The clock adds the other
34 ps: the capturing list register's clock arrives 63 ps before the launching one's under the
derates, of which 28 ps come back as common path. At FF the loop has +294.9 ps. After the swap
to SLVT the loop has +25.7 ps.

.. list-table:: Paths into the peak list registers (up to 100 a register)
   :header-rows: 1

   * - start registers
     - paths, SS
     - failing, SS
     - worst, SS
     - worst, FF
   * - ``u_peaks.u_list.list_key``
     - 5,726
     - 4,406
     - -66.7 ps
     - +294.9 ps
   * - ``u_peaks.u_list.low_key``
     - 1,352
     - 840
     - -64.6 ps
     - +310.0 ps
   * - ``u_peaks.u_list.high_key``
     - 3,322
     - 1,123
     - -59.0 ps
     - +291.2 ps

Crossing bounds
~~~~~~~~~~~~~~~

Three of the four bounds of one core period keep 386 ps or more at SS. The bound from
``ring_clk`` to ``core_clk`` fails on 13 endpoints, all from the static configuration registers
into the peak tests' products (``peak_ratio``, -49.5 ps, and ``agree_tol``, -39.0 ps) and the
blend's head register (``blend_shift``, -35.3 ps). Every one of them passes after the swap.

.. list-table:: Crossing bounds (set_max_delay of one core period)
   :header-rows: 1

   * - bound
     - endpoints
     - worst, SS
     - worst, FF
     - worst path at SS
   * - ``core_clk`` to ``fab_clk``
     - 39
     - +386.1 ps
     - +562.7 ps
     - ``u_clock_reset.u_lock_hold.chain[9]`` to ``u_core_reset_catch.chain[1]``
   * - ``fab_clk`` to ``core_clk``
     - 36
     - +416.6 ps
     - +616.7 ps
     - ``test_si[5]`` to ``u_transform.g_word[0].word[61]``
   * - ``ring_clk`` to ``core_clk``
     - 57
     - -49.5 ps
     - +321.1 ps
     - ``u_registers.peak_ratio[0]`` to ``u_peaks.u_tests.stage2_product[20]``
   * - ``core_clk`` to ``ring_clk``
     - 8
     - +418.8 ps
     - +579.4 ps
     - ``u_clock_reset.u_lock_hold.chain[9]`` to ``u_registers.u_core_rst_catch.chain[0]``

Flavour swap
~~~~~~~~~~~~

A cell counts as on a failing path when the worst setup path through one of its data pins fails
at SS. That holds for 21,134 cells, of which 4,948 are SLVT already. The session swaps the other
16,186 to their SLVT twins in place (flavours share a footprint, so wires and parasitics stay)
and times SS again. For hold at FF the same cells are swapped in an FF session. The second row
models one more stage in the twiddle and normalizer products by dropping the setup checks into
their product, magnitude and result registers, and then swaps the cells still on failing paths.
Shares count cells as the SLVT share check does (64,618 cells, taps, fill and decap left out).

.. list-table:: Swap to SLVT of the cells on failing paths
   :header-rows: 1

   * - swap
     - cells swapped
     - SLVT share
     - setup, SS
     - failing, SS
     - hold, SS
     - hold, FF
   * - none (release 1.3)
     - 0
     - 7.9%
     - -73.8 ps
     - 985
     - +26.2 ps
     - +4.9 ps
   * - every cell on a failing path
     - 16,186
     - 33.0%
     - -47.8 ps
     - 120
     - +3.3 ps
     - -5.4 ps (TNS -24.1 ps)
   * - the same with the products pipelined (modelled)
     - 6,095
     - 17.4%
     - +1.2 ps
     - 0
     - +3.3 ps
     - -3.7 ps (TNS -8.9 ps)

The whole swap is over the specification's limit and still leaves the 120 product endpoints of
``u_transform`` failing by up to 47.8 ps. With the products pipelined, 6,095 cells close setup
at 17.4%, within the specification's 32% though over the 12% goal of release 1.3. Hold at FF
then fails by up to 3.7 ps on five scan hops, two of them inside the peak list, and needs a
routed hold repair.

Synthesis and placement at 740.74 ps
------------------------------------

``make place placement-figures CORE_PERIOD=740.74 SYNTH_THREADS=4 LAYOUT_THREADS=6`` ran
synthesis with scan, clock gates, derates and uncertainty as in the flow, then the floorplan,
global placement with its repair and detailed placement. The synthesis log and its path report
show the 740.74 ps clock (required time 685.8 ps on the latest path, 740.74 ps less the 25 ps of
uncertainty and the setup time), and synthesis's own estimate of the layout put that clock 60 ps
short, where at 841.75 ps it expected 3 ps to spare. The flow's constraints after placement
carry ``create_clock -name core_clk -period 740.7400``. The second target failed at first,
because ``placement-figures`` reads the placed DEF that only ``placed-def`` writes, so
``make placed-def placement-figures`` followed with the same settings. ``placement-figures`` now
waits for ``placed-def``.

For comparison we ran the 1188 MHz placement in a second build folder
(``FLOW_BUILD=build/flow_1188 CORE_PERIOD=841.75``). Its ``3_place.odb`` is byte-identical to
the one in the release build. The flow's figures are those of its detailed placement report,
with ideal clocks and estimated wires at SS.

.. list-table:: Placement of the unchanged RTL
   :header-rows: 1

   * - figure
     - 841.75 ps (1188 MHz)
     - 740.74 ps (1350 MHz)
   * - cells after synthesis (macros apart)
     - 57,213
     - 56,773
   * - worst setup, flow's report
     - +17.2 ps
     - -69.7 ps
   * - TNS, flow's report
     - 0
     - -164.0 ps
   * - failing endpoints, flow's report
     - 0
     - 17
   * - worst setup, TNS and failing endpoints, our session on the placed DEF
     - +18.1 ps, 0, 0
     - -62.1 ps, -146.8 ps, 12 (all ``u_transform``)
   * - standard cells placed (taps apart)
     - 61,764
     - 61,514
   * - standard-cell area (taps apart)
     - 9,408.7 um2
     - 9,442.9 um2
   * - SLVT share
     - 9.3%
     - 23.3%
   * - utilization over the core L
     - 55.1%
     - 55.2%
   * - worst congestion estimate, horizontal
     - 94.0%
     - 65.5%

At 740.74 ps the placement repair spends SLVT rather than area: 8,589 more SLVT cells for
34 um2. The two worst placed endpoints are feed words of the first transform path
(``u_transform.g_path[0].u_feed.word``, -62.1 ps), reached from the input word registers through
four RVT repeaters that take 390 ps, so a long wire binds there rather than logic. On the routed
1.3 layout the feed words miss by 47.6 ps and pass after the swap. The other ten are the twiddle products and the normalizer's magnitude,
from -9.2 to -0.1 ps. The clock tree, routing and their repairs were not run at 740.74 ps.

What binds and what each unit needs
-----------------------------------

The bench figures of 1.3 are 1,847 core cycles a tile (at most 2,048), 2,837 from the first
sample to the last vector (at most 3,400) and 8 from the last correlation sample to the rematch
start (at most 12). A sample takes 45 cycles through a transform path, so one more stage in
each of its two general twiddle multipliers costs 2 cycles on each pass. The specification's
latency counts five such drains, and the engine's time on a tile holds the same drains, so we
count 10 cycles on the tile and on the latency. The normalizer has six stages and its write-back
count must stay odd, so an even number of new stages costs exactly that many cycles on the
forward column pass, and an odd number one more.

.. list-table::
   :header-rows: 1

   * - unit
     - what binds at SS
     - change
     - cycles: tile, latency, handoff
   * - ``u_transform``, twiddle multipliers
     - the three products of each general multiplier (16 by 17 bits) in one cycle, -69.1 ps,
       -42.0 ps after the swap
     - one more pipeline stage in each of the two general multipliers of a path (path latency
       45 to 47), or a faster multiplier structure (not measured)
     - +10, +10, 0
   * - ``u_transform``, normalizer
     - the cross products (two 12 by 12 products and a sum, -73.8 ps) and the magnitude
       estimate (-57.4 ps) fail after the swap. The result product misses by 2.0 ps after it
     - a stage after the cross products and one after the magnitude (latency 6 to 8); the
       result product by sizing, else a third stage and one more write-back stage
     - +2, +2, 0 (+4, +4, 0 with the third stage)
   * - ``u_transform``, constant twiddle, butterflies, feed, RAM writes and RAM clock gates
     - depth and memory enables, all within the swap (worst after it +16.2 ps)
     - flavour swap; for the RAM clock gates the enable one cycle earlier where the access is
       known a cycle ahead
     - 0, 0, 0
   * - ``u_peaks``, peak list
     - the one-cycle compare-and-insert loop, -66.7 ps, half of it clock skew between the list
       registers
     - flavour swap (+25.7 ps after it), with the list registers kept on one branch of the
       tree. One sample a cycle would halve the inverse row pass into the search.
     - 0, 0, 0. One sample a cycle: +512, +512, 0, tile 2,359 over 2,048
   * - ``u_peaks``, peak tests
     - products with ``peak_ratio`` and ``agree_tol``, -56.8 ps, 10 of them also under the
       ``ring_clk`` bound
     - flavour swap (+24.3 ps after it)
     - 0, 0, 0
   * - ``u_rematch``
     - the SAD tree (-64.3 ps) and ``blend_shift`` into the blend head under the crossing bound
       (-35.3 ps)
     - flavour swap (+65.0 ps after it)
     - 0, 0, 0
   * - ``u_input``, FIFOs
     - candidate buffer entries (-41.6 ps), ``vec_full`` (-58.7 ps), ``spo_almost_full``, the
       ``cand`` read clock gate
     - flavour swap
     - 0, 0, 0

With the twiddle and normalizer stages the tile takes at most 1,847 + 14 = 1,861 cycles, the
latency at most 2,851 cycles and the handoff stays at 8, so every cycle target holds. These
counts follow the specification's pipeline and were not measured on a bench. Of the changes
only one sample a cycle in the peak list breaks a target. The flavour swap takes the SLVT share
to about 17% and needs a hold repair at FF, and the clock tree and routing at 740.74 ps may add
their own misses, as the placed feed words show.

Commands
--------

The placements ran on commit c6436ee, and the timing on commit 35ebd1f, which adds only the
scripts and configuration under ``runs/speed_grade/``. The 1.3 release build in
``/var/cache/rel13/build`` was read, never written:

#. ``make place placement-figures CORE_PERIOD=740.74 SYNTH_THREADS=4 LAYOUT_THREADS=6``, then
   ``make placed-def placement-figures CORE_PERIOD=740.74 SYNTH_THREADS=4 LAYOUT_THREADS=6``
   (1.5 minutes for synthesis and placement together).
#. ``make place placed-def placement-figures FLOW_BUILD=build/flow_1188 CORE_PERIOD=841.75
   SYNTH_THREADS=4 LAYOUT_THREADS=6``.
#. ``runs/speed_grade/run.sh /var/cache/rel13/build build/speed_grade_run`` (19 minutes): the
   sign-off run ``signoff run runs/speed_grade/measure_1350.toml -D
   release=/var/cache/rel13/build --only slack -j 1``, five routed timing sessions of four
   threads one after another, two placed ones, and ``runs/speed_grade/tables.py``, which wrote
   ``runs/speed_grade/tables.rst``. A first pass of the same steps by hand gave the same
   figures.

Not run
-------

No RTL change was made, so the cycle costs above are counted, not simulated, and the pipelined
products are modelled by taking their registers out of setup timing, not synthesized. The swap
is timed on the 1.3 wires with no legalization, sizing or hold repair. Only the functional mode
was timed, at SS and FF (not TT, ``bypass`` or ``shift``), and only the slack check of sign-off
ran. The 740.74 ps flow stopped at detailed placement. Power, leakage and the 12% SLVT goal of
release 1.3 were not judged at 1350 MHz.
