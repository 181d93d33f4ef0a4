Peak floor ECO
==============

Release 1.1 adds PEAK_FLOOR and the fourth flag condition as a functional ECO on the routed
1.0 database (``6_final.odb`` of commit f8bc491, rebuilt by make at eight layout threads). The
figures below come from ``make signoff-1.1 SIGNOFF_FLAGS=--record SIGNOFF_FULL_THREADS=8`` at
commit 8c62c0b, which gave SIGNOFF PASS for ``signoff/matapedia_frc_peak_floor.toml`` with 30
checks passing (record not applicable while recording, and antenna, levels and faults not
applicable as at 1.0), and every own check passing on the ECO's layout.

The picture is written by ``runs/eco_picture.py`` from the 1.0 and 1.1 DEFs.

.. image:: eco_cells.png
   :width: 560
   :alt: The 126 cells that the ECO added, in red, over the 1.0 layout: the PEAK_FLOOR registers
         by the ring node at the bottom left, the flag compare by the peak tests in the middle

How the patch is made
---------------------

The synthesis of the patched copy rebuilds the whole design, so its netlist shares no gate with
the 1.0 netlist, and its 60,701 cells against 60,808 say nothing about the change. The patch is
therefore written as the difference at the registers. ``eco/peak_floor_patch.sv`` takes the old
next state from the D net of every register whose next state changes, together with register
outputs of the 1.0 netlist, and returns the new next state. Synthesis maps it with the design's
cells and libraries to 99 cells, and the ECO script wires them in by query:

.. list-table::
   :header-rows: 1

   * - registers
     - old next state
     - new next state
   * - ``u_registers.peak_floor[14:0]`` (new)
     - none
     - the ring's data on a write to 0x06, zero in reset
   * - ``u_ring_node.ring_out_data[14:0]``
     - its D net
     - PEAK_FLOOR ORed in on the read data of 0x06; the error bit cleared on a request to 0x06
   * - ``u_registers.ring_errors[15:0]``
     - its D net
     - held on a complete request to 0x06, which no longer counts as an error
   * - ``u_peaks.u_tests.result_flagged``
     - its D net
     - ANDed with ``held_value[0][14:0] >= PEAK_FLOOR``

Every register of the 1.0 netlist holds its true value, so its QN pin gives the complement. The
patch takes true values where the 1.0 netlist already has an inverter on QN, maps an inverter of
a true value back to the QN net, and adds an inverter only where neither is there. That left 95
patch cells and 7 added inverters. The new registers are ``SDFHx1`` scan flops named as the
patched synthesis names them, so that ``equiv`` and ``rtl`` pair them.

The count of new cells
----------------------

``make eco-new-cells`` synthesizes the two changed modules alone, before and after, with the
design's libraries and clock: ``frc_registers`` grows from 517 to 572 cells and
``frc_peak_tests`` from 1,466 to 1,489, 78 new cells in all (15 of them registers). The ECO
configuration's goal is at most twice that, 156 cells added.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - cells added
     - 126: 15 registers, 95 patch cells, 7 inverters, 9 buffers from the repair of slew
     - sign-off ``frozen`` and ``goals`` (at most 156)
   * - cells moved, removed, resized
     - 0, 0, 0
     - sign-off ``frozen`` (``placement`` kept, with ``ports``, ``pins``, ``pin_order``,
       ``outline``)
   * - nets rerouted
     - 302
     - sign-off ``frozen``
   * - ECO stage and its final report and GDS
     - 10 s and 37 s at eight threads
     - ``make eco-stage``, ``make eco-final``
   * - the whole flow from synthesis to GDS and views
     - 9 min 23 s at eight threads
     - the rebuild of the 1.0 database in this work
   * - equivalence of the ECO's netlist with the patched RTL
     - EQUIVALENT in 24 s (functional mode)
     - ``make equivalence`` on the ECO netlist; sign-off ``equiv`` and ``rtl`` pass too
   * - scan chains
     - chain 7 (``ring_clk``) from 137 to 152 registers; shift passes on every chain
     - own check ``scan_shift`` with the ECO's chain list

The new registers hang on the five ring clock leaves nearest to them, at most five a leaf. The
ring clock's latest register at SS moved from 212.5 to 224.1 ps in the flow's report, and the
core clock's spread is unchanged (23.8 ps against 23.7 ps). The own ``clock_tree`` check still
reads 19.5 / 15.2 / 18.0 ps at SS / TT / FF.

Timing before and after, from the sign-off slack check of the 1.0 run at commit f8bc491 and of
this run (worst path of each mode and check):

.. list-table::
   :header-rows: 1

   * - mode
     - setup, 1.0
     - setup, 1.1
     - hold, 1.0
     - hold, 1.1
   * - ``func``
     - +7.7 ps at SS, ``cand_valid`` to ``u_cand_fifo.word_data[11]``
     - +7.8 ps, the same path
     - +9.9 ps at FF, twiddle difference registers
     - +9.9 ps, the same path
   * - ``bypass``
     - +236.6 ps at SS
     - +235.2 ps at SS
     - +9.9 ps at FF
     - +9.9 ps
   * - ``shift``
     - +236.6 ps at SS
     - +235.2 ps at SS
     - +9.9 ps at FF
     - +9.9 ps

The paths into the patched registers, timed by the router on the flow's extraction of each
database (func, setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup 1.0
     - setup 1.1
     - hold 1.0
     - hold 1.1
   * - ``result_flagged``
     - +107.4 ps
     - +34.0 ps
     - +43.1 ps
     - +62.8 ps
   * - ``peak_floor[14:0]``
     - none
     - +4,108 ps
     - none
     - +97.3 ps
   * - ``ring_errors[15:0]``
     - +3,902 ps
     - +3,832 ps
     - +50.1 ps
     - +53.0 ps
   * - ``ring_out_data[14:0]``
     - +3,856 ps
     - +3,737 ps
     - +46.1 ps
     - +46.5 ps

The flag path lost 73 ps, the price of the compare's AND at its end and the wire to it, and keeps
34 ps. Static drop, power and the other figures are those of 1.0 to the recorded precision (IR
1.87% on ``VDD``, 2.08% on ``VSS``; power 173.9 mW; cell area 10,207 um2 against 10,191 um2).

Patched bench
-------------

The test patch moves the 1.0 tests' unknown address from 0x06 to 0x0D, regenerates the ring
cases and adds a case ``peak_floor``: four frames of six tiles, each frame under its own floor,
written only between frames. Every ``spo`` word and record is compared with the model, and
TILE_COUNT and FLAG_COUNT are read after each frame.

.. list-table::
   :header-rows: 1

   * - frame
     - PEAK_FLOOR
     - tiles flagged
     - what it shows
   * - 0
     - 0 (reset value)
     - 5 of 6
     - the 1.0 rule
   * - 1
     - 0x10E6 (written as 0x90E6)
     - 2 of 6
     - the floor removes the flag of tiles whose first peak lies below it
   * - 2
     - 0x0400
     - 4 of 6
     - a tile whose first peak equals the floor (1,024) stays flagged
   * - 3
     - 0x0401
     - 3 of 6
     - one above it, the same tile loses its flag

Sign-off's design check allows twelve bench runs, and 1.0 has twelve. In the sign-off
configuration the ``ring`` run therefore carries the ``peak_floor`` case as its traffic and
makes all its checks, next to the ring checks (0x06 reads 0 at reset; 0xFFFF and 0xA5A5 read back
as 0x7FFF and 0x25A5 with no error bit). ``make eco-bench`` runs ``peak_floor`` as a thirteenth
run as well. In the whole run above the sign-off bench passed 18 of 18 items, gatesim 24 of 24,
coverage 99.83% of lines and 99.62% of branches, and mutants 28 of 30 (2 proved equivalent) and
20 of 20 in control logic, the same survivors as at 1.0. The unit benches of the ring and
registers (36 runs) and of the peak unit (393 checks, four floors from 1,000 to 0x7FFF with
first peaks on, beside and near the floor) pass in the patched copy.

The faults planted by hand in the patched RTL were each caught: a strict compare (``>``) fails
FLAG_COUNT after frame 2 and the peak unit bench; the floor ignored, the floor reset to 1, the
compare made against the second peak, bit 14 of the register dropped (caught by the ring run's
read-back), and bit 14 of the read data dropped (caught by the ring unit bench). The bench with
the test patch but without the RTL patch fails ``ring`` (``PEAK_FLOOR: write of ffff to 06
answered error 1``) and ``peak_floor`` (``vec: mismatch at item 130``).

Sign-off's mutant draw placed no mutant on the new logic, so that logic is covered by the faults
above. Two more draws were tried on the patched copy as a probe (``signoff run ... --only
mutants --seed 1`` and ``--seed 2``). Neither placed a mutant on the new logic either. Seed 1
passed the bars; seed 2 did not (6 survivors among the 30 drawn over all modules), and both left
survivors in 1.0 logic that the bench does not reach. These are weaknesses of the 1.0 bench,
listed here and not yet answered with tests:

.. list-table::
   :header-rows: 1

   * - draw
     - survivors (source line and change)
   * - seed 1, all modules
     - ``frc_rematch.sv:110`` ``luma_ready`` inverted in the busy term; ``frc_regfile_32x46.sv:16``
       the ``vec`` register file's write enable stuck at 1
   * - seed 1, control
     - ``frc_input.sv:158`` ``lsi_mode == MODE_WAIT`` stuck at 1 in ``align_ready``;
       ``frc_fft_twiddle.sv:129`` multiplier enable stuck at 1; ``frc_ring_node.sv:48``
       ``word_valid`` inverted in the header parity; ``frc_spectrum_out.sv:148`` the stage-one
       advance stuck at 1
   * - seed 2, all modules
     - ``frc_transform_control.sv:475`` a stage-two address bit stuck at 0;
       ``frc_peak_tests.sv:70`` one bit of the third lattice offset stuck at 1;
       ``frc_spectrum_out.sv:115`` the result advance stuck at 1; ``frc_peak_table.sv:85`` a
       beat column bit inverted; ``frc_vec_fifo.sv:72`` ``core_halt`` stuck at 0;
       ``frc_cand_fifo.sv:70`` ``~cand_ready`` stuck at 1 in ``fab_drained``
   * - seed 2, control
     - ``frc_fft_path.sv:57`` an input count bit stuck at 0

What failed on the way
----------------------

The first try hung the new registers on the nearest leaf of any register of ``u_registers``.
That module also holds the core clock's event counters, so some new registers landed on core
clock leaves, and the path from ``ring_in_valid`` to them read -4,937 ps against the 841.75 ps
bound between the ring and the core clock. The leaves are now taken from the registers of the
ring clock's scan chain only.

The second try ran the setup repair after placement with every other net held. The estimates at
global routing showed -35 ps on paths that the patch does not change (into the ``spo`` FIFO's
register file), and the repair buffered the touched ``held_value`` outputs for them: 31 buffers
and 182 cells added, above the goal. The repair now stops at slew, capacitance and hold on the
patch's own nets, and the routed setup of the whole design stays at +7.8 ps.

The first patch took every register output as the complement from QN, and synthesis gave it 38
inverters (115 cells). Taking true values from the inverters that the 1.0 netlist already has
brought it to 95 cells and 7 inverters.

Checks seen to fail
-------------------

* The start check (``eco/start_check.py``) stopped on a copy of the record whose setup slack was
  changed from 0.007736 to 0.007737 ns: ``eco start: setup_slack_ns: 0.007736 against 0.007737 in
  the record``.
* The scan shift check on the ECO netlist with the 1.0 chain list failed: ``error: 15 scan
  registers are on no chain, first u_registers.peak_floor[0]$_DFFE_PP_``.
* The patched bench without the RTL patch failed its ``ring`` and ``peak_floor`` runs, and five
  faults planted by hand in the new RTL were each caught (section Patched bench).

Not covered
-----------

The DRC deck draws 98 of the die's 486 windows. In this run the drawn windows held 67 of the 126
new cells. Two more draws on the same layout (``signoff run ... --only drc --seed 7`` and
``--seed 8``) held 47 and 56, and found no marker outside the rule classes that stock blocks
break. Together the three draws held 125 of the 126 new cells; the wires between far cells were
not all inside them. The SRAM views are typical only, as at 1.0.
