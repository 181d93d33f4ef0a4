The project's own target checks
===============================

``make own-checks`` runs every target check that sign-off does not make, prints each check's
lines, and gathers the result lines in ``build/checks/results.txt``. Each line reads
``CHECK key PASS|FAIL figure limit``, and a check that cannot run prints ``FAIL`` with ``-``
as its figure. The layout checks read the final DEF and SPEF once the flow has written them,
and the placed DEF before that. ``CHECK_DEF``, ``CHECK_SPEF`` and ``SCAN_CHECK_NETLIST`` on
make's command line name another database. Every check also has its own target, such as
``make check-keep-out``.

The placed design was checked with::

   make own-checks CHECK_DEF=build/flow/matapedia_frc_placed.def CHECK_SPEF= \
     SCAN_CHECK_NETLIST=build/flow/matapedia_frc_placed.v

The final DEF, its SPEF and the final netlist were written while this work went on, so the
same run was repeated on them with plain ``make own-checks``.

Results
-------

.. list-table::
   :header-rows: 1

   * - key
     - target
     - placed design
     - final design
   * - ``scan_shift``
     - every chain shifts, ``enable`` low at the PLL pin
     - PASS, 0 errors
     - PASS, 0 errors
   * - ``reset_four_state``
     - no control output unknown after reset
     - PASS, 0 outputs
     - PASS, 0 outputs
   * - ``handoff_cycles``
     - at most 12 cycles
     - PASS, 8
     - PASS, 8
   * - ``slvt_share``
     - at most 32% of cells
     - PASS, 8.6%
     - PASS, 10.7%
   * - ``pll_rail_drop``
     - at most 2% at 2.5 mW
     - PASS, 0.11%
     - PASS, 0.11%
   * - ``ref_clk_transition``
     - at most 40 ps at every corner
     - PASS, 19.5 ps (estimates)
     - PASS, 17.5 ps (SPEF)
   * - ``keep_out``
     - no cell or signal wire
     - PASS, 0 cells (no wires yet)
     - PASS, 0 cells and wires
   * - ``utilization``
     - 53% within 5 points
     - PASS, 56.0%
     - PASS, 57.2%
   * - ``clock_tree``
     - ``core_clk`` skew at most 40 ps
     - FAIL, no tree
     - FAIL, 49.6 ps

The scan shift ran on the stitched netlist with the chain list that the stitch wrote after
placement: eight chains of 1,833, 1,833, 1,833, 1,833, 1,833, 1,834, 465 and 137 registers,
11,601 in all, and 182,304 bits compared over 12 passes. The PLL's ``enable`` pin was low on
all 45,551 test clock edges of the shift, although the shift rewrites the PLL control register.
The run starts from unknown state, so an ``enable`` that only hid behind the reset value would
show as unknown.

The handoff count is taken by a monitor that is bound into the peak unit for every run of the
top-level testbench, from the cycle of the last correlation sample to ``match_start``. Over
the twelve runs and 119 handoffs the longest was 8 cycles, as the specification's handoff
budget gives. The RTL is simulated, so the figure does not depend on the layout.

On the final DEF the keep-out check walked the wiring of 74,729 signal nets. The ten PLL nets
enter the keep-out only on their way to their pins, and nothing else is there. The clock tree
check fails on the final design. At the slow corner the ``core_clk`` sinks arrive between
324.0 and 373.6 ps (43.5 ps over the registers alone). The latest are the lock hold registers
in ``u_clock_reset``, which the PLL clock reaches ahead of the clock gate, and the ``vec`` FIFO
register file's ``wclk`` arrives 23.5 ps after the mean. The 40 ps bound is the check's own
setting (``CORE_SKEW_LIMIT_PS``), because the specification gives no figure for skew. The
typical corner gives 38.7 ps and the fast one 30.6 ps.

Bad inputs
----------

Every check was seen to fail. The bad layouts are copies of the placed DEF with one fault
each, kept in ``build/checks/bad/``.

.. list-table::
   :header-rows: 1

   * - key
     - bad input
     - result line
   * - ``scan_shift``
     - chain list with registers 11 and 12 of chain 6 swapped
     - ``CHECK scan_shift FAIL 4 0``
   * - ``scan_shift``
     - netlist whose ``u_registers.u_pll_enable_and`` cell has its inverted ``test_mode`` input tied high
     - ``CHECK scan_shift FAIL 28767 0``
   * - ``scan_shift``
     - a netlist that does not exist
     - ``CHECK scan_shift FAIL - 0``
   * - ``reset_four_state``
     - run with ``+no_reset``, so no reset is ever asserted
     - ``CHECK reset_four_state FAIL 3 0``
   * - ``handoff_cycles``
     - peak unit copied with ``TRANSPORT_STAGES = 8`` instead of 3
     - ``CHECK handoff_cycles FAIL 13 12``
   * - ``handoff_cycles``
     - runs without the monitor
     - ``CHECK handoff_cycles FAIL - 12``
   * - ``slvt_share``
     - every R cell replaced by its SL twin
     - ``CHECK slvt_share FAIL 79.7% 32%``
   * - ``pll_rail_drop``
     - 100 mW drawn by the PLL (``PLL_POWER_MW=100``)
     - ``CHECK pll_rail_drop FAIL 2.31% 2%``
   * - ``pll_rail_drop``
     - DEF without the ``VDD_PLL`` bump pin
     - ``CHECK pll_rail_drop FAIL - 2%``
   * - ``ref_clk_transition``
     - reference clock buffer placed 200 um left of the PLL
     - ``CHECK ref_clk_transition FAIL 352.1ps 40ps``
   * - ``keep_out``
     - reference clock buffer placed inside the keep-out
     - ``CHECK keep_out FAIL 1(instances) 0``
   * - ``keep_out``
     - an M3 wire added across the PLL on another net
     - ``CHECK keep_out FAIL 1 0``
   * - ``utilization``
     - die outline grown by 30% with the rows and cells in place
     - ``CHECK utilization FAIL 32.9% 48-58%``
   * - ``clock_tree``
     - placed DEF, whose clocks have no tree
     - ``CHECK clock_tree FAIL - 40ps``

The swapped registers were reported as ``chain 6: register 10 holds 1 after pass 0, expected
0`` and the same for register 11. With ``test_mode`` no longer gating it, ``enable`` was
unknown from the first edge of the shift and was not low on 22,915 of 45,551 edges. The
figure of 28,767 errors also counts each rise of ``enable`` during the shift. Without
reset, ``spo_tvalid``, ``spo_tlast`` and ``vec_valid`` stayed unknown on every sample, and the
core never ran. The longer transport made the handoff 13 cycles in the
``workload`` and ``stalls`` runs that were tried, and the peak unit's own assertion failed
beside it.

The ``VDD_PLL`` drop barely depends on the straps. With the six M9 straps narrowed from 1 um to
20 nm the drop only rose from 0.11% to 0.14%, because the bump sits over the middle of the PLL
and feeds its M8 pins through the via stacks below it. The drop also does not fall to zero with
the power: 0.79 mV at 2.5 mW, 1.18 mV at 5 mW and 16.2 mV at 100 mW. A line through these
points leaves about 0.4 mV at no power, so the figure at 2.5 mW errs on the safe side.

The commands were of this form::

   make check-scan-shift SCAN_CHECK_CHAINS=build/checks/bad/scan_chains_swapped.txt \
     SCAN_CHECK_DIR=build/checks/bad/scan_swapped
   make check-reset-four-state RESET_CHECK_ARGS=+no_reset RESET_CHECK_DIR=build/checks/bad/reset_no_reset
   make check-handoff-cycles HANDOFF_CHECK_DIR=build/checks/bad/handoff_slow \
     HANDOFF_CHECK_RUNS='test=workload test=stalls:seed=3' \
     'HANDOFF_CHECK_RTL=$(subst rtl/frc_peak_unit.sv,build/checks/bad/frc_peak_unit.sv,$(BENCH_RTL))'
   make check-slvt-share CHECK_DEF=build/checks/bad/all_slvt.def CHECKS_DIR=build/checks/bad/slvt
   make check-pll-rail-drop PLL_POWER_MW=100 CHECKS_DIR=build/checks/bad/rail

Floorplan check on a routed DEF
-------------------------------

The floorplan check listed the layers of each routed net with ``dbWire getShapes``, which this
OpenROAD does not have, so it could not run on a routed DEF. It now walks each wire with
``odb::dbWirePathItr`` and takes the layer of every path and path shape, which for a via is the
layer it lands on. On a placed DEF with two hand-routed nets the routing layers passed, and
with an M7 to M8 via and an M8 segment added on a third net it failed with
``1 signal pins or wires above M7 (_000101_ (M8))``. On the final DEF every item passed, with
74,729 routed nets walked::

   FLOORPLAN_DEF=build/flow/final/matapedia_frc.def \
   SCAN_CHAIN_FILE=build/flow/orfs/results/asap7/matapedia_frc/base/scan_chains.txt \
   FLOW_HOME=/opt/orfs/flow openroad -no_init -exit checks/floorplan_check.tcl

Changes to the checks
---------------------

The scan shift run now uses the team's simulator in four states, with the kit's own cell models
and their specify blocks off, in place of Verilator with rewritten flop models. It took 16 s
where the earlier run took 97 s (about 206 s on the 1.3 routed netlist, with or without the
memory clock watch, section Memory clocks in shift), and a Python step only holds the chain list to the netlist and
writes the bench's chain header. The clock tree check no longer compares the registers on port
paths with the mean arrival, because sign-off's clock check already holds them to that bound.

Memory clocks in shift
----------------------

The specification holds every memory unclocked in ``shift``, so that scan keeps the memories'
contents. In each memory wrapper the clock gate's enable is ANDed with ``~test_se`` for this, and
a memory written during the shift would show in no earlier check. The scan shift check now also
holds every memory clock pin of the netlist still through the whole shift.

The input step finds the pins in the netlist. Every macro other than the PLL must be one of the
memories whose views the check reads (the kit's Liberty of each model in ``macros/models/``),
and every pin that the Liberty marks as a clock must be on a net. The 1.3 netlist has 26 such
pins on 21 macros: the ``clk`` pins of the 16 SRAMs and the ``wclk`` and ``rclk`` pins of the
five register files. The bench samples each pin on every ``test_clk`` edge of the shift, where it
must be a known 0, and counts every change of its value. The verdict passes only if the bench
watched as many pins as the input step found, with no change and no sample other than 0. A macro
without a view, an unconnected clock pin, a netlist without memories and a log without the
watch's line all fail.

The bench held the three resets low through the whole shift. Some memory enables are cleared by
those resets, so a gate opened by its enable alone can stay shut there. The ``spo`` FIFO's read
gate, driven by its enable in the copy below, moved only in the first two cycles, while its
enable was still unknown. The bench now shifts pass 1 of 12 with the resets released. Releasing
them in every other pass found three times as many edges in that copy, but took 18% longer.

The bad netlists are copies of the 1.3 routed netlist made by
``checks/scan_shift/force_memory_gate.py``. It ties a memory clock gate's ``ENA`` or ``SE`` pin
high, or with ``--follow`` drives ``ENA`` from the gated macro's own enable pin (``ce_in``,
``wen_in`` or ``ren_in``), which is the gate with ``~test_se`` stuck at 1.

.. list-table::
   :header-rows: 1

   * - netlist
     - memory clock line
     - result line
   * - 1.3 routed netlist
     - 26 pins on 45,503 ``test_clk`` edges, 0 edges
     - ``CHECK scan_shift PASS 0 0``
   * - ``u_peaks.u_table.u_peak_ram0`` gate, ``ENA`` tied high
     - ``u_peak_ram0.u_macro/clk``, 45,503 edges
     - ``CHECK scan_shift FAIL 68255 0``
   * - ``u_vec_fifo`` read gate, ``SE`` tied high
     - ``u_vec_fifo...u_macro/rclk``, 45,503 edges
     - ``CHECK scan_shift FAIL 68255 0``
   * - ``u_peak_ram0`` gate, ``ENA`` from ``ce_in``
     - ``u_peak_ram0.u_macro/clk``, 22,331 edges
     - ``CHECK scan_shift FAIL 33497 0``
   * - ``u_spo_fifo`` read gate, ``ENA`` from ``ren_in``
     - ``u_spo_fifo...u_macro/rclk``, 106 edges
     - ``CHECK scan_shift FAIL 159 0``
   * - ``u_vec_fifo`` write gate, ``ENA`` from ``wen_in``
     - ``u_vec_fifo...u_macro/wclk``, 4,306 edges
     - ``CHECK scan_shift FAIL 6459 0``
   * - ``clk`` of ``u_peak_ram1`` left unconnected
     - ``25 memory clock pins found on nets, 26 on the netlist's 21 macros``
     - ``CHECK scan_shift FAIL - 0``
   * - 1.3 routed netlist without the memories' Liberty
     - input step refused
     - ``CHECK scan_shift FAIL - 0``
   * - 1.3 routed netlist, ``fakeregfile_64x64`` view left out
     - ``macro u_lsi_fifo...u_macro (fakeregfile_64x64) has no Liberty among the memories'``
     - input step refused (run alone)
   * - 1.3 routed netlist, log of the bench before this change
     - ``the memory clock watch did not report``
     - ``CHECK scan_shift FAIL - 0``

Each failing run named the pin, as in::

   SCAN ERROR u_peaks.u_table.u_peak_ram0.u_macro/clk is 1 at 5.0 ns
   SCAN ERROR u_peaks.u_table.u_peak_ram0.u_macro/clk went to 1 at 5.0 ns
   SCAN ERROR u_peaks.u_table.u_peak_ram0.u_macro/clk went to 0 at 10.0 ns
   ...
   SCAN memory clock u_peaks.u_table.u_peak_ram0.u_macro/clk: 45503 edges, 22752 samples not low
   SCAN 26 memory clock pins watched on 45503 test_clk edges: 45503 edges, 22752 samples not low
   CHECK scan_shift FAIL 68255 0

The three ``--follow`` copies are the gates of the three ``~test_se`` survivors of the 1.3 mutant
draws. Four of the 106 edges of the ``u_spo_fifo`` read clock came in the first two ``test_clk``
cycles and the others once the resets had been released in pass 1. The error figure counts each
edge and each sample that was not low.

The passing run took 243 s with three threads, the simulator's build included. With the build
cached the simulation took 207 s, against 206 s for the bench before this change, one after the
other on the same netlist. The runs were made on the 1.3 release build (``RELEASE_BUILD``) with::

   make check-scan-shift SCAN_CHECK_NETLIST=$RELEASE_BUILD/flow/final/matapedia_frc.v \
     SCAN_CHECK_CHAINS=$RELEASE_BUILD/flow/orfs/results/asap7/matapedia_frc/base/scan_chains.txt \
     SCAN_CHECK_DIR=build/checks/scan_rel13
   python3 checks/scan_shift/force_memory_gate.py --netlist $RELEASE_BUILD/flow/final/matapedia_frc.v \
     --out build/checks/bad/forced_memory_gate.v
   python3 checks/scan_shift/force_memory_gate.py --netlist $RELEASE_BUILD/flow/final/matapedia_frc.v \
     --out build/checks/bad/forced_read_gate.v --pin SE \
     --gate 'u_vec_fifo.u_fifo.g_regfile_32.u_regfile.u_read_clock_gate.u_cell'
   python3 checks/scan_shift/force_memory_gate.py --netlist $RELEASE_BUILD/flow/final/matapedia_frc.v \
     --out build/checks/bad/enable_ram0.v --follow ce_in
   python3 checks/scan_shift/force_memory_gate.py --netlist $RELEASE_BUILD/flow/final/matapedia_frc.v \
     --out build/checks/bad/enable_spo_read.v --follow ren_in \
     --gate 'u_spo_fifo.u_fifo.g_regfile_64.g_slice[0].u_regfile.u_read_clock_gate.u_cell'
   python3 checks/scan_shift/force_memory_gate.py --netlist $RELEASE_BUILD/flow/final/matapedia_frc.v \
     --out build/checks/bad/enable_vec_write.v --follow wen_in \
     --gate 'u_vec_fifo.u_fifo.g_regfile_32.u_regfile.u_write_clock_gate.u_cell'
   make check-scan-shift SCAN_CHECK_THREADS=1 SCAN_CHECK_NETLIST=build/checks/bad/forced_memory_gate.v \
     SCAN_CHECK_CHAINS=$RELEASE_BUILD/flow/orfs/results/asap7/matapedia_frc/base/scan_chains.txt \
     SCAN_CHECK_DIR=build/checks/bad/scan_forced_gate

and the same ``make`` line for each other copy. The ``--follow`` and bad-input copies ran three
at a time with one thread each.

Not checked
-----------

The clock tree check has not been seen to pass, since the only tree so far misses its 40 ps
bound. The wire part of the keep-out check was seen to fail only on a hand-drawn wire. The
longest handoff is 8 cycles in every run, so no run has shown a longer one under back-pressure.

The memory clock watch reads the pins, not the memories' contents. It runs on the netlist, so the
three ``~test_se`` mutants of the RTL still survive sign-off's mutant check, whose bench never
shifts. A memory enable that stays low with the resets held and in the one released pass would
leave its forced-open gate unseen, as the ``u_spo_fifo`` read gate nearly was. The copies with an
enable taken from the macro were made for those three gates only.
