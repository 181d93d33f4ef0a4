Mutant runs of the top-level bench
==================================

Sign-off's mutant check draws 30 mutants over all modules and 20 in control logic.

.. list-table::
   :header-rows: 1

   * - bench
     - all modules
     - control logic
     - result
   * - eleven runs
     - 25 of 30 (83%)
     - 18 of 20
     - below the 85% bar
   * - twelve runs, with the tests below
     - 28 of 30 (93%)
     - 20 of 20
     - both bars met

The first run left seven survivors. Five were answered with tests: the bypass run now checks
that the PLL never locks in the test modes and that a core reset lets the record on offer go
through, and a new run, ``slow_core``, runs the core at mult 8, so that the input FIFO fills,
the engine idles after a frame's first tile (which exposes a stray row-above read) and a fabric
reset meets a slow core. The design was not changed.

Two survivors remain, and neither changes what the interface specification defines:

* ``frc_input.sv`` line 198, ``to_engine`` stuck at 1: window beats wait for the engine to take
  a tile's last luma beat. Only ``vec_valid`` and ``lsi_tready`` move, by one or two fabric
  cycles; no data changes and nothing can deadlock. Catching it would need cycle-exact port
  timing, which the specification leaves free.
* ``frc_reset_sync.sv`` line 12, the first stage of the lock synchronizer on the PLL clock
  stuck at 0: the clock gate opens one PLL edge earlier, while the separate 10-stage lock hold
  still releases the core reset on the same edge. Port traces are identical in every run.
