Coverage of the top-level bench
===============================

Sign-off's coverage check counts the lines and branches of the RTL reached by all twelve bench
runs together, and the bar is 90% of each. Two additions to the bench, two exclusions and the
removal of two pieces of dead logic bring the figures to 99.83% of lines and 99.62% of branches.

Runs
----

The fourth and fifth rows come from
``signoff run signoff/matapedia_frc.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/coverage``,
before and after the exclusions were added. The first three come from
``signoff run signoff/matapedia_frc.toml --only design,bench,coverage -j 4`` on a copy of the
checkout that held the bench named in the row. The last row comes from
``signoff run signoff/matapedia_frc.toml --only lock,design,bench,mutants,coverage -j 4`` on the
RTL with the dead logic of the skid register and of the direct write-back removed (see
Removed logic). The row "release 1.4 RTL" comes from
``signoff run signoff/matapedia_frc.toml --only coverage -j 4 --out build/cov14`` on commit
0b58f7b, with the locked bench of release 1.3.1. Release 1.3.1 had 1,783 of 1,786 lines
(99.83%) and 785 of 788 branches (99.62%).

.. list-table::
   :header-rows: 1

   * - bench
     - exclusions
     - lines
     - branches
   * - as committed
     - none
     - 1,772 of 1,789 (99.05%)
     - 779 of 789 (98.73%)
   * - longer ``vec`` stall only
     - none
     - 1,777 of 1,789 (99.33%)
     - 781 of 789 (98.99%)
   * - fabric reset pairs only
     - none
     - 1,772 of 1,789 (99.05%)
     - 780 of 789 (98.86%)
   * - both additions
     - none
     - 1,777 of 1,789 (99.33%)
     - 782 of 789 (99.11%)
   * - both additions
     - two, below
     - 1,777 of 1,786 (99.50%)
     - 782 of 787 (99.37%)
   * - both additions, dead logic removed
     - two, below
     - 1,773 of 1,776 (99.83%)
     - 780 of 783 (99.62%)
   * - release 1.4 RTL
     - two, below
     - 1,827 of 1,830 (99.84%)
     - 804 of 807 (99.63%)
   * - release 1.4.1 RTL (record run, commit e1cdb81)
     - two, below
     - 1,851 of 1,854 (99.84%)
     - 817 of 820 (99.63%)

In the run with the dead logic removed all twelve bench runs passed, and the mutant check caught 28
of 30 mutants over all modules and 20 of 20 in control logic. Its two survivors, ``frc_input.sv``
line 198 and ``frc_reset_sync.sv`` line 12, are the two that "Mutant runs of the top-level bench"
explains. The run before the removal gave the same counts and the same two survivors.

On the 1.4 RTL the uncovered lines and branches are the same three as in release 1.3.1, the default
arms at ``frc_registers.sv`` 121 and ``frc_transform_control.sv`` 254 and 255 and the ``else`` of
``frc_input.sv`` 359. No line or branch of the 1.4 logic is left uncovered (the configuration
copies, ``peak_key``, ``gate_advance`` and the clock requests, the half products and the two new
normalizer stages). Both exclusions still match one point each.

On the 1.4.1 RTL the uncovered points are the same three, with the default arm of
``frc_registers.sv`` now at line 122. The new logic (the luma halves' written flags,
``window_ready``, the counters' clearing and hold, ``enable_armed`` and ``mult_reset``) is
covered in full.

Bench additions
---------------

In the ``stalls`` run ``vec_ready`` now stays low for 8,000 fabric cycles instead of 3,000.
The vec FIFO fills, and blend then holds a second record behind the one it cannot push, which
reaches the tail of its two-entry queue (``frc_blend.sv`` lines 129 and 136).

The ``slow_core`` run now sends its case twice. Between the two passes come 19 pairs of short
fabric resets, the second reset of each pair 4 to 40 fabric cycles after the first. One of
them finds the FIFO flush sequence parked after a reset while the core side still holds its
acknowledge (``frc_fifo_2clk.sv`` line 112). The second pass must come through whole, and the
event counters must read twice the case's counts.

Both runs stay within the interface specification. A port partner may hold ready low for any
time, and ``fab_rst_n`` may be asserted at any time. Every record and ``spo`` beat is still
compared word for word with the reference model's.

Exclusions
----------

.. list-table::
   :header-rows: 1

   * - module
     - text
     - points
     - reason
   * - ``frc_fifo_2clk``
     - ``default: begin``
     - 1
     - No input leads ``flush_state`` to the unused codes 3, 6 and 7. The arm only returns a
       code left by power-up to ``FLUSH_START``.
   * - ``frc_input``
     - ``default:   cand_head_take``
     - 1
     - ``cand_mode`` never takes ``MODE_HALT``, because only the tile stream halts on a
       malformed tile.

Unreachable logic
-----------------

No legal port sequence reaches the following code. The first is logic that can never act at
the top, and the others are arms for state codes or addresses that never occur.

.. list-table::
   :header-rows: 1

   * - file
     - lines
     - why it is never reached
   * - ``frc_input.sv``
     - 198, 335, 359
     - The luma writer's ready falls only with the pipeline reset, which also clears
       ``luma_valid``, so ``rematch_free`` is 1 in every cycle. The hold of the luma registers
       and the ``rematch_free`` term of ``route`` do nothing in the block.
   * - ``frc_fifo_2clk.sv``
     - 140 to 142
     - Default arm of the flush sequence, for codes that only power-up can leave.
   * - ``frc_input.sv``
     - 216
     - Default arm of the candidate take, for ``MODE_HALT``, which ``cand_mode`` never takes.
   * - ``frc_registers.sv``
     - 114, 115
     - A write is only accepted at one of the four writable addresses, each of which has its
       own arm.
   * - ``frc_transform_control.sv``
     - 252 to 254
     - Default arm of the phase sequence, for the unused codes 5 to 7.

The hold in ``frc_input.sv`` stays, because the unit's luma port is a ready/valid port and
its own testbench stalls it. The engine's unit bench holds ``luma_ready`` low in 30% of cycles
in its ``stalls``, ``restart_stalls`` and ``four_paths_restart`` runs, and checks every luma
beat against the reference model. With the hold and the ``rematch_free`` term of ``route``
taken out, ``make unit-engine`` failed those three runs on the luma beats and passed the
other four::

  ERROR 13608000 ns: luma tile 0 beat 3: 82e0a7e202751414cd16 0 0, expected 08de318a6147e97b5554f (413 beats wrong)

Three lines and three branches stay in the count as uncovered. An exclusion matches the source
text of a line, and each of these shares its text with live code. Line 114 of
``frc_registers.sv`` and line 252 of ``frc_transform_control.sv`` read the same as live lines 78
and 439 of the same modules, and line 253 belongs to the arm of line 252. Line 359 of
``frc_input.sv`` holds both arms of its branch, and the taken arm covers the live loads below
it.

Removed logic
-------------

Two pieces of logic that no input reaches were removed from the RTL, with this record as the
reason. Until then both stood in the table of unreachable logic. The row "both additions, dead
logic removed" in Runs was made on the changed RTL.

In ``frc_fifo_2clk.sv`` a fetch is only made while head, skid and in-flight word hold at most
one word, so the skid register and a word in flight are never valid together. When the head is
taken from a full skid, the skid now simply empties. The load of the skid from the macro in that
branch, and ``skid_valid <= inflight``, which always cleared, are gone.

In ``frc_spectrum_out.sv`` the parity flag turned eight times between a read and its result,
at the two stages before the normalizer and at its six stages, so ``direct`` was never set and
every write-back went through the write register. The direct path, its term of
``columns_done`` and the assertion on ``direct`` are gone. So are the parity flag, its copy in
stage 2 and its bit of the normalizer's tag, since only ``direct`` read them and synthesis
keeps every register. A write-back now always leaves nine enabled cycles after its read, so a
change of the normalizer's latency must keep that count odd.

After the removal the unit benches of both modules passed (``make unit-infra``,
``make unit-infra-4state`` and ``make unit-engine``), and so did the twelve runs of
``make bench``.
