Power and area census of release 1.2
====================================

This census counts where the area and the power of the routed 1.2 block go, before any power
or area work starts: the cells that hold repair added and the checks that needed them, power on
the workload by group, each SRAM's use, the clock gate, and the threshold flavours with their
setup slack. Nothing in the design or the flow was changed.

The figures come from ``make census`` on the release 1.2 layout of commit d503e59 (release run in
a clean checkout), DEF SHA-256 ``880753db``, the same DEF that sign-off's full run of that layout
read. ``CENSUS_DEF``, ``CENSUS_NETLIST``, ``CENSUS_SPEF`` and ``CENSUS_STAGE_DIR`` named that
checkout's ``build/flow/final/`` views and its stage databases, with ``CENSUS_JOBS=3`` and
``CENSUS_DIR=build/census12``. The workload runs take the sources of ``git archive d503e59 rtl tb
macros tests/cases``, exported to ``build/census12/src``, so that edits in the work tree do not
reach them. The run took about 23 minutes. The 1.1 column comes from the same census, run with those
variables naming the 1.1 layout of a build of the tag ``v1.1`` (``build/eco/final/``, and the 1.0
stage databases, since the ECO added no hold cell) and its patched sources, and is quoted where
the two differ. Every SRAM figure rests on the memories' typical-only views and is
an estimate.

.. list-table:: Main figures (hold cells: count, area in um2, worst slack without them, scene)
   :header-rows: 1

   * - figure
     - 1.2
     - 1.1
   * - hold cells on SRAM input pins
     - 2,144, 180.1, -15.7 ps, func FF
     - 2,071, 175.7, -17.8 ps, func FF
   * - hold cells on port inputs
     - 1,334, 116.8, -84.3 ps, bypass SS
     - 1,382, 110.7, -102.1 ps, bypass SS
   * - hold cells between registers of different functional clocks
     - 387, 33.3, -68.0 ps, bypass SS
     - 344, 30.7, -47.5 ps, bypass FF
   * - hold cells between registers of one functional clock
     - 372, 28.0, -5.6 ps, func FF
     - 429, 35.2, -7.8 ps, func FF
   * - hold cells on port outputs
     - 211, 16.5, +48.5 ps, func FF
     - 224, 17.7, +46.8 ps, func FF
   * - all hold cells
     - 4,448, 374.6 (3.7% of the standard cells), 1,081 not needed
     - 4,450, 370.1 (3.6%), 1,215 not needed
   * - hold cells on ``lsi_tdata``
     - 803, 18.1% of all, 71.5 um2
     - 931, 20.9% of all, 73.3 um2
   * - power at TT (mW): SRAMs, PLL, clock tree, registers, combinational, hold cells
     - 79.38, 2.50, 7.82, 18.71, 9.94, 0.29
     - 79.38, 2.50, 7.80, 18.59, 9.85, 0.29
   * - total power from Liberty, and as sign-off counts it (mW)
     - 118.64, 173.64
     - 118.43, 173.43
   * - standard cells RVT, LVT, SLVT (share of count)
     - 69.2%, 16.5%, 14.3%
     - 72.9%, 16.6%, 10.5%
   * - standard cell area RVT, LVT, SLVT (um2)
     - 7,519.6, 1,576.7, 1,138.5
     - 7,826.7, 1,595.4, 784.4

How the figures are made
------------------------

``tools/census.mk`` runs the steps, at most ``CENSUS_JOBS`` (4 unless given) at a time, and
writes every table to ``CENSUS_DIR`` (``build/census/`` unless given, ``summary.txt`` gathers
them):

.. list-table::
   :header-rows: 1

   * - step
     - script (``runs/census/``)
     - result
   * - hold paths of one mode at FF and SS, extracted, one session a mode
     - ``hold_paths.tcl``
     - ``hold_paths_<mode>.csv``, ``lsi_paths_<mode>.csv``
   * - cells by flavour and drive, setup slack at SS in ``func``, registers behind clock gates
     - ``cell_census.tcl``
     - ``cells.csv``, ``registers.csv``
   * - hold cells of each stage database, read by the router
     - ``hold_stage.tcl``
     - ``stages/<stage>.csv``
   * - gate-level workload run of the routed netlist, LVT and SLVT cells on the RVT models
     - ``sim_netlist.py``, ``saif_dump.sv``
     - ``gate/workload.saif``
   * - power of every instance at TT on that activity
     - ``power.tcl``
     - ``power_instances.csv``, ``power_groups.csv``
   * - RTL workload run with the census modules bound in
     - ``census.sv``
     - ``rtl/workload.log``
   * - tables
     - ``census_report.py``
     - ``summary.txt`` and one CSV a table

The timing sessions read the DEF and SPEF in OpenROAD with the project's constraints, each mode
in a session of its own. Both workload runs are ``+test=workload`` of the top-level bench and
pass, 21,959 ns with 24,563 core clock cycles. The gate-level run annotates 291,083 of the
291,085 cell pins. The other two belong to one clock buffer whose name the activity reader
refused (see the last section).

Hold cells
----------

The repair names every cell it adds ``hold<N>``. 1.2 has 4,448 of them, 374.6 um2 or 3.7% of the
10,234.8 um2 of standard cells, drawing 0.29 mW on the workload (0.24% of the block). They are
BUFx2 (2,718) and BUFx4 (1,728) buffers, with two HB delay cells. As a cross-check, every
other buffer or delay cell off the clock trees has a name of another step: 1,145 setup
rebuffers, 341 scan-enable buffers, 178 input and 125 output buffers, 50 test clock cells,
24 slew buffers and 19 others. No HB cell is left outside the hold cells.

For each hold cell we take the worst hold path through it in each of the six scenes and subtract
the delay of the hold cells on that path, input of the first cell of a chain to output of the
last, so the wire into and out of a chain stays. That is the slack the check would have
without them. It assumes the driver sees about the same load without the chain, and it judges a
chain whole: a cell counts as not needed only when its whole chain can go, and a chain that is
partly needed counts as needed. The class of path comes from that worst path's ends and, for
register pairs, from the registers' clocks in ``func``.

.. list-table:: Hold cells by class of path, 1.2
   :header-rows: 1

   * - class
     - cells
     - area (um2)
     - worst slack without them (ps)
     - scene
     - worst slack with them (ps)
     - not needed (ps >= 10 without)
   * - SRAM input pins (wd_in 1,452, wdata_in 451, addresses 216)
     - 2,144
     - 180.1
     - -15.7
     - func FF
     - 12.3
     - 660
   * - port inputs (lsi_tdata 803, cand_data 177, ring_in_data 134, spo_tready 124, others 96)
     - 1,334
     - 116.8
     - -84.3
     - bypass SS
     - 17.1
     - 2
   * - registers of different functional clocks (test modes)
     - 387
     - 33.3
     - -68.0
     - bypass SS
     - 27.7
     - 8
   * - register to register in one functional clock
     - 372
     - 28.0
     - -5.6
     - func FF
     - 16.3
     - 200
   * - port outputs (spo_tdata 126, vec_data 79, others 6)
     - 211
     - 16.5
     - +48.5
     - func FF
     - 76.7
     - 211
   * - all
     - 4,448
     - 374.6
     -
     -
     -
     - 1,081

Note that 1,081 cells (24%) are not needed by any check of the final extracted layout. All 211
port output cells and 657 of the 660 spare SRAM input cells were added at the clock tree stage,
on the estimates of that stage, and the routed layout no longer needs them. Of the 200 spare
register-to-register cells, 150 came from the global route repair. ``bypass`` and
``shift`` time the same test clock and tie on almost every check, so the scenes are counted
together:

.. list-table:: Scene of each cell's worst check without it, and cells whose check fails there
   :header-rows: 1

   * - worst scenes
     - cells
   * - func, bypass and shift at FF
     - 2,516
   * - bypass and shift at SS
     - 1,012
   * - bypass and shift at FF
     - 694
   * - func at FF
     - 211
   * - bypass and shift at FF and SS
     - 15

Without their hold cells, 1,440 cells' checks fail in ``func`` at FF and none at SS, and 2,162
fail in ``bypass`` and ``shift`` at FF and 1,528 at SS. In the test modes every domain runs on
``test_clk``, and the port budgets count from its mean arrival, which the core domain sets, so
port paths and paths between functional domains see the skew between the domains' trees at both
corners. The clock tree stage added 3,538 of the cells, the global route stage 893, placement
15 and the routed repair 2.

The lsi_tdata bus
~~~~~~~~~~~~~~~~~

The 803 hold cells on the ``lsi_tdata`` bits are 18.1% of all hold cells and 71.5 um2 (359
BUFx2 and 444 BUFx4). Each bit runs from its pin through its port buffer and the enable mux into
``u_lsi_fifo.beat_word[b]``. The table groups the bits by their count of hold cells, on the
path of ``shift`` at FF (means of cells, ranges of the rest):

.. list-table:: lsi_tdata bits, 1.2, shift at FF
   :header-rows: 1

   * - cells
     - bits
     - BUFx2 / BUFx4
     - from clock tree / global route
     - hold delay (ps)
     - slack without (ps)
     - slack with (ps)
   * - 5
     - 18
     - 1.8 / 3.2
     - 4.0 / 1.0
     - 72.8 to 78.6
     - -54.7 to -49.0
     - 19 to 26
   * - 6
     - 27
     - 3.6 / 2.4
     - 4.7 / 1.3
     - 69.1 to 95.3
     - -56.0 to -47.4
     - 19 to 41
   * - 7
     - 65
     - 2.5 / 4.5
     - 4.1 / 2.9
     - 90.2 to 109.7
     - -55.0 to -47.9
     - 36 to 58
   * - 8
     - 12
     - 5.7 / 2.3
     - 5.0 / 3.0
     - 102.6 to 107.5
     - -53.5 to -48.6
     - 52 to 56

Every bit needs 47 to 56 ps of added delay at FF in the test modes (57 to 66 ps with the repair's
10 ps margin), its data reaches the register in 332 to 340 ps without the hold cells, and its
register clock arrives within 3.2 ps of the others (374.1 to 377.3 ps). The pins sit along the
left edge from y = 4 to 51 um, and every mux and register stands between x = 10.1 and 12.6 um.
The clock tree repair gave every bit four to six cells, which alone would leave 4.1 to 25.6 ps of
hold slack at FF in the test modes (52 of the 122 bits at the margin or above). The global route
repair then added one cell to 33 bits, two to 19, three to 68 and none to 2, and the count does
not follow the need. The 68 bits that got three had 4.1 to 15.8 ps after the clock tree stage,
the 33 that got one had 6.7 to 13.3 ps. Those 68 end with 52 to 58 ps of hold slack where 10 ps
was asked, and lose that delay again in setup at SS. Every enable mux is RVT, and the bits with
seven or eight cells sit somewhat lower on the edge (mean pin height 23.6 um against 33.6 um for
five or six). The global route repair timed its own
database on its own estimates of the routes, which the open timer can't read, so what it saw is
not reproduced here. The count of cells per bit also varies with the sizes the repair chose: a
BUFx4 adds about 16.5 ps at FF, a BUFx2 about 11.8 ps. In 1.1 ``lsi_tdata`` took 931 cells (six
to nine a bit: 14, 44, 37 and 27 bits).

Power on the workload
---------------------

Power is timed at TT in ``func`` with the extracted parasitics, on the switching activity of
every cell pin in the gate-level run. Registers are the sequential cells off the clock
network, the clock tree is every cell whose output carries a clock (buffers, muxes and the
clock gate), and the hold cells are taken out of the combinational cells.

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - group
     - 1.2
     - share
     - 1.1
   * - SRAMs (estimate)
     - 79.38
     - 66.9%
     - 79.38
   * - PLL
     - 2.50
     - 2.1%
     - 2.50
   * - clock tree
     - 7.82
     - 6.6%
     - 7.80
   * - registers
     - 18.71
     - 15.8%
     - 18.59
   * - combinational
     - 9.94
     - 8.4%
     - 9.85
   * - hold cells
     - 0.29
     - 0.2%
     - 0.29
   * - total from Liberty
     - 118.64
     - 100%
     - 118.43
   * - declared macro power of the sign-off configuration
     - 55.00
     -
     - 55.00
   * - total as sign-off counts it
     - 173.64
     -
     - 173.43

Sign-off's full run of this layout gives 174.1 mW (macros 137.1, registers 18.8, combinational
10.6, clock 7.7), and its run of 1.1 gave 173.9 mW. Its macro figure is the Liberty power of the
macros, 82.1 mW, plus the configuration's declared power of each macro (3.0 mW for every
fakeram_256x64 and fakeram7_256x34, 1.5 mW for every other memory, 2.5 mW for the PLL), 55.0 mW
in all, which leaves 119.1 mW from Liberty. Ours is 0.48 mW (0.4%) lower: 0.18 in the macros'
pins, 0.33 in the combinational cells and 0.14 in the registers, with 0.17 more in the clock
tree. Both take the activity from their own simulation of the same workload without
cell delays, and the difference was not traced further.

SRAMs
~~~~~

A read is used when its data is taken by the register that consumes it on the next cycle: the
peak table's above registers (``capture``), the sequencer's ``me_vector`` (``capture`` with the
list selected), the transform's word register or the spectrum output's ``stage3_b`` on the first
``advance`` after the read, and a FIFO's head or skid register (``inflight`` without
``read_drain`` and with the skid free). The luma RAMs' words are registered every cycle, so
there a word counts as used when the op is valid and the 80-bit window at ``10 * offset`` of the
rotated 180-bit span covers any of its bits. Shares are of the memory's own clock cycles over
the whole run (24,563 core cycles, 21,958 fabric cycles); the register files give write on the
write clock and read on the read clock.

.. list-table:: SRAMs on the workload, 1.2 (power at TT, estimate)
   :header-rows: 1

   * - memories
     - each (mW)
     - enabled
     - written
     - read
     - read and used
   * - ``u_transform`` corner RAMs 0 and 1 (fakeram_256x64)
     - 3.14
     - 13.3%
     - 6.6%
     - 6.6%
     - 6.6%
   * - ``u_transform`` corner RAMs 2 and 3
     - 3.14
     - 32.8%
     - 13.3%
     - 19.5%
     - 19.5%
   * - ``u_transform`` cross RAM 0
     - 3.14
     - 25.0%
     - 12.5%
     - 12.5%
     - 12.5%
   * - ``u_transform`` cross RAM 1
     - 3.14
     - 28.9%
     - 14.1%
     - 14.9%
     - 14.9%
   * - ``u_rematch`` luma RAMs 0 to 5 (fakeram_256x64)
     - 3.14
     - 26.7%
     - 5.1%
     - 21.6%
     - 14.5% to 17.2%
   * - ``u_rematch`` candidate RAMs 0 and 1 (fakeram7_64x28)
     - 3.14
     - 2.9%
     - 1.6%
     - 1.4%
     - 1.4%
   * - ``u_peaks`` peak RAMs 0 and 1 (fakeram7_256x34)
     - 3.14
     - 0.2%
     - 0.1%
     - 0.1%
     - 0.1%
   * - ``u_lsi_fifo`` register files 0 and 1 (fakeregfile_64x64)
     - 5.83
     - w 30.2%, r 27.0%
     - 30.2%
     - 27.0%
     - 27.0%
   * - ``u_spo_fifo`` register file (fakeregfile_64x64)
     - 5.83
     - w 13.3%, r 14.9%
     - 13.3%
     - 14.9%
     - 14.9%
   * - ``u_cand_fifo`` register file (fakeregfile_32x46)
     - 5.83
     - w 3.5%, r 3.1%
     - 3.5%
     - 3.1%
     - 3.1%
   * - ``u_vec_fifo`` register file (fakeregfile_32x46)
     - 5.83
     - w 0.8%, r 0.9%
     - 0.8%
     - 0.9%
     - 0.9%

Every read is used except on the luma RAMs, where 67 to 80% of the reads are (luma RAMs 1 and 4
lowest, 2 and 5 highest). The views charge a fixed energy on each clock edge whatever the
enable (1.345 pJ an edge for fakeram_256x64), so the SRAMs' power does not follow their use at
all. Of the 76.7 mW of internal power in the memories, 63.0 mW falls in cycles where the memory
is not enabled. How much of that a real macro spends is not known from these views. The census counts
are the same for 1.1 and 1.2.

Clock gates
~~~~~~~~~~~

The block has one clock gate, ``u_clock_reset.u_pll_gate``, ahead of the core clock mux. Its
enable is high at 94.9% of the PLL clock's rising edges on the workload (24,563 of 25,885
edges pass), and 11,058 of the 11,793 registers (93.8%) are behind it. The
other 735 are the fabric, ring and lock registers. No other register has a clock gate: 9,926
registers (84.2%) hold their value through a recirculating mux instead, whose enable duty this
census does not measure.

Threshold flavours and sizing
-----------------------------

.. list-table:: Standard cells by flavour (1.1 in brackets)
   :header-rows: 1

   * - flavour
     - cells
     - area (um2)
     - x1 and below
     - x2
     - x3 to x4
     - x5 to x6
     - x8 and up
   * - RVT
     - 48,764, 69.2% (51,148)
     - 7,519.6 (7,826.7)
     - 37,447
     - 8,594
     - 2,490
     - 179
     - 54
   * - LVT
     - 11,646, 16.5% (11,657)
     - 1,576.7 (1,595.4)
     - 7,531
     - 3,325
     - 129
     - 468
     - 193
   * - SLVT
     - 10,089, 14.3% (7,392)
     - 1,138.5 (784.4)
     - 6,905
     - 2,754
     - 356
     - 51
     - 23

The setup slack of a cell is the worst over its output pins at SS in ``func`` with the SPEF,
that is the slack of the worst path through it. The counts are upper bounds for a swap, since
cells on one path share its slack:

.. list-table:: Setup slack at SS of the fast cells, 1.2 (1.1 in brackets)
   :header-rows: 1

   * - flavour
     - below 50 ps
     - 50 to 100 ps
     - 100 to 200 ps
     - 200 ps and more
     - no timed path
     - area at 100 ps and more (um2)
   * - SLVT
     - 2,243 (3,742)
     - 6,148 (2,830)
     - 1,365 (608)
     - 296 (180)
     - 37 (32)
     - 163.0 (76.3)
   * - LVT
     - 1,094 (3,466)
     - 4,541 (4,964)
     - 4,552 (2,298)
     - 1,028 (490)
     - 431 (439)
     - 710.0 (355.1)

So 1,661 SLVT cells and 5,580 LVT cells sit on paths with at least 100 ps of setup slack at SS.
The worst setup slack through an SLVT cell is 2.8 ps, through an LVT cell 21.2 ps.

Checks of the scripts
---------------------

Each script stops with an error on a missing input, a report line it cannot read or an empty
result, and each make target also wants its output file. We saw them fail on bad inputs made
from this run (outputs in ``build/census12/bad/``):

* ``cell_census.tcl`` with ``CENSUS_DEF`` naming no file: ``CENSUS_DEF: no file ...``, exit 1;
* ``power.tcl`` with the activity read under a scope that does not exist: all 291,085 pins
  unannotated, ``no pin took its activity from ...``, exit 1;
* ``census_report.py`` with one census line cut short: ``unparsed census line: ...``, exit 1;
* ``census_report.py`` with the ``bypass`` hold paths empty: ``no rows in ...``, exit 1.

What is estimated or not covered
--------------------------------

* SRAM power and every SRAM timing figure rest on typical-only views. The PLL's 2.5 mW is its
  view's.
* The slack without a chain assumes unchanged load and slew at its driver, and partial chains
  are not assessed, so 1,081 is a count of whole chains that can go, not of every spare cell.
* Power comes from a run without cell delays, so glitch power is left out, and it covers only
  the workload.
* Why the global route repair gave 68 ``lsi_tdata`` bits three cells and the other 54 at most
  two was not traced inside that repair.
* The stage tables read the flow's stage databases, which the next flow run overwrites, so the
  census must run before it. The report stops when a hold cell of the DEF is in no stage
  database, which catches most mix-ups but not a rerun that kept the same names.
* The enable duty of the recirculating registers and clock gating of the SRAMs were not
  measured.
* OpenSTA's SAIF reader takes no ``-`` in a name, and the clock tree step named one buffer
  ``clkbuf_gate_line_-2`` (``[ERROR STA-0169] ... workload.saif line 74036`` on the first try).
  The power session now reads a copy of the activity file in which such names are joined with
  an underscore, so that buffer's two pins take the timer's propagated activity (291,083 of
  291,085 pins annotated).
