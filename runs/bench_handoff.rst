Bench work for hand-off
=======================

The top-level bench was run on the frozen RTL from random register states, the three reset runs
were extended so that each reset is shown alone, in mid-traffic and with an access in the first
cycle after it ends, and the four-state reset check now changes from ``func`` to ``bypass`` and
back. The RTL was not changed.

Commands
--------

::

   make bench
   make bench-sim
   make bench-random
   make bench-random BENCH_RANDOM_SEEDS='4 5 6 7 8 9 10'
   make check-reset-four-state
   signoff run signoff/matapedia_frc.toml --only lock,design,bench -j 4 --out OUT

Results
-------

.. list-table::
   :header-rows: 1

   * - target
     - runs
     - result
   * - ``make bench`` (Verilator, registers from zero)
     - 12
     - 12 passed
   * - ``make bench-sim`` (four states)
     - 12
     - 12 passed
   * - ``make bench-random``, seeds 1, 2 and 3
     - 36
     - 36 passed, about 80 s
   * - ``make bench-random``, seeds 4 to 10
     - 84
     - 84 passed
   * - ``make check-reset-four-state``
     - 1
     - ``CHECK reset_four_state PASS 0 0``
   * - sign-off ``design``
     - 
     - 14 of 14 items passed
   * - sign-off ``bench``
     - 12
     - 18 of 18 items passed, under 4 s of simulation
   * - sign-off ``lock``
     - 
     - FAIL, see below

The sign-off bench check gave ``bench_tile_cycles`` 1,847 and ``bench_latency_cycles`` 2,837 from
run ``test=workload``, the same as before these changes.

Random start
------------

``make bench`` starts every register at zero, so a register without a working reset passes there
whenever zero happens to be its reset value. ``make bench-random`` runs all twelve bench runs
with every register and memory word inside the block drawn from a seed, while the testbench
itself stays four-state. The sinks and the valid-held checks judge nothing until the first
fabric reset has acted, and from then on every output check holds for each seed. Eleven runs
printed the same summary line for every seed as from zero, for example
``BENCH SUMMARY test=reset_core ... cuts=3 resumed=3 ring_words=18 errors=0 time=32619.1 ns``.

``test=bypass`` ended 30 ns later for seeds 1, 2 and 4 to 10, and in four states, than from zero
and for seed 3, with the same items at every port. Its ports open for the first time 3 ``test_clk``
cycles later. A FIFO whose flush sequence comes up in its halt or clear state runs that flush
on through the fabric reset, as the FIFO does for any flush already raised, and only waits for
the reset to end before it releases. One that comes up in another state is parked until the
fabric reset ends and then runs a whole flush. Both end with the pointers cleared and the core
side out of reset before the port opens, which is all the interface specification asks, so
this is a difference in timing only. In ``func`` every flush waits for the PLL to lock, and no
difference shows.

To see the target fail, a copy of ``frc_registers`` without the reset of the three event
counters was run. It passed ``make bench`` in ``test=workload`` and ``test=reset_core``, and
failed both runs for every seed of ``make bench-random``::

   FAIL test=workload,start=1: BENCH ERROR TILE_COUNT: register 08 reads 00ff, expected 000c
     BENCH ERROR FLAG_COUNT: register 09 reads b8ce, expected 000a
     BENCH ERROR RESTART_COUNT: register 0a reads 34a0, expected 0000
   FAIL test=reset_core,start=1: BENCH ERROR RESTART_COUNT: register 0a reads 34a0, expected 0000

Resets
------

The table of reset runs in the design review (section Reset runs) names the run for each reset
and case. Three checks were added, and no run was added, so the bench still has its twelve runs
and sign-off's list of runs did not change.

* ``reset_core`` has a third core reset. Both streams stop at the start of frame 5 and the reset
  comes while the last tiles of frame 4 are in the core. Frame 5's first ``lsi`` beat and
  ``cand`` word are then put on offer at the closed ports, must be taken in the first cycle
  that each ready is high again, and the block must resume with frame 5.
* ``reset_fab`` checks the same for frame 1's first beat and word, which the bench already put
  on offer during the reset.
* ``reset_ring`` asserts the ring reset between the header and the data word of the response to
  a STATUS read, where it used to wait for an idle ring.

From the logs::

   BENCH cand: item 1280 taken in the first cycle after the core reset, at 24623.8 ns
   BENCH lsi: item 11040 taken in the first cycle after the core reset, at 24625.8 ns
   BENCH frame starts taken after the reset: lsi beat 11040, cand word 1280; block resumes with frame 5 (number 5) at 24626.8 ns
   BENCH cand: item 256 taken in the first cycle after the fabric reset, at 5010.8 ns
   BENCH lsi: item 2208 taken in the first cycle after the fabric reset, at 5020.8 ns

Each new check was seen to fail. A copy of ``frc_cand_fifo`` that drops the first word taken
after each FIFO clear failed ``reset_core`` with ``expected the block to resume with frames 1, 4
and 5, the streams show 2, 4 and 5`` and ``reset_fab`` with ``spo: first item after a reset is
not the start of the frame the block resumes with``. It passed ``reset_ring``, because the first
beat after a ring reset lies inside frame 0 and is discarded anyway. A bench copy that expected
beat 2209 after the fabric reset failed with ``lsi: item 2209 was not taken in the first cycle
after the fabric reset``, and one that waited for an idle ring before the ring reset failed with
``the ring reset did not fall inside the STATUS read``.

Mode change
-----------

The four-state reset check now has three phases. After power-up in ``func`` the core is started
through the ring. Then every reset is asserted, ``test_mode`` rises with ``fab_clk`` and
``ring_clk`` stopped, and the resets are released on ``test_clk``. STATUS must read 0002 (core out
of reset, no lock) within 2 us. Last, every reset is asserted again, ``test_mode`` falls, the
functional clocks start, and the core is started again through the ring. The seven control
outputs are sampled on the fabric and ring edges of each mode from 40 ns after the last release
until the next change::

   RESET func: core running at 1528.1 ns, STATUS 0003
   RESET bypass: core out of reset at 3856.7 ns, STATUS 0002
   RESET func again: core running at 7453.1 ns, STATUS 0003
   RESET func: 3756 samples of 7 outputs
   RESET bypass: 428 samples of 7 outputs
   RESET func again: 3756 samples of 7 outputs
   RESET CHECK PASS
   CHECK reset_four_state PASS 0 0

The verdict now also needs both ``func`` phases running and the ``bypass`` line. A copy of
``frc_clock_reset`` whose core hold ignores ``test_mode`` (the core is then held while the PLL is
off, also in ``bypass``) failed with ``RESET bypass: STATUS 0000 (seen 1), expected 0002`` and
``CHECK reset_four_state FAIL 0 0``. The earlier bad input, ``+no_reset``, still fails with
``CHECK reset_four_state FAIL 3 0``: ``spo_tvalid``, ``spo_tlast`` and ``vec_valid`` stay unknown
in the first phase, and both later phases are clean, because their resets clear that state.

The bad inputs were run with commands of this form, with the broken copies outside the
repository::

   make bench-random BENCH_DIR=BAD/bench BENCH_RANDOM_RUNS='test=workload test=reset_core' \
     BENCH_RTL="... BAD/frc_registers.sv ..."
   make bench BENCH_DIR=BAD/bench BENCH_SOURCES="... BAD/matapedia_frc_tb.sv" \
     BENCH_RUNS='test=reset_fab test=reset_ring'
   make check-reset-four-state RESET_CHECK_DIR=BAD/run BENCH_RTL="... BAD/frc_clock_reset.sv ..."

Sign-off
--------

The ``lock`` group failed with ``1 of 1 locked files are missing or changed:
signoff/matapedia_frc.limits.toml``. The locked copy ends with a goal that the repository's copy
lacks (``die_area_um2`` at most 47,700 under the heading "Outline at RTL freeze"). This
difference is older than this work, which touched neither file.

Not checked
-----------

The random start runs only in the simulator of ``make bench-sim``, not in sign-off's Verilator
build, and no landing check runs it. The mutant and coverage groups of sign-off were not run
again after the reset runs changed. A ring reset's effect on the first data beat after the
ports open again is not visible, as noted above. The mode change is simulated without delays,
so it shows the resets' effect on state, not glitches on the clock roots while ``test_mode``
changes.
