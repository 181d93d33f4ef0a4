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
and their specify blocks off, in place of Verilator with rewritten flop models. It takes 16 s
where the earlier run took 97 s, and a Python step only holds the chain list to the netlist and
writes the bench's chain header. The clock tree check no longer compares the registers on port
paths with the mean arrival, because sign-off's clock check already holds them to that bound.

Not checked
-----------

The clock tree check has not been seen to pass, since the only tree so far misses its 40 ps
bound. The wire part of the keep-out check was seen to fail only on a hand-drawn wire. The
longest handoff is 8 cycles in every run, so no run has shown a longer one under back-pressure.
