Bench for release 1.3.1
=======================

The top-level bench now runs the core at the PLL multiplier that ``+mult`` gives, 44 (1188 MHz)
by default or 50 (1350 MHz) for the faster grade, on the 1.3 RTL. The RTL was not changed.

Multiplier
----------

PLL_CTRL comes out of reset with mult 44 and the enable clear, so the bench enables the PLL with
one write of ``mult << 8 | 1``, as the integration notes (section PLL configuration) allow while
the PLL is disabled. ``pll_relock`` disables it at the same mult and enables it again, and
``reset_ring`` enables it with the same word in the first ring cycle after the ring reset. The
figures are measured against a core period of 37.04/mult ns. The behavioural PLL model gives
740.8 ps at mult 50, 0.01% from the 740.74 ps of the constraints.

Each run limit was set for the core at mult 44 and is now multiplied by 44/mult, so it is exactly
the old value at the default and shorter at mult 50. The quiet limit (40 us without a transfer)
and the 20 us wait for the core to start are kept, because they guard holds that the bench counts
in fabric cycles, ring accesses and the PLL's lock time of 32 reference cycles. ``bypass`` (core
on ``test_clk``) and ``slow_core`` (mult 8) keep their own clocks and limits whatever ``+mult``
says. In ``ring`` the refused and accepted mult changes use the run's own mult plus and minus one
(45 and 43 at the default, as before).

``design_1350.json`` is ``design.json`` with ``+mult=50`` added to each of its twelve runs.
``make bench-1350`` reads the runs from it and runs them in the bench's Verilator build. It fails
when it finds no runs (tried with a missing file) and takes 46 s from a clean build, so it was
added to the function part of ``make ci``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - mult 44, before
     - mult 44
     - mult 50
   * - tile cycles
     - 1,847
     - 1,847
     - 1,892
   * - latency cycles
     - 2,837
     - 2,837
     - 2,884
   * - longest handoff (cycles)
     - 8
     - 8
     - 8
   * - handoffs, all runs
     - 158 in 13 runs
     - 166 in 13 runs
     - 142 in 12 runs
   * - sign-off bench simulation, wall time
     - 2.98 s
     - 2.69 s
     - 3.14 s

"Before" is commit c6436ee, the other columns are commit 567849c. The tile and latency cycles come
from ``test=workload``, the handoffs from the own handoff check. The 8 handoffs more at mult 44 are
the new tiles of ``periodic`` (below). At mult 50 the workload's tiles come 1,394 ns apart, which
is 1,882 core cycles against 1,837 at mult 44. We take the difference to be the parts of each tile
that run on the fabric clock (552 ``lsi`` beats at 1.0 ns, for example), which do not shrink with
the core period::

   BENCH tiles 12: tile spacing in 1546.0 ns, out 1554.6 ns; worst latency 2388.0 ns; core period 0.8418 ns
   BENCH tiles 12: tile spacing in 1394.1 ns, out 1401.6 ns; worst latency 2136.0 ns; core period 0.7408 ns

At the default every log of ``make bench`` at commit f9c936e, the bench change alone, was the same
as at c6436ee, line for line, apart from its first line, which now gives mult and the core period.

Commands
--------

::

   make bench                      # 13 of 13 passed, before and after
   make bench-1350                 # 12 of 12 passed
   make bench-sim                  # 13 of 13 passed
   make bench-sim BENCH_RUNS='$(BENCH_1350_RUNS)'                       # 12 of 12 passed
   make bench-random BENCH_RANDOM_RUNS='$(BENCH_RUNS) $(BENCH_1350_RUNS)'  # 75 of 75 passed
   make check-handoff-cycles       # CHECK handoff_cycles PASS 8 12
   make check-handoff-cycles HANDOFF_CHECK_RUNS='$(BENCH_1350_RUNS)' \
     HANDOFF_CHECK_DIR=build/checks50/handoff_cycles                   # CHECK handoff_cycles PASS 8 12
   make cases-check                # passed
   signoff run signoff/matapedia_frc.toml --only design,bench -j 6 --out build/sig/bench
   signoff run build/matapedia_frc_1350.toml --only design,bench -j 6 --out build/sig/bench1350

``build/matapedia_frc_1350.toml`` is a copy of the sign-off configuration that names
``design_1350.json``, kept out of the repository. Both sign-off runs passed ``design`` (14 of 14
items) and ``bench`` (18 of 18), with every clock applied at its stated period.

Zero-valued peak
----------------

A peak of value 0 is not positive, so it never agrees (specification, section Peaks and the
lattice test). No case had such a peak, and a mutant that took it as positive survived the
seed 3 draws of releases 1.2 and 1.3. ``periodic`` now ends with a third frame of 4 x 2 tiles.
Its first two frames are as before, with the same content and candidates. Column 3 is a still
grille of single dots 16 pixels apart, whose correlation surface is exactly 8,192 at (0, 0) and
(16, 0) and 0 everywhere else. The tile is flagged with a lattice vector of (-16, 0), and its third
peak is the zero at (1, 0), next to the first peak. A faint 2x2 patch, 6 codes above the ground,
moves by (1, 0) in block 5 of row 0 and block 10 of row 1, too weak to change a bit of the
spectrum. Only the vector (1, 0) matches that block exactly, and no motion estimator candidate
gives it, so the block's record changes if the zero peak is taken. In row 1 the same holds for
the zero peak of the tile above.

The case generator checks all of this on the model, with a zero-valued peak taken as positive as
a deliberate fault, own or above. A grille 8 pixels apart (four real peaks) and a patch that stays
still each made the generator fail. On the RTL, hand-made copies with the positive test stuck at 1
failed ``periodic``, and the seed 3 draw now catches the mutant (see Mutant runs of the top-level
bench, Release 1.3.1). ``periodic`` takes 37.3 us of simulated time at mult 44, against 24.9 us
before.

Not checked
-----------

Sign-off's gate-level runs, the four-state reset check and the scan shift check were not run on
the new bench. The bench was not run at multipliers other than 44, 50 and the 8 of ``slow_core``.
Timing of the layout at 740.74 ps is not part of this record.
