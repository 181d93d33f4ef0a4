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
   * - hold paths of one mode at FF and SS, extracted, one session a mode, with the test clock
       arrivals (``bypass``, ``shift``) and the memory clock pins (``func``)
     - ``hold_paths.tcl``
     - ``hold_paths_<mode>.csv``, ``lsi_paths_<mode>.csv``, ``test_clock_<mode>.csv``,
       ``test_clock_reference_<mode>.csv``, ``sram_clocks.csv``
   * - cells by flavour and drive, setup slack at SS in ``func``, registers behind clock gates,
       memory enable paths
     - ``cell_census.tcl``
     - ``cells.csv``, ``registers.csv``, ``memory_enables.csv``
   * - registers that hold through a mux, their banks and enables, from the routed netlist
     - ``banks.py``
     - ``banks/bank_registers.csv``, ``banks/bank_enables.csv``, ``banks/register_binds.sv``
   * - gate-level workload run with a counter on each of those registers
     - ``register_counts.sv``
     - ``enables/workload.log``
   * - banks with duty, slack and input ports
     - ``bank_table.py``
     - ``register_banks.csv``, ``register_banks_full.csv``, ``register_bank_classes.csv``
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
registers (84.2%) hold their value through a recirculating mux instead. Their banks and enable
duty are measured in the last section.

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

The scripts added for release 1.3 were seen to fail in the same way (outputs in
``build/census12/bad/`` of the 1.3 measurement run):

* ``banks.py`` given only some of the Liberty files: ``cell INVx1_ASAP7_75t_R of _065032_ is in
  no Liberty file``, exit 1;
* ``bank_table.py`` with one count line cut short: ``unparsed count line: ...``, exit 1;
* the enable run with every register's condition for new data inverted in its counter: 9,722
  registers changed after an edge where they held, and ``bank_table.py`` stopped on it
  (``9722 registers changed after an edge without new data ...``), exit 1;
* ``hold_paths.tcl`` in its first version, which read the arrival report in the wrong scope and
  found no arrival: ``no rows for .../test_clock_bypass.csv``, exit 1;
* ``census_report.py`` with one memory left out of ``sram_clocks.csv``: ``20 memories in
  sram_clocks.csv, not 21``, exit 1.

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
* Clock gating of the SRAMs was not measured. The enable duty of the recirculating registers
  is measured in the last section.
* OpenSTA's SAIF reader takes no ``-`` in a name, and the clock tree step named one buffer
  ``clkbuf_gate_line_-2`` (``[ERROR STA-0169] ... workload.saif line 74036`` on the first try).
  The power session now reads a copy of the activity file in which such names are joined with
  an underscore, so that buffer's two pins take the timer's propagated activity (291,083 of
  291,085 pins annotated).

Measurements for release 1.3
----------------------------

Before any 1.3 change we measured five more things on the same 1.2 layout: the enable duty of
the register banks that hold through a mux, leakage by threshold flavour, the test clock's
arrival in each domain, the SRAM input hold paths and the memory enables. All figures come from
one ``make census`` on the rebuilt 1.2 layout, whose DEF is byte-identical to the release layout
(SHA-256 ``880753db``). ``CENSUS_DEF``, ``CENSUS_NETLIST`` and ``CENSUS_SPEF`` named its final
views and ``CENSUS_STAGE_DIR`` its stage databases, with ``CENSUS_SOURCES=build/census12/src``
(``git archive v1.2 rtl tb macros tests/cases``), ``CENSUS_DIR=build/census12`` and
``CENSUS_JOBS=3``. The figures of the earlier sections came out of this run unchanged. Every
table below is also a CSV file in ``build/census12/``, named under the table.

Register banks and their enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``banks.py`` reads the routed netlist and the cells' Liberty functions. For every register it
takes the logic between its own output and its D pin and works out, for each value of the other
inputs, whether D follows the register (hold), takes new data, or inverts it. The enable is the
net whose low (or high) value alone holds the register. Buffers, hold cells and inverters are
traced through, and where synthesis merged the enable into the data logic the region is widened
by up to four levels until one net remains. Registers of one module and name stem with the same
enable form a bank. Copies of one enable made by synthesis or repair are joined when they are the
same function of the registers and ports behind them.

The duty comes from a second gate-level workload run with a counter bound to every such register
(``register_counts.sv``). At each rising edge of the register's own clock it counts the edges,
those with the bank's enable on, those where the register takes new data, and any change of the
register after an edge where it was holding. The duty is the share of the bank's clock edges
with the enable on (24,563 core clock edges, 21,958 fabric and 2,196 ring). The run passes the
workload like the first one, in about 3 minutes since it dumps no activity.

The slack is the worst setup slack at SS in ``func`` at the D pins of the bank's registers. An
enable counts as coming from an input port when a data port reaches it through logic only.
``test_mode`` and ``test_se`` are left out, since the functional mode holds them constant.

10,033 of the 11,793 registers hold through a mux, in 991 banks. That is 9,923 of the 9,926
registers that synthesis named as having an enable, and 110 more whose logic holds them without
the name (48 bits of ``u_transform.u_control.stage2_address``, for example). 423 of them are
counters, which hold or invert. Five registers were not analysed because their mux logic has
more than 17 inputs: ``u_peaks.u_list.list_key[95]`` to ``[97]`` and
``u_transform.u_control.advance`` and ``beat_ready``. For 8,587 registers the enable is one net of the netlist. For 298 the mux
logic uses several nets whose function equals the enable net of other bits of their bank, and
those joined that bank. For 316 the enable is a net that must be on for the register to change,
while the register's own condition also involves data. For 832, mostly counters, pointers and
state bits, the enable is a function of several nets and the table gives it as such. In the run
no register changed after an edge where it was holding, and none took new data while its bank's
enable was off, so every duty is that of an enable that covers all of its bank's loads.

.. list-table:: Registers by bank width and enable duty on the workload, make census on DEF 880753db (register_bank_classes.csv)
   :header-rows: 1

   * - bank width
     - below 5%
     - 5 to 10%
     - 10 to 25%
     - 25 to 50%
     - 50 to 75%
     - 75% and up
     - registers (banks)
   * - 1
     - 322
     - 43
     - 45
     - 37
     - 8
     - 127
     - 582 (582)
   * - 2-3
     - 36
     - 13
     - 18
     - 2
     - 0
     - 43
     - 112 (50)
   * - 4-7
     - 46
     - 5
     - 17
     - 40
     - 0
     - 156
     - 264 (48)
   * - 8-15
     - 181
     - 0
     - 17
     - 44
     - 13
     - 447
     - 702 (71)
   * - 16-31
     - 397
     - 20
     - 36
     - 0
     - 0
     - 2,172
     - 2,625 (131)
   * - 32 and up
     - 1,608
     - 264
     - 986
     - 474
     - 0
     - 2,416
     - 5,748 (109)

Over half of the held registers (5,361) sit in banks whose enable is on at 75% or more of the
edges. The transform and the input path run every cycle of the workload, so those banks gain
nothing from a gate. Banks of 8 or more registers with a duty below 25% hold 3,509 registers in
74 banks, and banks of 32 or more below 25% hold 2,858 in 34. The widest of those:

.. list-table:: Banks of 32 registers or more with a duty below 25%, make census on DEF 880753db (register_banks_full.csv)
   :header-rows: 1

   * - module and bank
     - banks
     - width
     - duty
     - worst slack at SS (ps)
     - enable from a port
   * - ``u_rematch.u_sad_pipe.current_pair``
     - 1
     - 640
     - 21.6%
     - 246.8
     - no
   * - ``u_rematch.u_luma_writer.even_row`` and ``odd_row``
     - 12
     - 80 each
     - 1.2% to 2.0%
     - 201.7
     - no
   * - ``u_input.u_lsi_buffer.entry``
     - 1
     - 111
     - 2.2%
     - 195.9
     - no
   * - ``u_lsi_fifo.u_fifo.skid_data``
     - 1
     - 111
     - 2.2%
     - 284.5
     - no
   * - ``u_rematch.u_sequencer.peaks``
     - 1
     - 96
     - 0.05%
     - 297.1
     - no
   * - ``u_transform.g_word[0]`` to ``[5]``, ``word``
     - 6
     - 64 or 48
     - 6.3% to 19.6%
     - 218.1
     - no
   * - ``u_peaks.u_tests.held_value``, ``held_pos``, ``held_above_pos``
     - 3
     - 64, 40, 40
     - 0.06%
     - 291.0
     - no
   * - ``u_spo_fifo.u_fifo.head_data`` and ``skid_data``
     - 2
     - 64 each
     - 20.7% and 0.0%
     - 23.0
     - ``spo_tready``
   * - ``u_transform.u_spectrum_out.spo_word``
     - 1
     - 64
     - 13.3%
     - 261.2
     - no
   * - ``u_transform.second_word``
     - 1
     - 48
     - 12.9%
     - 324.8
     - no
   * - ``u_rematch.u_sequencer.op_addr``
     - 1
     - 42
     - 21.8%
     - 188.7
     - no
   * - ``u_rematch.u_blend.head`` and ``tail``
     - 2
     - 41 each
     - 1.6% and 0.0%
     - 204.0
     - no
   * - ``u_vec_fifo.u_fifo.head_data`` and ``skid_data``
     - 2
     - 40 each
     - 6.8% and 0.0%
     - 89.3
     - ``vec_ready``

54 banks (475 registers) have an enable that an input port reaches in the same cycle. All are
fabric or ring registers except seven small ones in the core, whose flags take
``core_rst_n`` through logic:

.. list-table:: Banks whose enable comes from an input port, make census on DEF 880753db (register_banks_full.csv)
   :header-rows: 1

   * - bank
     - port
     - width
     - duty
     - worst slack at SS (ps)
   * - ``u_lsi_fifo.beat_word``
     - ``lsi_tvalid``
     - 128
     - 30.2%
     - 18.4
   * - ``u_spo_fifo.u_fifo.head_data``, ``skid_data``
     - ``spo_tready``
     - 64 each
     - 20.7%, 0.0%
     - 23.0, 133.0
   * - ``u_vec_fifo.u_fifo.head_data``, ``skid_data``
     - ``vec_ready``
     - 40 each
     - 6.8%, 0.0%
     - 89.3, 124.7
   * - ``u_cand_fifo.word_data``
     - ``cand_valid``
     - 28
     - 3.5%
     - 2.8
   * - ring configuration registers of ``u_registers`` and ``u_ring_node.read_address`` (13 banks)
     - ``ring_in_data``, ``ring_in_valid``
     - 1 to 16, 56 in all
     - 0.4% to 0.5%
     - 3,517
   * - FIFO pointers and flags of ``u_spo_fifo``, ``u_vec_fifo``, ``u_lsi_fifo`` and ``u_cand_fifo`` (28 banks)
     - ``spo_tready``, ``vec_ready``, ``lsi_tvalid``, ``lsi_tlast``, ``cand_valid``
     - 1 to 9, 45 in all
     - 0.05% to 100%
     - 21.2
   * - event counters and request flags (7 banks)
     - ``core_rst_n``
     - 1 or 2, 10 in all
     - 0.03% to 0.08%
     - 243.6

The hand-off table, one row a bank, is ``build/census12/register_banks.csv`` (module, bank,
width, enable net, duty as a fraction, slack in ps, enable from an input port).
``register_banks_full.csv`` adds the ports, the clock, the number of enable copies, the setup
slack of the enable's drivers, the duty of the registers' own condition for new data and how the
enable was found. Enable nets carry the netlist's names, so a register's output appears as its
``QN`` net with an inverting ``!``. ``enable_by_driver`` gives the same enable with such nets
named by their register pin.

Leakage by threshold flavour
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Leakage comes from the same power session as the power by group, at TT in ``func``, summed over
the instances of each group and flavour. It does not depend on the activity.

.. list-table:: Leakage at TT (mW), make census on DEF 880753db (leakage.csv)
   :header-rows: 1

   * - group
     - RVT
     - LVT
     - SLVT
     - all
   * - registers
     - 0.0030
     - 0.0017
     - 0.0044
     - 0.0091
   * - combinational
     - 0.0024
     - 0.0086
     - 0.0816
     - 0.0926
   * - clock tree
     - 0.0000
     - 0.0016
     - 0.0000
     - 0.0016
   * - hold cells
     - 0.0005
     - 0.0000
     - 0.0000
     - 0.0005
   * - standard cells
     - 0.0059
     - 0.0119
     - 0.0860
     - 0.1038
   * - macros (SRAMs 2.707, PLL 2.500)
     -
     -
     -
     - 5.2069

The standard cells leak 0.104 mW, 0.09% of the block's 118.64 mW on the workload, and the
SLVT cells, 14.3% of the count, leak 83% of it. A swap of SLVT cells to RVT therefore saves at
most about 0.08 mW of leakage. The memories' and the PLL's leakage is their views' figure.

Test clock arrival in the test modes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold path sessions of ``bypass`` and ``shift`` also write the arrival of ``test_clk`` at
every register clock pin, midway between early and late as the port budgets take it, and the
mean and reference register that ``at_mean_arrival test_clk`` gives there. Each register's
domain is its clock in ``func``. Port registers are those that a data port reaches through logic
(505 of them), or that reach a data port (125). The macros and the clock gate are no sinks, as in
the budgets. ``bypass`` and ``shift`` give the same arrivals to 0.1 ps, so one table covers both.

.. list-table:: test_clk arrival against the budgets' mean (ps), bypass and shift, make census on DEF 880753db (test_clock_domains.csv)
   :header-rows: 1

   * - corner and domain
     - registers
     - mean
     - min to max
     - input port registers, mean (early, late)
     - output port registers, mean
   * - FF, budgets' mean 328.6
     -
     -
     -
     -
     -
   * - ``core_clk``
     - 11,070
     - -1.7
     - -132.0 to +4.3
     - none
     - none
   * - ``fab_clk``
     - 551
     - +24.0
     - +22.0 to +25.5
     - 413, +24.2 (+23.0, +25.6)
     - 108, +24.1
   * - ``ring_clk``
     - 172
     - +32.7
     - +27.7 to +33.5
     - 92, +32.8 (+31.4, +34.4)
     - 17, +32.8
   * - SS, budgets' mean 588.7
     -
     -
     -
     -
     -
   * - ``core_clk``
     - 11,070
     - -2.6
     - -253.8 to +6.4
     - none
     - none
   * - ``fab_clk``
     - 551
     - +37.2
     - +32.1 to +39.5
     - 413, +37.6 (+35.2, +40.2)
     - 108, +37.6
   * - ``ring_clk``
     - 172
     - +46.9
     - +40.8 to +48.1
     - 92, +46.6 (+44.1, +49.2)
     - 17, +45.4

The core domain holds 94% of the registers and sets the mean, so the core registers sit within
7 ps of it at FF and 11 ps at SS, except 12 registers of ``u_clock_reset`` ahead of the tree. The fabric port registers
are clocked 24 ps after the mean at FF and 38 ps after it at SS, not 75 to 85 ps, and the ring
port registers 33 and 47 ps after it. Taken at their early or late arrival instead of midway,
the fabric port registers lie 23 to 40 ps after the reference register. The reference register
(``u_rematch.u_sad_pipe.t2_vector[11]``) is 0.1 ps from the mean at both corners. No data port
reaches a core register, so every port path in the test modes ends at a register clocked 22 to
48 ps later than the edge its budget counts from.

SRAM input hold paths
~~~~~~~~~~~~~~~~~~~~~

The ``func`` hold path session also writes, for the clock pin of every memory, the clock arrival
at the pin and at every register that launches into an input of that clock through logic, at FF
and SS (midway between early and late). The register files' read pins (``ren_in``,
``raddr_in``) belong to ``rclk`` and the rest to ``wclk``. The hold time is the memory view's
``hold_rising`` constraint on those inputs, and the hold cells are those whose worst path ends at
one of them.

.. list-table:: Memory clock pins against their launching registers, func, make census on DEF 880753db (sram_input_hold.csv)
   :header-rows: 1

   * - memories and clock pin
     - launching registers
     - pin minus launch mean, FF (ps)
     - pin minus launch mean, SS (ps)
     - hold cells
   * - ``u_rematch`` luma RAMs 0 to 5, ``clk``
     - 142 to 202 each
     - -0.7 to +4.0
     - -16.4 to -5.0
     - 1,131
   * - ``u_rematch`` candidate RAMs 0 and 1, ``clk``
     - 36
     - -7.2, -5.5
     - -17.5, -16.3
     - 84
   * - ``u_transform`` corner RAMs 0 to 3, ``clk``
     - 94 to 186
     - +1.2 to +3.8
     - +0.2 to +4.7
     - 85
   * - ``u_transform`` cross RAMs 0 and 1, ``clk``
     - 212, 264
     - +3.8, +3.9
     - +3.2, +3.3
     - 216
   * - ``u_peaks`` peak RAMs 0 and 1, ``clk``
     - 62
     - +2.9, +4.3
     - +0.5, +3.9
     - 96
   * - ``u_lsi_fifo`` register files 0 and 1, ``wclk`` / ``rclk``
     - 74 / 19
     - +1.1 to +1.9 / +2.2 to +4.4
     - +4.1 to +5.1 / +2.0 to +3.4
     - 302 / 17
   * - ``u_spo_fifo`` register file, ``wclk`` / ``rclk``
     - 72 / 26
     - +0.5 / -4.4
     - +1.8 / -8.2
     - 92 / 12
   * - ``u_cand_fifo`` register file, ``wclk`` / ``rclk``
     - 37 / 17
     - +6.4 / -3.3
     - +0.7 / -14.2
     - 55 / 11
   * - ``u_vec_fifo`` register file, ``wclk`` / ``rclk``
     - 48 / 24
     - -6.3 / -0.2
     - -17.3 / -5.5
     - 29 / 14

Every memory clock pin arrives within 7.2 ps of the mean of its launching registers at FF, where
the hold cells were needed, and within 17.5 ps at SS. The views give a hold time of 50 ps on
every input pin at every slew, and that is what the 2,144 hold cells on these inputs pay for,
not skew. A clock gate ahead of a memory that made its pin 40 to 130 ps earlier would take the
same amount off every one of these hold checks.

Memory enables
~~~~~~~~~~~~~~

The cell census session also takes the worst setup path at SS in ``func`` into each memory's
``ce_in`` and ``we_in``, or ``wen_in`` and ``ren_in`` on the register files. The levels count
the logic cells between the launching register and the pin, with buffers, hold cells and
inverters counted apart. The time runs from the register's clock pin (late arrival) to the
memory pin. The last column moves the capture clock 130 ps earlier, for a clock gate beside the
memory whose clock pin is that much ahead of the macro's. It assumes the gate's setup equals the
memory's 50 ps. The slow library gives the ICG's enable 55 to 80 ps for slews up to 80 ps, so a
further 5 to 30 ps comes off.

.. list-table:: Memory enables, worst setup path at SS, make census on DEF 880753db (memory_enable_paths.csv)
   :header-rows: 1

   * - memories and pin
     - launching register
     - slack (ps)
     - logic levels, buffers
     - register to pin (ps)
     - slack with the clock 130 ps earlier (ps)
   * - luma RAMs 0 to 5, ``ce_in`` / ``we_in``
     - ``u_rematch.u_luma_writer.write_busy``
     - 317.7 to 358.0 / 303.0 to 362.7
     - 1, 2 / 0, 3 to 4
     - 389 to 428 / 386 to 444
     - 187.7 / 173.0
   * - candidate RAMs 0 and 1, ``ce_in`` / ``we_in``
     - ``u_rematch.u_cand_writer.write_list``
     - 235.4 to 363.7 / 399.4 to 458.5
     - 2, 2 to 6 / 1, 2 to 3
     - 379 to 510 / 285 to 346
     - 105.4 / 269.4
   * - peak RAMs 0 and 1, ``ce_in`` / ``we_in``
     - ``u_peaks.u_table.ram_ce``, ``ram_we``
     - 453.8 to 473.7 / 445.8 to 511.4
     - 0, 3 / 0, 2 to 4
     - 285 to 291 / 249 to 301
     - 323.8 / 315.8
   * - corner RAMs 0 to 3, ``ce_in``
     - ``u_transform.u_control.advance``, ``result_write``, ``u_input.beat_valid``
     - 205.6 to 286.8
     - 3 to 6, 2 to 5
     - 468 to 555
     - 75.6
   * - corner RAMs 0 to 3, ``we_in``
     - ``u_transform.result_write``, ``u_input.beat_valid``
     - 288.4 to 435.8
     - 2 to 5, 2 to 3
     - 323 to 455
     - 158.4
   * - cross RAMs 0 and 1, ``ce_in`` / ``we_in``
     - ``u_input.beat_valid``, ``u_transform.u_control.advance``, ``expect_beat``
     - 242.4, 306.7 / 383.4, 445.2
     - 8 and 4, 3 and 4 / 7 and 4, 1 and 2
     - 516, 445 / 375, 307
     - 112.4 / 253.4
   * - FIFO register files, ``wen_in``
     - FIFO state registers and ``u_transform.u_spectrum_out.spo_push``
     - 438.7 to 598.0
     - 2 to 3, 2 to 3
     - 259 to 358
     - 308.7
   * - ``u_lsi_fifo`` and ``u_cand_fifo`` register files, ``ren_in``
     - write pointer synchronizer, ``read_bin``
     - 222.8 to 320.4
     - 2 to 8, 2 to 5
     - 444 to 524
     - 92.8
   * - ``u_spo_fifo`` register file, ``ren_in``
     - port ``spo_tready``
     - 36.1
     - 4, 9
     - 1,097 from the port's budget edge
     - -93.9
   * - ``u_vec_fifo`` register file, ``ren_in``
     - port ``vec_ready``
     - 101.9
     - 3, 7
     - 1,034 from the port's budget edge
     - -28.1

Every enable that starts at a register keeps at least 75 ps at a gate clocked 130 ps ahead, and
at least 165 ps at 40 ps ahead, before the gate's own extra setup. The read enables of the
``u_spo_fifo`` and ``u_vec_fifo`` register files start at ports with 500 and 400 ps budgets.
``spo_tready`` would miss a gate clocked even 40 ps ahead (-3.9 ps), and ``vec_ready`` one
clocked 130 ps ahead (-28.1 ps).

What the measurements do not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The duty covers the workload only, and a bank's grouping by enable net is structural: two
  enables that are different functions stay apart even when the workload drives them alike.
* The enable of 316 registers is a net that must be on for them to change, and of 832 a function
  of several nets. Both cover every load seen in the run, but only the 8,885 with a single enable
  net are proven to be gated by that net alone.
* Five registers with more than 17 inputs to their mux logic, and the 7 whose own output reaches
  D without ever holding them, are not in the bank tables.
* Memory hold times and setup times are those of the typical-only views.
* The input port test excludes ``test_mode`` and ``test_se``. It counts the reset ports, so the
  seven core banks that see ``core_rst_n`` through logic are listed even though that reset is
  asserted asynchronously.

Release 1.3 against release 1.2
-------------------------------

The same ``make census`` ran on the recorded 1.3 layout, with ``CENSUS_DIR=build/census13`` and
``CENSUS_JOBS=3`` on the sources and views of commit 09eb594, whose DEF (SHA-256
``746f4f683576``) is byte-identical to the one that the clean-checkout record run built and
signed off. Every memory figure rests on the typical-only views, and the saving of the memory
clock gates most of all: the views charge each clock edge a fixed energy and say nothing of a
real macro's standby clock power, so the 64 mW that the gates take off is an estimate.

.. list-table:: Power on the workload at TT (mW), make census on both layouts
   :header-rows: 1

   * - group
     - 1.2
     - 1.3
   * - SRAMs and register files
     - 79.38
     - 15.35
   * - PLL
     - 2.50
     - 2.50
   * - clock tree
     - 7.82
     - 6.90
   * - registers
     - 18.71
     - 14.76
   * - combinational
     - 9.94
     - 9.64
   * - hold cells
     - 0.29
     - 0.12
   * - total from Liberty
     - 118.64
     - 49.26
   * - with the declared macro power (sign-off's power check)
     - 174.1
     - 104.0

Each memory is now clocked only in cycles with an access, so its enabled share is its clock
share. The luma RAMs are enabled 19.6 to 22.3% of cycles and every read is used (67 to 80% of
reads were used in 1.2). The corner-turn RAMs run 13.3% and 32.8%, the cross-power RAMs 25.0%
and 28.9%, the register files 0.8 to 30.2% and the peak RAMs 0.2%.

.. list-table:: Clock gates and the registers behind them
   :header-rows: 1

   * - gates
     - 1.2
     - 1.3
   * - PLL clock gate, enable duty 94.9%
     - ahead of 11,070 core registers
     - ahead of 7,683 core registers directly
   * - register clock gates inferred by synthesis
     - none
     - 231, ahead of 3,401 registers; the census lists no duty for each of them yet
   * - memory clock gates, enable duty 0.2 to 32.8%
     - none
     - 26, one for each macro clock pin
   * - registers behind any gate
     - 93.8%
     - 94.0%
   * - registers holding through a mux
     - 10,033 in 991 banks
     - 6,724 in 913 banks

.. list-table:: Hold cells by class (cells), make census on both layouts
   :header-rows: 1

   * - class
     - 1.2
     - 1.3
   * - SRAM input pins
     - 2,144
     - 516
   * - port inputs
     - 1,334
     - 741
   * - registers of one functional clock
     - 372
     - 899
   * - registers of different functional clocks
     - 387
     - 176
   * - port outputs
     - 211
     - 31
   * - all (area)
     - 4,448 (374.6 um2), 1,081 not needed
     - 2,363 (194.4 um2), 105 not needed

The one-clock class grew by 527 cells, all added at global routing. It is the only class that
grew, and the 231 register clock gates are the change that could cause it, since they put a
gate's delay into the clock of some registers and not of the others. This was not traced.

.. list-table:: Standard cells by threshold flavour
   :header-rows: 1

   * - flavour
     - 1.2 cells, area
     - 1.3 cells, area
   * - RVT
     - 69.2%, 7,519.6 um2
     - 78.0%, 7,840.7 um2
   * - LVT
     - 16.5%, 1,576.7 um2
     - 13.5%, 1,234.2 um2
   * - SLVT
     - 14.3%, 1,138.5 um2
     - 8.5%, 674.8 um2
   * - all
     - 10,234.8 um2
     - 9,749.6 um2

Standard-cell leakage at TT fell from 0.104 to 0.067 mW (SLVT 0.086 to 0.051 mW). The macros'
5.207 mW of leakage is unchanged, so sign-off's leakage figure moves only from 5.311 to
5.276 mW. In ``bypass`` and ``shift`` the domains' mean ``test_clk`` arrivals now lie within
2.6 ps of the budgets' mean at FF and SS (1.2: fabric port registers +24 ps at FF and +38 ps at
SS, ring +33 and +47 ps).
