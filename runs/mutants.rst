Mutant runs of the top-level bench
==================================

Release 1.4.1
-------------

Release 1.4.1 changes the rematch unit's start of luma reads, the event counters and the PLL
enable pin, and keeps the locked bench. The default draw ran in both configurations of the
record run on commit e1cdb81, at ``mult`` 44 and 50, and seeds 1 to 3 ran in a clean clone of
the same commit with ``signoff run signoff/matapedia_frc.toml --only mutants --seed N -j 2 --out
build/mut141/seedN``, three at a time, each in 11.5 to 14 minutes.

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control logic
     - result
   * - default (both configurations)
     - 28 of 30 (93%)
     - 20 of 20
     - both bars met
   * - seed 1
     - 28 of 30 (93%)
     - 16 of 20
     - both bars met
   * - seed 2
     - 28 of 30 (93%)
     - 19 of 20
     - both bars met
   * - seed 3
     - 27 of 30 (90%)
     - 19 of 20
     - both bars met

The default, seed 1 and seed 2 draws leave the survivors of release 1.4, with the answers given
there. Seed 3 leaves the four below; three repeat earlier survivors, and one is new.

.. list-table::
   :header-rows: 1

   * - mutant
     - answer
   * - ``frc_input.sv`` 296, bit 2 of ``frame_number`` inverted
     - unanswered while the bench is locked (Release 1.3.1); the prover settled it as
       equivalent in 1.4's seed 3 and left it open here
   * - ``frc_ring_node.sv`` 83, ring reset of ``answer_data`` stuck at 0
     - equivalent (Release 1.2)
   * - ``frc_clock_reset.sv`` 176, ``~test_mode`` stuck at 0 in ``core_hold_seen``
     - equivalent (Release 1.2)
   * - ``frc_luma_writer.sv`` 84, ``row[0]`` stuck at 1 as the condition of the odd row
       buffer's load
     - equivalent by reading, below

With the mutant the odd row buffer also loads the beats of even rows, while the even row buffer
loads as before. A slot is written to the RAMs only once the odd row has delivered every beat
that the slot's three words hold (beats 0 to 2 and 2 to 3 of a tile row, 0 to 2, 2 to 4 and 4 to
5 of a window row), so at each write the slot's part of the odd buffer holds odd-row data again.
The next pair's even row starts at beat 0, which the last slot of a row does not hold. The
prover did not settle it, and no port trace was compared, so the argument rests on reading.
No draw fell on the new logic: the luma halves' written flags, ``window_ready``, the counters'
clearing and hold chains, ``enable_armed`` or ``mult_reset``.

Release 1.4
-----------

Release 1.4 changes the RTL for the 1350 MHz grade and keeps the locked bench of release 1.3.1.
The twiddle multiplier registers half products, the normalizer has eight stages, the transform
RAMs' clock gates take a request formed from ``gate_advance``, the peak tests and the blend read
core-side copies of the static configuration, and the peak tests read the copy ``peak_key`` of
the peak list. We ran the four draws on commit 0b58f7b, one after another, with
``signoff run signoff/matapedia_frc.toml --only mutants [--seed N] -j 4 --out build/mut14/<name>``,
each in 5.4 to 6.4 minutes.

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control logic
     - result
   * - default
     - 28 of 30 (93%)
     - 20 of 20
     - both bars met
   * - seed 1
     - 28 of 30 (93%)
     - 16 of 20
     - both bars met
   * - seed 2
     - 28 of 30 (93%)
     - 19 of 20
     - both bars met
   * - seed 3
     - 29 of 30 (97%)
     - 19 of 20
     - both bars met

Seven of the drawn mutants sit in logic that 1.4 changed. Five are on the twiddle
multiplier's half products and their sums (``frc_complex_multiplier.sv`` 42, 51 twice and 57
caught in ``bypass``, and bit 23 of ``im_upper`` stuck at 1 on line 39 proved
equivalent in seed 2). One is on the shift by the blend's ``blend_shift`` copy
(``frc_blend.sv`` 92, caught in ``bypass``), and one on the peak tests' ``agree_tol`` copy, which
survived. No draw fell on ``gate_advance``, the clock requests or ``peak_key``. In seed 3 the
prover also settled ``frc_input.sv`` 296, the ``frame_number`` survivor of release 1.3.1, as
equivalent, and sign-off set aside two mutants on the luma writer's RAM pins by its rule and
redrew them.

Survivors:

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - answer
   * - default
     - ``frc_peak_tests.sv`` 82, ``agree_tol[0]`` stuck at 1
     - caught by ``make unit-peaks``, below
   * - default
     - ``frc_input.sv`` 198, ``to_engine`` stuck at 1
     - timing only (Release 1.2)
   * - seed 1
     - ``frc_ram_256x34.sv`` 17 (``u_peaks.u_table.u_peak_ram0``), ``~test_se`` stuck at 1
     - answered by the own check scan_shift (Release 1.3.1)
   * - seed 1
     - ``frc_regfile_64x64.sv`` 27 (``u_spo_fifo`` read clock), ``~test_se`` stuck at 1
     - answered by the own check scan_shift (Release 1.3.1)
   * - seed 1
     - ``frc_regfile_32x46.sv`` 26 (``u_vec_fifo`` write clock), ``~test_se`` stuck at 1
     - answered by the own check scan_shift (Release 1.3.1)
   * - seed 1
     - ``frc_input.sv`` 158, ``lsi_mode == MODE_WAIT`` stuck at 1 in ``align_ready``
     - timing only (Release 1.2)
   * - seed 1
     - ``frc_fft_twiddle.sv`` 129, enable of ``out_side`` stuck at 1, path 0 stage 0
     - equivalent for every run (Release 1.2)
   * - seed 1
     - ``frc_spectrum_out.sv`` 151, advance of ``spo_word`` stuck at 1
     - equivalent (Release 1.2, line 148 there)
   * - seed 2
     - ``frc_transform_control.sv`` 477, bit 16 of ``stage2_address`` (bit 0 of RAM 2's held
       address) stuck at 0
     - equivalent (Release 1.2, line 475 there)
   * - seed 2
     - ``frc_peak_table.sv`` 86, bit 3 of ``beat_column`` inverted
     - equivalent (Release 1.3.1)
   * - seed 2
     - ``frc_fft_path.sv`` 57, bit 1 of the input count stuck at 0, path 0
     - equivalent (Release 1.2)
   * - seed 3
     - ``frc_ring_node.sv`` 83, ring reset of ``answer_data`` stuck at 0
     - equivalent (Release 1.2)
   * - seed 3
     - ``frc_clock_reset.sv`` 176, ``~test_mode`` stuck at 0 in ``core_hold_seen``
     - equivalent (Release 1.2)

Only the first is new. The register ``agree_tol`` in ``frc_peak_tests.sv`` reloads from
``cfg_agree_tol`` on every core edge, and with bit 0 stuck at 1 a tolerance of 0 acts as 1 and a
tolerance of 2 as 3. The top-level bench runs every tile at the default AGREE_TOL of 1, where the
bit is 1 anyway. Only the ``ring`` run writes 2, and it reads the value back from the ring register
with no tile in flight, so no run of the locked bench can see the mutant. The peak unit bench sets
the tolerance per tile and has frames at AGREE_TOL 0, 2 and 3. We made a mutated version of
``frc_peak_tests.sv`` outside the repository, in which the register loads
``{cfg_agree_tol[1], 1'b1}``, and built the unit bench against it with
``make unit-peaks PEAKS_BUILD=<scratch> PEAKS_SOURCES=<the list with that file>``. It failed on 14
of the 393 handoffs, all in tiles at AGREE_TOL 0 and 2, on the agreement bits::

   peaks: handoff 298 at cycle 193520: flagged 1 ok 00001011 info 1482 peaks 000000000000cb21becb3f89
   peaks: handoff 308 at cycle 199932: flagged 1 ok 00001111 info 1d80 peaks 000000000000efedf9f8028b
   peaks: handoff 320 at cycle 207154: flagged 1 ok 00001011 info 0580 peaks 00000000000028e33924f145
   peaks: 379 passed, 14 failed

``make unit-peaks`` on the design passes all 393 handoffs, so the unit bench needs no change.
Sign-off's draw does not run the unit benches, so this mutant will still be listed as a
survivor wherever a draw picks it.

Every other survivor repeats one of an earlier release with the same change, and the files it
sits in are unchanged in 1.4 except for ``frc_spectrum_out.sv`` and ``frc_transform_control.sv``,
where lines were added above it. For those two we read the changed RTL again.
``spo_word`` is still loaded on ``advance && stage1_valid`` and pushed in the next cycle, and
``gate_advance`` and ``read_gate`` reach only the clock requests, never the held address of
RAM 2. ``advance`` still falls only on a stall in the forward column pass
(``spo_almost_full``) and on the handoff hold of the inverse row pass
(``frc_transform_control.sv`` 525 to 528). The deeper normalizer moves the write-back within
the column pass and adds no other stall, so the earlier answers still hold. The three
``~test_se`` survivors are on memory wrappers that 1.4 does not touch.

Coverage on the 1.4 RTL, from
``signoff run signoff/matapedia_frc.toml --only coverage -j 4 --out build/cov14``, is 1,827 of
1,830 lines (99.84%) and 804 of 807 branches (99.63%), above the 99.83% and 99.62% of release
1.3.1 (see "Coverage of the top-level bench").

Not run or not checked:

* The arguments reused from earlier releases rest on reading the RTL and on the port trace
  comparisons made for release 1.2. We did not compare port traces again on 1.4.
* The scan_shift answer to the ``~test_se`` survivors was shown on the 1.3 routed netlist. The
  1.4 layout was not built here, so the check was not repeated on it.
* The mutated ``frc_peak_tests.sv`` forces the bit at the register's input rather than at its
  output, which is the same after the first core edge. Only the unit bench ran on it.
* Gate-level runs, ``make bench-random`` and the 1350 MHz configuration were not run for these
  draws.

Release 1.3.1
-------------

Release 1.3.1 keeps the 1.3 RTL and renews the bench: it takes the PLL multiplier as ``+mult``
(default 44), and ``periodic`` gained a last frame whose column 3 answers the zero-valued peak of
``frc_peak_tests.sv`` 92 (see Bench for release 1.3.1). We ran the four draws on commit 567849c
with ``signoff run signoff/matapedia_frc.toml --only mutants [--seed N] -j 6 --out build/mut/<name>``,
each in 3.6 to 4.5 minutes, and seed 3 once more on the 1.3 bench of commit c6436ee to see the
survivor before the test.

.. list-table::
   :header-rows: 1

   * - draw
     - bench
     - all modules
     - control logic
     - result
   * - seed 3
     - 1.3 (c6436ee)
     - 27 of 30 (90%)
     - 19 of 20
     - both bars met
   * - default
     - 1.3.1 (567849c)
     - 28 of 30 (93%)
     - 20 of 20
     - both bars met
   * - seed 1
     - 1.3.1
     - 28 of 30 (93%)
     - 16 of 20
     - both bars met
   * - seed 2
     - 1.3.1
     - 28 of 30 (93%)
     - 19 of 20
     - both bars met
   * - seed 3
     - 1.3.1
     - 28 of 30 (93%)
     - 19 of 20
     - both bars met

The seed 3 draw on the new bench catches ``frc_peak_tests.sv`` 92 in ``test=periodic``::

   14,all,caught,test=periodic,"rtl/frc_peak_tests.sv:92: '|peak_value[k][14:0]' stuck at 1, ..."

The draw's netlist puts this mutant on bit 2 of ``held_positive``, the third peak, which is the
zero peak of the new tile. A hand-made copy with the change on that bit failed ``periodic`` at
mult 44 and 50 on the two records that the case was built for::

   BENCH ERROR vec: mismatch at item 245 (packet beat 5), 29732.750 ns: expected 00018ff008 seen 0000000001
   BENCH ERROR vec: mismatch at item 314 (packet beat 10), 36037.750 ns: expected 00018ffc01 seen 0000000001

The same peak test sits in the peak table for the peaks of the tile above
(``frc_peak_table.sv`` 163 and 164). A copy with that term stuck at 1 failed ``periodic`` on
item 314, the block of row 1 whose vector only the zero peak above would give.

Survivors:

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - answer
   * - default
     - ``frc_input.sv`` 198, ``to_engine`` stuck at 1
     - timing only (Release 1.2)
   * - default
     - ``frc_ram_256x64.sv`` 17, ``u_rematch.u_luma_ram3`` clock enable with ``ce`` stuck at 1
     - power only (Release 1.3)
   * - seed 1
     - ``frc_ram_256x34.sv`` 17 (``u_peaks.u_table.u_peak_ram0``), ``~test_se`` stuck at 1
     - answered by the own check scan_shift, which watches every memory clock pin through the
       shift; record Own checks
   * - seed 1
     - ``frc_regfile_64x64.sv`` 27 (``u_spo_fifo`` read clock), ``~test_se`` stuck at 1
     - answered by the own check scan_shift, which watches every memory clock pin through the
       shift; record Own checks
   * - seed 1
     - ``frc_regfile_32x46.sv`` 26 (``u_vec_fifo`` write clock), ``~test_se`` stuck at 1
     - answered by the own check scan_shift, which watches every memory clock pin through the
       shift; record Own checks
   * - seed 1
     - ``frc_input.sv`` 158, ``lsi_mode == MODE_WAIT`` stuck at 1 in ``align_ready``
     - timing only (Release 1.2)
   * - seed 1
     - ``frc_fft_twiddle.sv`` 129, enable of ``out_side`` stuck at 1, path 0 stage 0
     - equivalent for every run (Release 1.2)
   * - seed 1
     - ``frc_spectrum_out.sv`` 148, advance of ``spo_word`` stuck at 1
     - equivalent (Release 1.2)
   * - seed 2
     - ``frc_transform_control.sv`` 475, bit 16 of ``stage2_address`` (bit 0 of RAM 2's held
       address) stuck at 0
     - equivalent (Release 1.2)
   * - seed 2
     - ``frc_peak_table.sv`` 86, bit 3 of ``beat_column`` inverted
     - equivalent, below
   * - seed 2
     - ``frc_fft_path.sv`` 57, bit 1 of the input count stuck at 0, path 0
     - equivalent (Release 1.2)
   * - seed 3
     - ``frc_input.sv`` 296, bit 2 of ``frame_number`` inverted
     - equivalent, below
   * - seed 3
     - ``frc_ring_node.sv`` 83, ring reset of ``answer_data`` stuck at 0
     - equivalent (Release 1.2)
   * - seed 3
     - ``frc_clock_reset.sv`` 176, ``~test_mode`` stuck at 0 in ``core_hold_seen``
     - equivalent (Release 1.2)

Every survivor but the two below repeats one of the earlier releases, on the same line and with
the same change, and the argument given there still holds, since the RTL is unchanged. The three
``~test_se`` survivors only let a memory clock run while the chains shift. No bench run shifts
with the memories live, so the bench cannot see them, and they still survive sign-off's mutant
check. The own scan shift check answers them on the routed netlist: it holds all 26 memory clock
pins still through the shift, and it fails on copies of the 1.3 routed netlist in which each of
these three gates takes its enable from its macro's own enable pin, as the mutant leaves it
(22,331 edges on ``u_peak_ram0``'s ``clk``, 106 on the ``u_spo_fifo`` register file's ``rclk``
and 4,306 on the ``u_vec_fifo`` register file's ``wclk``; record The project's own target checks, section Memory
clocks in shift).

The two that release 1.3 left open have these arguments:

* ``frc_peak_table.sv`` 86: ``beat_column`` reaches only the address of the second beat of a table
  access, ``{beat_column, 1}``, and it is loaded for writes and reads alike. With bit 3 inverted the
  second beat of column c is written and read at c XOR 8, a one-to-one relabelling of the
  second-beat words, which no other access uses. A read of an entry that was never written is
  masked by the column's valid bit, as before. This is the argument for ``frc_peak_table.sv`` 85
  in release 1.2, on the register instead of the expression.
* ``frc_input.sv`` 296: the ``frame_number`` register feeds the frame field of the tile
  information only for a tile that does not start a frame. A frame's first tile takes the frame
  number from its own beat. The only reader of that field is the spectrum output, and it sends it
  only on the first beat of a frame's first tile, else zeros. So the register reaches no output.

Both were checked by reading the RTL, not by a proof or a trace comparison.

Coverage on the new bench, from
``signoff run signoff/matapedia_frc.toml --only coverage -j 6 --out build/mut/coverage``, is
1,783 of 1,786 lines (99.83%) and 785 of 788 branches (99.62%), the same three lines and branches
uncovered as in 1.3, with the same two exclusions.

Release 1.3
-----------

Release 1.3 adds clock gates in the memory wrappers and per-RAM luma read enables, and its bench
is the locked bench of release 1.2, unchanged. We ran the default draw on the 1.3 sources of
commit bc997ac and the draws of seeds 1, 2 and 3 on commit 09eb594 (the same RTL), with
``signoff run signoff/matapedia_frc.toml --only mutants [--seed N] -j 4 --out build/mut13/seedN``.
They came as follows, and no test was added, since the bench is locked.

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control logic
     - result
   * - default
     - 28 of 30 (93%)
     - 20 of 20
     - both bars met
   * - seed 1
     - 28 of 30 (93%)
     - 16 of 20
     - both bars met
   * - seed 2
     - 28 of 30 (93%)
     - 19 of 20
     - both bars met
   * - seed 3
     - 27 of 30 (90%)
     - 19 of 20
     - both bars met

Survivors on the gating logic:

* default, ``frc_ram_256x64.sv`` 17, ``u_rematch.u_luma_ram3`` clock enable with ``ce`` stuck at 1.
  The gate then stays open, and the macro's own chip enable still blocks every access, so only
  power changes. No bench can see it.
* seed 1, ``frc_ram_256x34.sv`` 17 (``u_peaks.u_table.u_peak_ram0``), ``frc_regfile_64x64.sv`` 27
  (``u_spo_fifo`` read clock) and ``frc_regfile_32x46.sv`` 26 (``u_vec_fifo`` write clock):
  ``~test_se`` stuck at 1. The memory clock is then not held off in ``shift``. The locked bench
  never shifts with the memories live, and the scan shift check does not read memory contents,
  so a memory written by the chip enables that shifting puts on its pins would pass unseen. This
  is a weakness of the checks, listed in the README; outside ``shift`` the mutant changes
  nothing. Release 1.3.1 answers it with the scan shift check's memory clock watch (section
  Release 1.3.1).

The other survivors repeat those of release 1.2 on the same lines (``frc_input.sv`` 158 and 198,
``frc_fft_twiddle.sv`` 129, ``frc_spectrum_out.sv`` 148, ``frc_transform_control.sv`` 475,
``frc_fft_path.sv`` 57, ``frc_ring_node.sv`` 83, ``frc_clock_reset.sv`` 176, ``frc_peak_tests.sv``
92, whose zero-valued peak still has no test), or are new draws on release 1.2 logic:
``frc_peak_table.sv`` 86 (seed 2, ``beat_column[3]`` inverted) and ``frc_input.sv`` 296 (seed 3,
``frame_number[2]`` inverted). Both are left unanswered while the bench is locked and are
listed as bench weaknesses.

Coverage on the 1.3 sources is 1,783 of 1,786 lines (99.83%) and 785 of 788 branches (99.62%),
the same three lines and branches uncovered as in 1.2, with no new exclusion.

Release 1.2
-----------

Sign-off's mutant check draws 30 mutants over all modules and 20 in control logic, and the bench
must catch 26 of the first and 14 of the second. Release 1.2 is the release 1.1 function (the
PEAK_FLOOR register and the fourth flag condition) folded into the RTL. We ran the default draw
and the draws of seeds 1 and 2 on it with the tests of 1.1, answered every survivor, and then ran
the four draws below, seed 3 included.

Every figure here comes from
``signoff run signoff/matapedia_frc.toml --only mutants [--seed N] -j 6 --out build/mut/<name>``
on the release 1.2 sources of commit 1031073 in the working tree; the final bench was then
committed as 9156494. The RTL was not changed.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - draw
     - bench
     - all modules
     - control logic
     - result
   * - default
     - tests of 1.1
     - 28 of 30 (93%)
     - 20 of 20
     - both bars met
   * - seed 1
     - tests of 1.1
     - 28 of 30 (93%)
     - 16 of 20
     - both bars met
   * - seed 2
     - tests of 1.1
     - 24 of 30 (80%)
     - 19 of 20
     - below the 85% bar
   * - seed 3
     - an intermediate bench
     - 26 of 30 (87%)
     - 19 of 20
     - both bars met
   * - default
     - final
     - 28 of 30 (93%)
     - 20 of 20
     - both bars met
   * - seed 1
     - final
     - 30 of 30 (100%)
     - 17 of 20
     - both bars met
   * - seed 2
     - final
     - 26 of 30 (87%)
     - 19 of 20
     - both bars met
   * - seed 3
     - final
     - 28 of 30 (93%)
     - 19 of 20
     - both bars met

Seed 3 was first run once the tests for the other draws were in, but before the changes to
``malformed`` and ``reset_core`` and the single-record phase of ``periodic``. Two of its five
survivors then got tests of their own, so its final figure is not a fresh draw for this bench.

With the final bench,
``signoff run signoff/matapedia_frc.toml --only lock,design,bench,coverage -j 6 --out build/mut/function``
passed all four checks: the twelve runs pass, and coverage is 1,777 of 1,780 lines (99.83%) and
782 of 785 branches (99.62%). The twelve runs take 2.4 s together under Verilator. The model's
``make cases-check`` passes.

Bench changes
~~~~~~~~~~~~~

* ``periodic``: ``vec_ready`` stays low for 6,000 cycles from the fifth record of tile 1, then
  takes one record every 150 cycles, twenty times. The vec FIFO fills with records that all
  differ, the rematch unit stops inside a flagged tile while the engine asks to admit the tile
  after next, and each single record leaves a full FIFO with two records waiting behind it.
* ``frames``: ``spo_tready`` takes one beat in every two to six cycles, so the engine stalls on
  ``spo`` throughout the forward column pass, the last beats of column 16 included.
* ``reset_core``: a record waits on ``vec`` at the first core reset, and ``vec_ready`` stays low
  until 3,000 cycles after the reset has ended. That record must still be on offer and go through.
* ``malformed``: RESTART_COUNT is read after each restart, not only at the end.
* ``ring``: the model's ring sequence has a foreign packet whose data word reads as a request to
  node 3, with a request right behind it in the same valid run.
* ``slow_core``: column 2 of the ``above`` case now holds patches of noise. In row 1 one block
  moves by (5, 1) alone, and only the fourth peak of the tile above, on the lattice point before
  row 1's first peak, gives it that vector. The case generator checks that this block takes it.

Survivors and their answers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - answer
   * - default
     - ``frc_input.sv`` 198, ``to_engine`` stuck at 1
     - timing only, below
   * - default
     - ``frc_reset_sync.sv`` 12, first stage of the lock synchronizer stuck at 0
     - equivalent, below
   * - seed 1
     - ``frc_rematch.sv`` 110, ``luma_ready`` inverted in the busy term
     - caught by ``periodic``
   * - seed 1
     - ``frc_regfile_32x46.sv`` 16, write enable of the vec register file stuck at 1
     - caught by ``periodic``
   * - seed 1
     - ``frc_input.sv`` 158, ``lsi_mode == MODE_WAIT`` stuck at 1 in ``align_ready``
     - timing only, below
   * - seed 1
     - ``frc_fft_twiddle.sv`` 129, enable of ``out_side`` stuck at 1, path 0 stage 0
     - equivalent for every run, below
   * - seed 1
     - ``frc_ring_node.sv`` 48, ``word_valid`` inverted in the header parity
     - caught by ``ring`` (model cycle 89)
   * - seed 1
     - ``frc_spectrum_out.sv`` 148, advance of ``spo_word`` stuck at 1
     - equivalent, below
   * - seed 2
     - ``frc_transform_control.sv`` 475, bit 0 of RAM 2's held address stuck at 0
     - equivalent, below
   * - seed 2
     - ``frc_peak_tests.sv`` 70, bit 4 of the third lattice offset stuck at 1
     - caught by ``slow_core``
   * - seed 2
     - ``frc_spectrum_out.sv`` 115, advance of ``stage1_beat`` stuck at 1
     - caught by ``frames`` (``spo_tlast`` on beat 270, or missing on 271)
   * - seed 2
     - ``frc_peak_table.sv`` 85, bit 3 of ``beat_column`` inverted
     - equivalent, below
   * - seed 2
     - ``frc_vec_fifo.sv`` 72, ``core_halt`` stuck at 0
     - timing only, below
   * - seed 2
     - ``frc_cand_fifo.sv`` 70, ``~cand_ready`` stuck at 1 in ``fab_drained``
     - timing only, below
   * - seed 2
     - ``frc_fft_path.sv`` 57, bit 1 of the input count stuck at 0, path 0
     - equivalent, below
   * - seed 3
     - ``frc_sync_bit.sv`` 11, second stage of the restart event's bit 0 stuck at 0
     - caught by ``malformed`` (RESTART_COUNT reads 0, then 3)
   * - seed 3
     - ``frc_vec_fifo.sv`` 66, ``core_run`` inverted in ``free_after_push``
     - caught by ``periodic``
   * - seed 3
     - ``frc_peak_tests.sv`` 92, ``|peak_value[k][14:0]`` stuck at 1
     - not reached, below
   * - seed 3
     - ``frc_ring_node.sv`` 83, ring reset of ``answer_data`` stuck at 0
     - equivalent, below
   * - seed 3
     - ``frc_clock_reset.sv`` 176, ``~test_mode`` stuck at 0 in ``core_hold_seen``
     - equivalent, below

Each kill was first seen on a copy of the RTL with the one change made by hand and then in the
draw itself. For the arguments below we compared the port traces of design and mutant in all
twelve runs, cycle by cycle (``lsi_tready``, ``cand_ready``, ``spo``, ``vec``, ``ring_out`` and
``test_so``), with the bench as it stood when the mutant was looked at.

Timing only
~~~~~~~~~~~

These four move ready and valid edges, with the same values in the same order on every port and
in every run. The interface specification leaves such timing free.

* ``frc_input.sv`` 198: window beats wait for the engine to take a tile's last luma beat. In 10
  runs ``vec_valid`` moves by 1 to 2 fabric cycles (one or two ``test_clk`` cycles in ``bypass``),
  in ``malformed`` the ``spo`` and ready edges move by one cycle, in ``slow_core`` only
  ``lsi_tready`` moves, by 4 to 5 ns, and ``stalls`` is identical.
* ``frc_input.sv`` 158: when ``cand`` reaches its frame start before ``lsi``, the streams are
  compared one cycle earlier. The registered comparison was already taken from both frame-start
  heads, so the decision is the same and processing resumes one core cycle earlier (10 ns in
  ``bypass``, 1 to 6 ns in ``frames``, ``cand_ready`` 1 ns in three reset runs).
* ``frc_cand_fifo.sv`` 70: the flush may start in the cycle in which ``cand_ready`` is still
  high. A word taken in that cycle is not written, but the flush clears the FIFO anyway and the
  specification counts such a word with the dropped tile. In ``slow_core`` the ready edges after
  one fabric reset come 4 ns earlier. The other runs are identical.
* ``frc_vec_fifo.sv`` 72: the core leaves reset while the vec FIFO still waits for the record on
  offer to be taken, instead of staying held until that FIFO has flushed. Its records wait behind
  ``vec_full`` until then, so none is lost. With ``vec`` closed for 3,000 cycles after the first
  core reset of ``reset_core``, the block resumes 3.0 us earlier and the ports carry the same words in the same order.
  A first version of that test caught the mutant, but only because it let the sinks accept the
  resumed frame after ``vec`` had opened, which the specification does not require.

Equivalent
~~~~~~~~~~

Port traces are identical in all twelve runs for each of these, and the reason holds for any
input.

* ``frc_reset_sync.sv`` 12: the core clock gate opens one PLL edge earlier, but the core reset is
  held by the separate 10-stage lock hold, which still releases it on the same edge.
* ``frc_spectrum_out.sv`` 148: ``spo_word`` reaches only the write data of the spo FIFO, which
  writes it only in the cycle after ``advance && stage1_valid``. That is the one cycle in which
  the design loads ``spo_word`` too, so every word written is the same.
* ``frc_transform_control.sv`` 475: the held address reaches RAM 2 only while ``advance`` is low.
  The engine stalls only in the forward column pass, which reads RAMs 0, 1, 4 and 5, and at the
  handoff hold at pair 504 of the inverse row pass, when the last row has been issued and no read
  is pending (seen in ``periodic`` and ``stalls``). RAM 2 is then idle.
* ``frc_peak_table.sv`` 85: the second beat of every table entry is written and read at column
  XOR 8. That relabels the second-beat slots one to one, and no other column uses them.
* ``frc_fft_path.sv`` 57: the side word (tag, direction, scale) is taken at every even sample
  instead of sample 0 only. The tag is constant over each 32-sample frame, and the direction and
  scale change only between passes, when no sample is in the path.
* ``frc_ring_node.sv`` 83: ``answer_data`` is reloaded from ``access_valid`` on every edge, which
  is low from the second edge of a ring reset. It can differ only in reset, where it selects the
  data of a ring word whose ``ring_out_valid`` the reset holds low.
* ``frc_clock_reset.sv`` 176: the core reset follows a low enable or lock at once, and its catch
  chain is set asynchronously, so ``core_reset_seen`` rises no later than the lock and enable
  synchronizers. It falls only after the 10-stage lock hold and 8 core cycles, long after both
  synchronizers are high again. The lock and enable term never changes ``core_hold_seen``.
* ``frc_fft_twiddle.sv`` 129: ``out_side`` follows ``product_side`` during a stall as well. In
  every run, ``frames`` with its stalls all through the column pass included, the two differ
  during a stall only while the output stage holds the idle cycle between two rounds (287 such
  cycles in ``frames``, none with a valid sample). This rests on the column pass always leaving
  that idle cycle, and we did not prove it for every input.

Not reached
~~~~~~~~~~~

``frc_peak_tests.sv`` 92 counts a peak of value exactly 0 as positive. That matters only for a
flagged tile whose second, third or fourth peak is 0, lies on the lattice and wins a block. No
case has such a tile, the port traces are identical in all runs, and we did not build one.

Not checked
~~~~~~~~~~~

Sign-off's prover left the equivalent mutants above undecided. Their arguments rest on
simulation and on reading the RTL, not on a proof. The hand-made RTL copies applied the change to
every instance where sign-off names one (both transform paths for ``frc_fft_path.sv`` 57), and
only the draws themselves were run on the exact mutants. The final bench has since passed sign-off's
gate-level runs (24 of 24 in the recorded 1.2 run) and ``make bench-random`` (39 of 39 runs, the
thirteen runs from three random starts, at commit 28a62d6). The changed runs (``periodic``, ``frames``, ``ring``,
``reset_core``, ``malformed``, ``slow_core``) also pass in the simulator.
