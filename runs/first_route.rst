First routed block and first whole sign-off run
===============================================

The placed design of the trial netlist was taken through the clock trees, global and detailed
routing and the GDS merge with ``make final-views``, and ``signoff run`` was then run on it in
full, in ``func``, ``bypass`` and ``shift`` at the slow and fast corners. The whole flow from
synthesis to GDS takes about six minutes on eight threads. Every timing figure rests on the
SRAMs' typical-only views and is an estimate.

Clock trees
-----------

The trees grow from the three root muxes. The memories' clock pins are taken off before the
trees are built and joined afterwards to a buffer of their own beside the pin, fed from the
leaf net whose latency brings the pin nearest the registers' mean arrival. ``test_clk`` gets a
repeater chain to each mux and delay cells that balance the three domains at both corners.
The port budgets are read again once the trees exist. On the first routed database the flow's
own report read:

.. code-block:: text

   clock tree: core_clk slow  11079 registers, latency mean  364.6 min  354.5 max  395.3, spread  40.8
   clock tree: fab_clk  slow    551 registers, latency mean  252.1 min  244.7 max  255.7, spread  11.0
   port registers: 413 at the fabric ports, at most 3.6 ps from the mean arrival of fab_clk, slow
   reference clock: transition at u_pll/ref_clk 16.9 ps rising, 17.5 ps falling, worst corner

Sign-off on the first routed database
-------------------------------------

``signoff run signoff/matapedia_frc.toml -j 6`` gave SIGNOFF FAIL with 17 checks passed. The
failures fall into five classes.

.. list-table::
   :header-rows: 1

   * - class
     - checks and report lines
     - cause
     - fix
   * - configuration not yet written
     - ``crossings`` (293 crossings unlisted), ``equiv`` and ``rtl`` (8 of 134 outputs and
       11,601 registers differ), ``structure`` (``spo_tdata[63]`` constant, ``lsi_tdata[127:122]``
       unread)
     - no ``[[crossing]]``, ``[[inserted]]`` or ``[[allow]]`` entries yet, so the scan chains
       counted as differences and the spare port bits as faults
     - entries with written reasons; all five logic checks then pass on the placed design
   * - testbench
     - ``gatesim`` (24 of 24 items failed), ``power`` and ``ir`` (workload failed on the final
       netlist: ``test_so ff outside scan``)
     - the sinks judged outputs before the reset had acted, which random start states expose,
       and the bench held ``test_so`` at zero, which only the RTL's tie-off gives
     - sinks wait for the first reset; resets fall at power-up; the ``test_so`` check removed.
       ``gatesim`` then passes 22 of 24 (see below)
   * - names made by the scan stitch
     - ``parasitics`` (16 of 74,729 nets without parasitics: ``test_so[0]`` and more)
     - buffers named ``test_so[0]_scan_buffer``, which the netlist and the SPEF spell apart
     - the stitch drops the brackets from the names it makes
   * - layout
     - ``routing``: 2 M4 spacing markers between a net and ``u_cand_ram1`` / ``u_peak_ram0``;
       ``slack``: hold -4.8 ps in ``bypass`` and ``shift`` at FF (``spo_tready`` to
       ``u_spo_fifo.u_fifo.read_bin[0]``)
     - macros stacked with no gap, so the lowest read pin of the upper RAM lay too near the lower
       one's obstruction; routing moved the test clock's balance, which was built on estimated
       wires, and the ``fab_clk`` domain came 36 ps after the mean of ``test_clk``
     - 0.5 um between stacked macros; a routed timing repair in all three modes after detailed
       routing
   * - power grid
     - ``drc``: 255 markers of M7.W.2 (M7 wider than 640 nm across) over the transform RAMs
     - the stacked vias from the RAMs' M4 rails to the 1 um M9 straps have M7 pads as wide as
       the strap
     - open, see below
   * - record
     - ``record``: no row in ``runs/signoff.csv``
     - first run
     - recorded with the final run

After the fixes
---------------

A second layout with the macro gaps, the new names and the routed repair passed ``routing``,
``parasitics``, ``slack`` (72 of 72 items; setup +3.8 ps, hold +12.4 ps), ``clocks``,
``power`` (173.6 mW) and ``drc`` on the windows it drew, but failed ``ir`` badly: 65.8% on
``VDD``, 59.6% on ``VSS`` and 3.0% on ``VDD_PLL``. The drop analysis reads M8 and M9 at
0.4 ohm a square and 6 to 17 ohm a via cut. Each bump fed one M9 strap at one point, so every
other strap drew its current sideways through the M8 lines, which were 0.1 um wide every
10.8 um. The region between the last bump column and the notch wall, with the candidate lists,
the ``vec`` and ``cand`` FIFOs and the peak RAMs, fell to 0.24 V.

Two changes followed. The analysis now feeds each net over the supply pins that the floorplan
puts under each 16 um bump pad, on every M9 strap of the net under the pad, instead of one
point a bump. And an M8 line of each net runs halfway between each pair of rails, where the
rails' via stacks pass beside it, in place of one line every 10.8 um.

.. list-table::
   :header-rows: 1

   * - static drop
     - one point a bump, sparse M8
     - 16 um pads, sparse M8
     - 16 um pads, M8 between every two rails
   * - ``VDD``
     - 65.8%
     - 52.2%
     - 22.0%
   * - ``VSS``
     - 59.6%
     - 52.9%
     - 22.2%
   * - ``VDD_PLL``
     - 3.0%
     - 0.19%
     - passes

The middle column was computed with the sign-off run's own drop scripts and powers, with pad
feed points only. Cells now drop less than 10 mV almost everywhere. What remains is at the
macros with the highest power in the analysis (the register files read 7.3 mW each,
Liberty's figure plus the specification's 1.5 mW) and at the cells around the candidate RAMs
and FIFOs by the notch wall, which no bump column reaches: the core's M8 lines stop at the
macros' halos, and each macro's current reaches its M4 rails through single-cut V5 stacks under
one or two M9 straps. M8 lines of the macros' own over each macro made it worse (36% on
``VSS``), and narrower, denser M9 straps did not fit the PLL's grid; neither was kept.

Two rules of the DRC deck fail on the power grid: M7.W.2, where the via stacks from the RAMs'
M4 rails to the 1 um M9 straps have M7 pads as wide as the strap, and M8.S.5, between the new
M8 lines and the stacks' M8 pads beside the macros.

Reset catch
-----------

The gate-level runs from random start states found a power-up hole: with the core clock
stopped, the fabric side took the core-side FIFO flags, still at their power-up values, for a
finished flush, and ``slow_core`` read eight garbage records. The fabric domain's catch of the
core reset now follows the core reset itself (RTL commit "Fabric side holds the FIFOs until the
core reset has been clocked in"). The next layouts still failed ``equiv`` and ``rtl`` on
exactly those two registers, whose set came from ``core_rst_n`` alone: the flow takes the
copied netlist as made, and its database of the netlist had stayed the one from before the
change. The database is now rebuilt with the floorplan.

The top-level bench starts from all-zero registers, so it cannot show such power-up holes; only
the gate-level runs from random starts did. That is a weakness of the bench.

Recorded run
------------

``make signoff`` on the layout with all of the above: synthesis to GDS and views in about
eight minutes on eight threads, then ``signoff run signoff/matapedia_frc.toml -j 6 --record``
in 27 minutes, whose main figures are in ``runs/signoff.csv``, then ``make own-checks``.
The sign-off report read:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      4 of 4 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         9 of 9 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    14 of 14 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   18 of 19 items passed
   PASS  slack        72 of 72 items passed
   PASS  corners      14 of 14 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     5 of 5 items passed
   PASS  power        6 of 6 items passed
   PASS  bench        18 of 18 items passed
   PASS  macros       27 of 27 items passed
   FAIL  ir           1 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       18 of 18 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          35 of 35 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  drc          3 of 5 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
      fail drop/VDD: 22.013 % (at most 3), 154 mV at u_cand_fifo.u_fifo.g_regfile_32.u_regfile.u_macro
      fail drop/VSS: 22.242 % (at most 3), 156 mV at u_lsi_fifo.u_fifo.g_regfile_64.g_slice[1].u_regfile.u_macro
      fail rule/M7.W.2: 238 of 'Max. horizontal width of M7 : 640nm'
      fail rule/M8.S.5: 13 of 'Min. spacing between two M8' edges ... : 80nm'
      fail port_buffers: 1 ports meet logic with no buffer or pad between: fab_rst_n
   figures: synth_cells=60232 die_area_um2=47604 cell_area_um2=10159 power_mw=173.68
            setup_slack_ns=0.017838 hold_slack_ns=0.012475
   SIGNOFF FAIL matapedia_frc (not signed off): 26 passed; failed: ir, drc, electrical

The own checks read:

.. code-block:: text

   CHECK scan_shift PASS 0 0
   CHECK reset_four_state PASS 0 0
   CHECK handoff_cycles PASS 8 12
   CHECK slvt_share PASS 11.8% 32%
   CHECK pll_rail_drop PASS 0.11% 2%
   CHECK ref_clk_transition PASS 17.7ps 40ps
   CHECK keep_out PASS 0 0
   CHECK utilization PASS 57.1% 48-58%
   CHECK clock_tree PASS 27.5ps 40ps

The failures fall into two classes. The power grid is the first: the static drop at the hot
macros and the two DRC rules at its via stacks and M8 lines, described above. The second is a
port without a buffer: the repair after global placement took out the input buffer of
``fab_rst_n``, which drives only the two flops of its reset catch; earlier layouts kept it. The
next layout should keep port buffers through the repairs. The die is a box of 267.138 x
178.200 um (47,604 um2) less the notch, 39,034 um2 in all, and the L-shaped core is
38,077 um2.
