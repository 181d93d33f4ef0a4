Releases
========

Release 1.4.1
-------------

Release 1.4.1 mends three faults of the 1.4 RTL, each with a test that failed on the 1.4 RTL and
passes now, and lays the mended RTL out again on the 1.4 outline (record Release 1.4.1 layout).

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
     - test
   * - a flagged tile whose window beats come slower than about one in 7 ns is scored against
       window rows of the tile that used its luma half before
     - the rematch unit took the handoff when idle with the tile's list full, and nothing held
       its luma reads until the window had been written
     - the luma writer flags a half once its last window slot (local address 119) is written;
       the sequencer holds a flagged tile's reads until then (assertion
       ``a_luma_window_written``)
     - rematch unit bench, run ``slow_window``: one window beat every 24 cycles and the last
       held back 3,000 cycles
   * - an event up to about two ring cycles before a core reset, a PLL stop or a lock loss is
       lost from TILE_COUNT, FLAG_COUNT or RESTART_COUNT
     - the core reset cleared the Gray counts, and the ring side ignored every step while it saw
       the core reset, which it saw before the event's step had crossed
     - only a ring reset clears the Gray counts, through a core-clock synchronizer set by the
       ring reset pin, and the ring side holds its last count at 0 until that clearing has
       crossed
     - ring registers' unit bench: an event of each kind k core cycles before a core reset and
       before a PLL stop, k = 0 to 40
   * - the PLL's mult pins change while its enable pin is high, at a ring reset of a running
       PLL, on leaving a test mode with scan's values in PLL_CTRL, at power-up, and on a write
       that enables the PLL with a new mult
     - enable and mult took their reset values on one edge, and nothing held the enable pin
       low under the ring reset
     - the pin is held low from the ring reset's assertion until two ring edges after its
       release, mult resets one ring cycle after the reset, and the pin rises one ring cycle
       after the enable bit
     - clocks-and-resets unit bench: a watcher fails on any change of mult while the pin is
       high

Each test was run on the 1.4 RTL first. The rematch unit bench failed at its first SAD and gave
112 of the 128 records of ``slow_window`` wrong; the ring registers' bench lost the event for
every k from 0 to 22 before a core reset and for every even k from 0 to 22 before a PLL stop; the
clocks-and-resets bench saw mult change with the pin high or in the same instant at all five
places. On the mended RTL all three pass::

   [150000] %Error: frc_rematch_tb.sv:296: Assertion failed in frc_rematch_tb: frc_rematch_tb: SAD 0 is block 0 vector 01ffe sad 35402, model block 0 vector 01ffe sad 10483
   ERROR at 57705000.0 ps: counters lost an event 0 core cycles before a core reset
   ERROR at 72225000.0 ps: counters lost an event 0 core cycles before a PLL stop, read with the clock stopped
   ERROR at 4825000.0 ps: PLL mult changed to 50 with the enable pin at 1
   ERROR at 6038334.0 ps: PLL enable pin still high after the ring reset was asserted
   (1.4 RTL)

   frc_rematch_tb: PASS, 8 tiles, 128 records, 543 SADs
   unit-rematch: all runs pass, both bad inputs fail
   clocks: 7 changes of mult at the PLL pins
   BENCH PASS
   (1.4.1 RTL)

At full rate the mends change no cycle: every log of ``make bench`` and ``make bench-1350`` is
the same as on the 1.4 RTL, with 1,849 and 1,894 tile cycles and 2,840 and 2,885 cycles of
latency. A flagged tile whose window is still arriving waits for it, about 9,800 to 10,150
cycles a tile in ``slow_window``; an unflagged tile never waits. The locked top-level bench
cannot pace the window, so the rematch fault is covered by the unit bench alone, and the
top-level inputs that showed the three faults were not run again as such.

The top-level bench from random register states (``make bench-random``) then failed in two ways.
With seed 2 the transform RAM wrapper's check that ``ce`` comes with ``clock_request`` failed on
the first core edge of ``bypass``, ``reset_ring``, ``pll_relock`` and ``workload`` (7.7 ns in
``bypass``, 1,281.9 ns once the PLL had locked), on the 1.4 RTL as well. At that edge the core
is held in reset, but ``advance`` (1) and its copy ``gate_advance`` (0) still hold their drawn
values, so the enables built from the one differ from the requests built from the other. No
access is made, since the gate stays closed and the read data never reaches a path; from the
next edge both are 1 and every term is 0. The wrapper has no reset, so its check went, and the
transform's ``a_ram_gate`` states the rule with the reset. With seed 3 ``workload`` read
TILE_COUNT 0x000d for 0x000c on the first mended RTL: the clearing synchronizer was set by the
ring domain's reset register, which the draw can hold at 1 from time 0 with no edge, so the set
never came and the drawn Gray counts were counted. The ring reset pin sets it now, as the cells'
level set does. ``make bench-random`` with seeds 1 to 3 on ``bypass``, ``reset_ring``,
``pll_relock`` and ``workload`` passed 12 of 12 after both changes.

The record run ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_FULL_THREADS=8`` in the work
tree at commit e1cdb81, on layout F (final DEF SHA-256 ``a5215dbbed88``), and signed the one
database off under both configurations, each in about 26 minutes, with the own checks after
each. The LEF abstract has the SHA-256 of the 1.0 file (``2968656bad05``). An earlier whole run
on commit a734302 had failed the crossings check, since the enable pin's copy and hold reached
the enable synchronizer with no entry of their own; commit e1cdb81 gives them one, and a run of
that check alone passed 15 of 15 before the record run.

.. code-block:: text

   PASS  crossings    15 of 15 items passed, 394 s
   PASS  slack        69 of 69 items passed, 452 s
   PASS  power        6 of 6 items passed, 882 s
   PASS  ir           3 of 3 items passed, 1407 s
   PASS  mutants      2 of 2 items passed, 1544 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS matapedia_frc: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. code-block:: text

   PASS  crossings    15 of 15 items passed, 283 s
   PASS  slack        69 of 69 items passed, 541 s
   PASS  power        6 of 6 items passed, 1081 s
   PASS  mutants      2 of 2 items passed, 1606 s
   PASS  ir           3 of 3 items passed, 1683 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS matapedia_frc_1350: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. code-block:: text

   CHECK scan_shift PASS 0 0
   CHECK reset_four_state PASS 0 0
   CHECK handoff_cycles PASS 8 12
   CHECK slvt_share PASS 17.6% 32%
   CHECK pll_rail_drop PASS 0.09% 2%
   CHECK ref_clk_transition PASS 17.5ps 40ps
   CHECK keep_out PASS 0 0
   CHECK utilization PASS 57.1% 48-58%
   CHECK clock_tree PASS 29.9ps 40ps
   CHECK test_clock_offset PASS 2.6ps 10ps
   CHECK hold_cells PASS 1904 2200

   (under matapedia_frc_1350, at 740.74 ps and mult 50)
   CHECK reset_four_state PASS 0 0
   CHECK handoff_cycles PASS 8 12
   CHECK clock_tree PASS 29.9ps 40ps

A clean clone of commit e1cdb81, built from an empty folder at eight layout threads
(``make final-views``), gave the byte-identical final DEF (``a5215dbbed88``).

The time left to resolve at each synchronizer's first stage (``runs/layout_1_4/sync_resolution.tcl``
on each run's database) is at least 677.8 ps on the 34 ``core_clk`` synchronizers at 1188 MHz
and 576.8 ps at 1350 MHz, 709.4 ps on the 43 on ``fab_clk`` and 9,400.9 ps on the 12 on
``ring_clk``. The core-clock chain that clears the event counts is the one new on
``core_clk``, and the counters' hold and the PLL enable pin's hold are the two new on
``ring_clk``.

.. list-table:: Release 1.4.1 goals, record run
   :header-rows: 1

   * - figure
     - 1.4
     - 1.4.1 at 1188 MHz
     - 1.4.1 at 1350 MHz
     - goal
   * - SIGNOFF PASS
     - pass under both
     - pass
     - pass
     - pass under both
   * - tile, latency, handoff cycles
     - 1,849 / 2,840 / 8 (1,894 / 2,885 / 8 at 1350 MHz)
     - 1,849 / 2,840 / 8
     - 1,894 / 2,885 / 8
     - within 2,048 / 3,400 / 12
   * - worst setup at SS / hold at FF
     - +55.3 / +5.7 ps (+14.5 ps setup at 1350 MHz)
     - +67.9 / +4.3 ps
     - +18.1 / +4.3 ps
     - at least 0
   * - power on the workload, TT
     - 106.4 mW (118.7 mW at 1350 MHz)
     - 106.9 mW
     - 119.2 mW
     - at most 115 mW at 1188 MHz; recorded at 1350 MHz
   * - leakage
     - 5.286 mW
     - 5.331 mW
     - 5.332 mW
     - recorded
   * - standard-cell area
     - 10,220.4 um2
     - 10,186.7 um2
     - the same layout
     - at most 10,235 um2
   * - hold cells
     - 2,065
     - 1,904
     - the same layout
     - at most 2,200
   * - SLVT share
     - 9.2%
     - 17.6%
     - the same layout
     - at most 32%
   * - ``core_clk`` skew at SS / TT / FF
     - 38.7 / 34.2 / 34.3 ps
     - 29.8 / 29.0 / 29.9 ps
     - the same tree
     - at most 40 ps
   * - static IR, ``VDD`` / ``VSS``
     - 0.97 / 2.12% (1.09 / 2.14% at 1350 MHz)
     - 0.73 / 2.08%
     - 0.83 / 2.09% (grade's memory powers)
     - at most 3%
   * - outline, pins, PLL place, LEF
     - 1.0's
     - 1.0's (LEF byte-identical)
     - the same
     - unchanged

The worst setup at 1188 MHz is again a fabric port path (``vec_ready`` into
``u_vec_fifo.u_fifo.head_data``, +67.9 ps), and at 1350 MHz a twiddle product into the next
butterfly stage of transform path 1 (+18.1 ps against +14.5 ps on 1.4). The SLVT share and the leakage rose because layout F has no
power recovery (record Release 1.4.1 layout, section Power recovery); the power stays 8.1 mW
under the goal at 1188 MHz. Mutants and coverage are in their records, sections Release 1.4.1.

Not run or not checked:

* No ``--release`` run was made for 1.4.1; the record run ran in the work tree, and the clean
  clone's identical DEF stands for a fresh build.
* The top-level inputs that showed the three faults were not run as such: the locked bench
  cannot pace the window section or place an event next to a reset, so unit benches cover the
  faults.
* The power and area census was not run on the 1.4.1 layout, so power by group and the hold
  cells by class are not measured for it.
* The cause of the 2 ps that the power recovery cost the worst path was not found.
* From earlier releases, still open: DRC samples 98 of 486 windows; LVS is a metal trace; the
  SRAM views are typical-only, so every timing and power figure is an estimate; no ATPG.

Release 1.4
-----------

Release 1.4 closes the 1350 MHz grade. The RTL gains two normalizer stages, split twiddle
products, clock requests for the transform RAMs from a copy of ``advance``, core-side copies of
the static configuration and a copy of the peak list for its tests; the flow builds one layout
at 740.74 ps with the peak list's loop under one clock parent and the hold trim reading port
checks as sign-off does (record Release 1.4 layout). The locked 1.3.1 testbench judges it at
both multipliers.

The record run ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_FULL_THREADS=8`` in the work
tree at commit 228753d, on the layout that the flow had built there from that commit's inputs
(layout C, final DEF SHA-256 ``751bc20fc4e5``). A clean clone of the same commit, built beside
it from an empty build folder at eight layout threads, gave a byte-identical final DEF and
LEF, and the LEF equals release 1.3's file. The run signed the one database off under both
configurations, each in about 28 minutes, and ran the own checks after each:

.. code-block:: text

   PASS  slack        69 of 69 items passed, 812 s
   PASS  power        6 of 6 items passed, 822 s
   PASS  ir           3 of 3 items passed, 1598 s
   PASS  mutants      2 of 2 items passed, 1709 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS matapedia_frc: 29 passed; not applicable: frozen, antenna, levels, faults, record

   PASS  slack        69 of 69 items passed, 399 s
   PASS  power        6 of 6 items passed, 968 s
   PASS  ir           3 of 3 items passed, 1500 s
   PASS  mutants      2 of 2 items passed, 1533 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS matapedia_frc_1350: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. code-block:: text

   CHECK scan_shift PASS 0 0
   CHECK reset_four_state PASS 0 0
   CHECK handoff_cycles PASS 8 12
   CHECK slvt_share PASS 9.2% 32%
   CHECK pll_rail_drop PASS 0.09% 2%
   CHECK ref_clk_transition PASS 17.5ps 40ps
   CHECK keep_out PASS 0 0
   CHECK utilization PASS 57.2% 48-58%
   CHECK clock_tree PASS 38.7ps 40ps
   CHECK test_clock_offset PASS 1.6ps 10ps
   CHECK hold_cells PASS 2065 2200

   (under matapedia_frc_1350, at 740.74 ps and mult 50)
   CHECK reset_four_state PASS 0 0
   CHECK handoff_cycles PASS 8 12
   CHECK clock_tree PASS 38.7ps 40ps

The effective constraints of the two runs differ only in the core period: ``create_clock -name
core_clk -period 0.841750`` under ``matapedia_frc`` and ``0.740740`` under
``matapedia_frc_1350``, with the four crossing bounds of one core period following it, against
the one DEF above.

.. list-table:: Release 1.4 goals, record run
   :header-rows: 1

   * - figure
     - 1.3
     - 1.4 at 1188 MHz
     - 1.4 at 1350 MHz
     - goal
   * - SIGNOFF PASS
     - pass
     - pass
     - pass
     - pass under both
   * - tile, latency, handoff cycles
     - 1,847 / 2,837 / 8
     - 1,849 / 2,840 / 8
     - 1,894 / 2,885 / 8
     - within 2,048 / 3,400 / 12
   * - worst setup at SS / hold at FF
     - +27.2 / +4.9 ps
     - +55.3 / +5.7 ps
     - +14.5 / +5.7 ps
     - at least 0
   * - power on the workload, TT
     - 104.2 mW
     - 106.4 mW
     - 118.7 mW
     - at most 115 mW at 1188 MHz; recorded at 1350 MHz
   * - leakage
     - 5.277 mW
     - 5.286 mW
     - 5.286 mW
     - recorded
   * - standard-cell area
     - 9,766.6 um2
     - 10,220.4 um2
     - the same layout
     - at most 10,235 um2
   * - hold cells
     - 1,864
     - 2,065
     - the same layout
     - at most 2,200
   * - SLVT share
     - 7.9%
     - 9.2%
     - the same layout
     - at most 32%
   * - ``core_clk`` skew at SS / TT / FF
     - 32.0 / 27.4 / 28.4 ps
     - 38.7 / 34.2 / 34.3 ps
     - the same tree
     - at most 40 ps
   * - static IR, ``VDD`` / ``VSS``
     - 0.82 / 2.06%
     - 0.97 / 2.12%
     - 1.09 / 2.14% (grade's memory powers)
     - at most 3%
   * - outline, pins, PLL place, LEF
     - 1.0's
     - 1.0's (LEF byte-identical)
     - the same
     - unchanged

The release run cloned commit c7308f9, which carries the tag ``v1.4`` and whose README gives the
figures of the record run, into an empty folder and ran ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_FULL_THREADS=12``. The clone had been built to the final views from an empty build
folder at commit 228753d, whose layout inputs c7308f9 leaves unchanged (it adds only records,
documents and ``runs/signoff.csv``), so make redid only the GDS merge. Both grades signed off,
and every own check passed with the figures of the record run:

.. code-block:: text

   PASS  slack        69 of 69 items passed, 377 s
   PASS  ir           3 of 3 items passed, 1121 s
   PASS  mutants      2 of 2 items passed, 1157 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS matapedia_frc: 29 passed; not applicable: lock, frozen, antenna, levels, faults

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        69 of 69 items passed, 259 s
   PASS  ir           3 of 3 items passed, 1186 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS matapedia_frc_1350: 30 passed; not applicable: frozen, antenna, levels, faults

The clone's folder had no locked copy beside it when the first configuration ran, so its lock
check had nothing to compare. Once the copy stood beside it, the grade's run compared the lock,
and ``signoff run signoff/matapedia_frc.toml --only lock`` in the same clone passed 3 of 3
items. The final DEF had the sum of the record run (``751bc20fc4e5``).

The time left to resolve at each synchronizer's first stage, as the setup slack from the first
stage to the second at SS with sign-off's derates and uncertainty
(``runs/layout_1_4/sync_resolution.tcl`` on each run's database), is at least 678.2 ps on the
33 ``core_clk`` synchronizers at 1188 MHz and 577.2 ps at 1350 MHz. The 43 on ``fab_clk`` keep
721.7 ps and the 10 on ``ring_clk`` 9,461.6 ps at both grades.

Release 1.3.1
-------------

Release 1.3.1 keeps the 1.3 RTL and layout and renews what surrounds them. The testbench takes
the PLL multiplier as ``+mult`` and has a second design description for the 1350 MHz grade
(record Bench for release 1.3.1), a zero-valued peak on the lattice now has a test, the scan
shift check holds every memory clock pin still through the shift (record The project's own
target checks, section Memory clocks in shift), and the functional constraints take the core
period from ``CORE_PERIOD`` with the crossing bounds following it. The shift timing of the gated
registers is read from sign-off's own reports (record Shift timing of the gated registers), and
the 1.3 layout is measured at 1350 MHz (record Speed grade at 1350 MHz).

The record run cloned commit e14fd18 beside the project and ran ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_FULL_THREADS=8``. Synthesis and every layout stage ran again, and
the final DEF came out with the SHA-256 sum of release 1.3 (``50ead4270435``), so the variable
core period times exactly as the fixed one did at its default. Sign-off took 25 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        69 of 69 items passed, 538 s
   PASS  power        6 of 6 items passed, 700 s
   PASS  bench        18 of 18 items passed, 859 s
   PASS  gatesim      24 of 24 items passed, 1276 s
   PASS  mutants      2 of 2 items passed, 1475 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS matapedia_frc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The recorded figures equal those of release 1.3, so ``runs/signoff.csv`` did not change. Every
own check passed with the 1.3 figures:

.. code-block:: text

   CHECK scan_shift PASS 0 0
   CHECK reset_four_state PASS 0 0
   CHECK handoff_cycles PASS 8 12
   CHECK slvt_share PASS 7.9% 12%/32%
   CHECK pll_rail_drop PASS 0.09% 2%
   CHECK ref_clk_transition PASS 17.8ps 40ps
   CHECK keep_out PASS 0 0
   CHECK utilization PASS 56.0% 48-58%
   CHECK clock_tree PASS 32.0ps 40ps
   CHECK test_clock_offset PASS 2.5ps 10ps
   CHECK hold_cells PASS 1864 2200

The scan shift check now watches the 26 memory clock pins as well, and the handoff check counts
166 handoffs in 13 runs, 8 more than at 1.3 because ``periodic`` has a third frame.

The release run cloned commit d88865c, which carries the tag ``v1.3.1`` and whose README gives
the figures of the record run, into an empty folder beside the project and ran ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_FULL_THREADS=8``. It took 47 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 458 s
   PASS  slack        69 of 69 items passed, 460 s
   PASS  bench        18 of 18 items passed, 653 s
   PASS  gatesim      24 of 24 items passed, 1246 s
   PASS  ir           3 of 3 items passed, 1390 s
   PASS  mutants      2 of 2 items passed, 1508 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS matapedia_frc: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed with the figures of the record run, and the final DEF had the sum of
releases 1.3 and 1.3.1's record run (``50ead4270435``). The 1350 MHz grade has no sign-off
configuration in this release, so its figures are those of the speed grade record and the bench
record, not of a release run.

Release 1.3
-----------

Release 1.3 is the 1.2 function with memory and register clock gates, a trimmed hold repair and
power recovery, laid out afresh on the 1.2 outline, pins, PLL place and power grid (record
Release 1.3 layout). The tag ``v1.3`` stands on commit 62d960f, whose README gives the figures of
the recorded run; its layout inputs are those of commit c1a70ea, on which the record run was made.

The release run cloned commit 62d960f into an empty folder beside the project and ran ``make
signoff SIGNOFF_FLAGS=--release SIGNOFF_FULL_THREADS=8``: synthesis, the whole flow at the
default eight layout threads, the GDS and views, every sign-off check and the own checks.
It took 44 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        69 of 69 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS matapedia_frc: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed with the figures of the recorded run (``clock_tree`` 32.0 ps,
``utilization`` 56.0%, ``slvt_share`` 7.9%, ``ref_clk_transition`` 17.8 ps,
``test_clock_offset`` 2.5 ps, ``hold_cells`` 1,864, ``scan_shift`` through eight chains). The
final DEF had the same SHA-256 sum as that of the recorded run (``50ead4270435``), and the record
check found all 17 recorded figures within its bounds. A first release run of the same commit, in
a folder away from the project, gave the same checks, figures and DEF sum, except that the lock
check did not apply there (it compares the project only from its own place); the run above was
made to have the lock compared.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - worst setup and hold slack, every mode and corner
     - +6.1 ps, +9.5 ps
     - +27.2 ps, +4.9 ps
   * - static drop on ``VDD``, ``VSS``
     - 1.87%, 2.09%
     - 0.82%, 2.06%
   * - power on the workload, TT (release goal at most 115 mW)
     - 174.1 mW
     - 104.2 mW
   * - leakage on the workload, TT (release goal below 5.311 mW)
     - 5.311 mW
     - 5.277 mW
   * - cells after synthesis
     - 60,701
     - 57,213
   * - cell area (release goal at most 9,900 um2)
     - 10,235 um2
     - 9,767 um2
   * - hold cells (release goal at most 2,200)
     - 4,448
     - 1,864
   * - SLVT share of cells (release goal at most 12%)
     - 14.3%
     - 7.9%

Release 1.2
-----------

Release 1.2 is the 1.1 function in the sources, laid out afresh (record Release 1.2 layout). The
tag ``v1.2`` stands on commit 88615ba, whose README gives the figures of the recorded run.

The release run cloned commit 88615ba into an empty folder beside the project and ran ``make
signoff SIGNOFF_FLAGS=--release SIGNOFF_FULL_THREADS=8``: synthesis, the whole flow at the
default eight layout threads, the GDS and views, every sign-off check and the own checks.
It took 37 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        72 of 72 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS matapedia_frc: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed with the figures of the recorded run (``clock_tree`` 21.0 ps,
``utilization`` 57.2%, ``slvt_share`` 14.3%, ``ref_clk_transition`` 17.6 ps, ``scan_shift``
through eight chains). The final DEF had the same SHA-256 sum as that of the recorded run
(``880753db1dcd``), and the record check found all 17 recorded figures within its bounds.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - worst setup and hold slack, every mode and corner
     - +7.8 ps, +9.9 ps
     - +6.1 ps, +9.5 ps
   * - static drop on ``VDD``, ``VSS``
     - 1.87%, 2.08%
     - 1.87%, 2.09%
   * - power on the workload, TT
     - 173.9 mW
     - 174.1 mW
   * - cells after synthesis
     - 60,701 (patched copy); 126 added to the 1.0 layout
     - 60,701
   * - cell area
     - 10,207 um2
     - 10,235 um2

Release 1.1
-----------

Release 1.1 is the peak floor ECO on the 1.0 database (record Peak floor ECO). The tag ``v1.1``
stands on commit 8d69a26, whose README gives the figures of the recorded run.

The release run cloned commit 8d69a26 into an empty folder beside the project and ran ``make
signoff SIGNOFF_FLAGS=--release SIGNOFF_FULL_THREADS=8``. It built release 1.0 from its
unchanged sources (synthesis and the whole flow at the default eight layout threads), signed it
off with the 1.0 configuration, ran the own checks, and then checked that the 1.0 database's
figures equal the 1.0 record, ran the ECO stage, its final report and GDS and its views, signed
off the ECO's configuration and ran the own checks inside the patched copy. It took 55 minutes:

.. code-block:: text

   SIGNOFF PASS matapedia_frc: 30 passed; not applicable: frozen, antenna, levels, faults
   eco start: PASS, 15 figures equal the 1.0 record
   PASS  frozen       5 of 5 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS matapedia_frc_peak_floor: 31 passed; not applicable: antenna, levels, faults

Every own check passed on both layouts with the figures of the recorded runs (``clock_tree``
19.5 ps, ``utilization`` 57.1% and 57.2%, ``scan_shift`` through eight chains, the ring chain
of 152 in 1.1). The ECO's final DEF had the same SHA-256 sum as that of the recorded run, and
the frozen figures were again 126 cells added, none moved, removed or resized, and 302 nets
rerouted.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - worst setup and hold slack, every mode and corner
     - +7.7 ps, +9.9 ps
     - +7.8 ps, +9.9 ps
   * - static drop on ``VDD``, ``VSS``
     - 1.87%, 2.08%
     - 1.87%, 2.08%
   * - power on the workload, TT
     - 173.9 mW
     - 173.9 mW
   * - cells after synthesis
     - 60,808
     - 60,701 (patched copy); 126 added to the 1.0 layout
   * - cell area
     - 10,191 um2
     - 10,207 um2

Release 1.0
-----------

Release 1.0 is the layout of commit f8bc491: the power grid of one M8 mesh (record Power grid
closure) and the clock branches balanced on extraction-like estimates (record Clock tree
balance). The tag ``v1.0`` stands on the commit after the release run, which adds this record
and the README's status and changes nothing that the build or sign-off reads.

The run
~~~~~~~

The layout was made by ``make signoff SIGNOFF_FLAGS=--record LAYOUT_THREADS=8
SIGNOFF_FULL_THREADS=8`` at commit f8bc491, which wrote ``runs/signoff.csv`` and gave SIGNOFF
PASS with 29 checks passing. The release run, ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_FULL_THREADS=8`` at commit fa0dcd0, on the same build, then applied the release bars
and compared the figures with that record. The stage stamps matched, so the flow redid no
stage, and the views were written again from the final database. The sign-off command took 23
minutes and the whole target 28:

.. code-block:: text

   PASS  drc          3 of 3 items passed
         note: the deck ran on 98 of the die's 486 windows; --seed draws others
   PASS  ir           3 of 3 items passed
   PASS  slack        72 of 72 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS matapedia_frc: 30 passed; not applicable: frozen, antenna, levels, faults

The four checks that do not apply: nothing is frozen (no ECO), ASAP7 has no antenna rules,
the block has no hardened sub-block, and the project lists no fault of its own. The project's
own checks, run by the same target on the same layout:

.. code-block:: text

   CHECK scan_shift PASS 0 0
   CHECK reset_four_state PASS 0 0
   CHECK handoff_cycles PASS 8 12
   CHECK slvt_share PASS 10.5% 32%
   CHECK pll_rail_drop PASS 0.09% 2%
   CHECK ref_clk_transition PASS 17.5ps 40ps
   CHECK keep_out PASS 0 0
   CHECK utilization PASS 57.1% 48-58%
   CHECK clock_tree PASS 19.5ps 40ps

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - static drop on ``VDD``, ``VSS``, ``VDD_PLL`` (sign-off ir, at 5 mW for the PLL)
     - 1.87% (13.1 mV), 2.08% (14.5 mV), 0.11% (0.76 mV)
   * - worst setup and hold slack, every mode and corner
     - +7.7 ps, +9.9 ps
   * - core clock skew at SS, TT, FF (own check)
     - 19.5, 15.2, 18.0 ps
   * - power on the workload, TT
     - 173.9 mW
   * - cells after synthesis (without buffers and ties)
     - 60,808 (60,668)
   * - die area
     - 47,642 um2 (goal at most 47,700 um2)
   * - mutants caught, coverage of lines and branches
     - 28 of 30 and 20 of 20; 99.83%
   * - DRC markers outside the rule classes that stock blocks break
     - 0 in the 98 windows drawn (57,690 stock-class markers in 19 rules)

Reproduction
~~~~~~~~~~~~

The release repeats from a clean checkout at the same thread count. The tag ``v1.0`` was cloned
into an empty folder and built with ``make signoff LAYOUT_THREADS=8 SIGNOFF_FULL_THREADS=8``:
synthesis, the whole flow, the views, sign-off and the own checks took 35 minutes. Sign-off gave
SIGNOFF PASS with 29 checks passing (``lock`` is not applicable outside the project's own
folder), its ``record`` check found all 17 figures within 2% of the committed record, and every
own check printed the same figure as the release run. The M8 mesh layout before the tree change
(commit 3979016) had repeated in the same way, and its DRC was also clean in 98 more windows
drawn with ``--seed 7``.

Hand-off views
~~~~~~~~~~~~~~

``make views`` wrote them from the final database of the release layout into ``build/flow/views``:
the GDS, the LEF abstract, Liberty at SS, TT and FF, the netlist, SPEF for each corner and the
SDC. The integration notes give the figures that the chip needs, and the third integration
try (record Integration try of the hand-off views) read these views. The PLL's LEF and Liberty
are the project's, in ``macros/``.

What the release does not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The DRC deck judged 98 of the die's 486 windows of the release layout. LVS traced metal to the
  cells' pins, since the kit has no LVS deck, with the SRAMs and the PLL as black boxes.
* Timing and power of paths through the SRAMs rest on their typical-only views, and power and
  drop on Liberty's and the specification's figures for the macros.
* Scan chains are flushed by simulation; no ATPG was run.
* The drop figures are the block's own, with ideal supplies at the bumps.
