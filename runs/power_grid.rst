Power grid closure
==================

The first routed block dropped 22.0% on ``VDD`` and 22.2% on ``VSS`` (record First routed
block), against 3% of the analysis supply of 0.7 V, which is 21 mV a net. This record splits
that drop into the grid's parts, derives the new grid from a budget, and lists each attempt.

Where the drop was
------------------

Each part's share was measured by making that part ideal (its resistance set near zero) in the
layout tool's own grid analysis, run on the sign-off run's layout with the sign-off run's
instance powers and the kit's resistances. On the unchanged grid that analysis gives 22.01% and
22.24%, the same as the ``ir`` check (22.0% and 22.2%). Shares overlap a little, because making
one part ideal moves current in the others, so a row sums to slightly more than its total.
Figures are in mV.

.. list-table::
   :header-rows: 1

   * - net
     - worst point
     - drop
     - M9
     - M8
     - V5
     - V4, V6 to V8
     - M4 rails
     - cell rails
   * - VDD
     - ``u_cand_fifo`` register file
     - 154.1
     - 124.1
     - 6.5
     - 12.8
     - 10.3
     - 13.1
     - 0.7
   * - VDD
     - ``u_cand_ram0``
     - 100.2
     - 78.7
     - 31.4
     - 7.6
     - 7.1
     - 6.6
     - 6.4
   * - VDD
     - ``u_vec_fifo`` register file
     - 99.4
     - 60.8
     - 49.4
     - 14.7
     - 11.5
     - 8.0
     - 10.7
   * - VDD
     - ``u_lsi_fifo`` slice 1
     - 98.6
     - 82.0
     - 38.7
     - 10.6
     - 6.7
     - 11.7
     - 17.8
   * - VDD
     - ``u_cand_ram1``
     - 92.0
     - 70.4
     - 31.4
     - 7.3
     - 7.1
     - 6.3
     - 6.4
   * - VSS
     - ``u_lsi_fifo`` slice 1
     - 155.7
     - 127.2
     - 57.6
     - 31.3
     - 15.1
     - 5.7
     - 26.4
   * - VSS
     - ``u_cand_fifo`` register file
     - 153.3
     - 134.3
     - 36.9
     - 22.2
     - 10.1
     - 6.5
     - 12.8
   * - VSS
     - ``u_cand_ram0``
     - 141.5
     - 133.1
     - 35.7
     - 12.1
     - 6.4
     - 12.4
     - 12.8
   * - VSS
     - ``u_cand_ram1``
     - 135.7
     - 127.3
     - 35.7
     - 11.9
     - 6.4
     - 11.8
     - 12.8
   * - VSS
     - ``u_vec_fifo`` register file
     - 134.2
     - 114.1
     - 45.7
     - 20.6
     - 8.0
     - 13.4
     - 13.6

M9 carried most of the drop. The straps were 1 um wide at 5.4 um a net (18% of M9 for each
net), and the kit puts 0.4 ohm a square on M9, so a strap cost 0.4 ohm a micron. Under the
top band of the upper arm no M8 line ran, because the macro grids took M8 over the luma RAMs,
and the grid builder trimmed the straps over the channels between them, where no rows lie.
Each macro there was fed along the few straps above it from the row of bumps 20 to 40 um
below, about 10 mA a strap. Over the left-edge FIFOs the same held sideways: the VSS bumps
stand 20 um to the right, and no M8 line crossed the macro edge.

Budget
------

The analysis takes each macro at its Liberty power plus the specification's 3.0 or 1.5 mW,
which at 0.7 V gives these currents:

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - current
     - rails of each net
   * - register file 32x46
     - 2
     - 10.5 mA
     - 11
   * - register file 64x64
     - 3
     - 10.5 mA
     - 18
   * - SRAM 256x64
     - 12
     - 8.8 mA
     - 55
   * - SRAM 256x34
     - 2
     - 8.8 mA
     - 55
   * - SRAM 64x28
     - 2
     - 6.6 mA
     - 8

Macros draw 170 mA of the 241 mA, so the grid is laid out for them. The 21 mV of a net were
shared out as 12 mV for the spread from the bump through M9 and M8, 3 mV for the via stacks,
4 mV for the macros' M4 rails and 2 mV for the cell rails. From that:

* Spread. A 16 um pad feeds about 10 mA on average and up to 45 mA in the macro group by the
  notch wall. With a sheet of 1 ohm a square in each direction, the spread from a pad to a
  macro 20 um away takes about 0.45 ohm, or 5 mV for one register file. M9 therefore becomes
  nearly solid (0.49 um straps every 0.54 um, 45% of M9 a net; below 0.5 um of width the
  spacing rule is 40 nm), and M8 gets a line over every rail, 0.2 um over the cell rails and
  0.3 or 0.49 um over the macro rails (37% to 32% a net), which carries current sideways.
  Straps are drawn over the whole L, channels included.
* Stacks. A register file's rail carries 0.95 mA. With a same-net strap every 1.08 um, each
  rail of the narrowest register file gets five stacks, and the stacks of one rail come to
  about 3 ohm, 3 mV. The stacks stay as narrow as the straps, so no M7 pad is wider than
  490 nm (rule M7.W.2 allows 640).
* M4 rails. The analysis feeds a macro's current in at the middle of each rail. A strap of each
  net within 0.54 um of any point keeps the M4 path under 3 ohm a rail.
* Cell rails. One stack in five is kept along each rail of the rows, every 5.4 um as in the old
  grid, so M3 to M7 lose no more tracks than before.
* Bumps. The 40 um pitch stays. The origin is chosen so that a VSS column stands as close to the
  notch wall as the core allows, with VDD half a pitch to its left, and the lowest VDD row
  stands on the bottom edge of the core. That puts a VDD row at the top of the upper arm and a
  VSS row through the register file by the wall, the hottest place.

The M8 lines over macro rails run 5 um past the macro's sides, where the straps join them to
the lines over the cell rails. A line is cut where a stack or a line of the other net passes,
with 80 nm to spare, so no M8 line comes within the spacing of rule M8.S.5 of a stack's pad.

Attempts
--------

Each attempt was judged first with the same grid analysis on the sign-off run's layout, as
above (estimates, in the first figure columns), and the chosen grid then with the ``ir``
check on the routed block.

.. list-table::
   :header-rows: 1

   * - attempt
     - VDD
     - VSS
     - what was learnt
   * - as routed (recorded run)
     - 22.0%
     - 22.2%
     - M9 carries most of the drop
   * - M9 1.7 um straps, macro M8 straps over the rails, stacks split into single cuts
     - not built
     - not built
     - the grid builder joins parallel M4 rails and M8 straps with one cut and a 5.9 um pad
       per rail, and M9 over 1 um needs 1 um of spacing
   * - M9 0.49 um every 0.54 um, one rail stack in five
     - 8.0%
     - 10.4%
     - M9 no longer dominates alone; M8 ends at every macro
   * - the same with the bump origin moved (seven origins)
     - 6.3% to 9.8%
     - 9.4% to 11.9%
     - the origin moves the worst point, but cannot feed both nets everywhere
   * - M8 lines between the macro rails
     - 5.4%
     - 8.3%
     - the macro lines end at the macro, the row lines at the halo, and no strap crosses both
   * - M8 lines over all rails, on rows and macros apart
     - 5.9%
     - 7.5%
     - same gap at every macro edge, and straps over the channels were trimmed
   * - row lines continued across the macros, cut at other-net stacks; straps kept
     - 4.4%
     - 2.6%
     - lines over the macros are cut every 1.08 um where they pass the other net's rails
   * - macro lines over the rails, running 5 um past the sides (adopted)
     - 2.9%
     - 2.4%
     - the worst point is the register file by the notch wall on VDD, 20.6 mV
   * - the same with one rail stack in three
     - 3.6%
     - 2.4%
     - more stacks cut more M8 lines
   * - macro lines running 2.5 or 8 um past the sides
     - 3.4% and 3.6%
     - 2.5% and 2.4%
     - 5 um joins the lines without cutting too many row lines

The routed result is in the next section.

Routed block
------------

The adopted grid went through the whole flow on the new netlist and a whole sign-off run
(``make signoff`` at commit 219bed2, 8 threads, 25 minutes for the sign-off command). Timing
stayed closed, with setup +4.9 ps and hold +9.8 ps over every mode and corner. The drop check
gave 2.87% on ``VDD``, within the limit, and 3.14% on ``VSS`` (22.0 mV at the PLL), where the
PLL's ground current crossed the keep-out on six joins 0.49 um wide. The grid itself is not
clean:

.. code-block:: text

   FAIL  routing      shorts: VDD to VSS on M8 at 232.218 2.970 um
   FAIL  lvs          shorts: VDD to VSS
   FAIL  drc          M8.L.1 756, M8.S.1 174, M8.S.4 2, M8.S.5 13, V8.S.1-2 3,324,
                      V8.W.1 236 (windows drawn); M7.W.2 no longer found

The router's final check agreed, with 14,417 markers, almost all on the new M8 lines and their
V8 joins. Two causes were found. The helper that cuts a line into pieces kept the gaps past
the line's end, so the macro lines ran on to the right across the rows, and one ran into the
PLL's own M8 supply pins, which is the short. And lines of one net overlap where a macro line
crosses the rails of the rows, so their union is wider than 0.5 um in places, which the
spacing table holds to 0.5 um from the other net, and the partial overlaps leave short steps
and V8 joins closer than the cut spacing.

The grid analysis then tried legal variants, in which a line gives way to any line of its own
net that it would only partly overlap, and joins keep the cut spacing of every V8 on the strap
(figures on the layout of that run, with the check's powers; the DRC counts are the router's
checker over four windows: the left edge, the top band, the middle and the PLL corner):

.. list-table::
   :header-rows: 1

   * - variant
     - VDD
     - VSS
     - router markers in the four windows
   * - as routed (macro lines running right to the core's edge, overlaps merged)
     - 2.87%
     - 3.13%
     - 6,716
   * - macro lines 5 um past the sides, overlaps give way
     - 5.7%
     - 7.1%
     - 2 (M9 spacing)
   * - the same, 15 um past the sides
     - 5.0%
     - 7.6%
     - 2
   * - the same, 40 um
     - 6.1%
     - 7.7%
     - 24
   * - macro lines across the whole core, overlaps merged
     - 3.4%
     - 3.1%
     - 6,678
   * - lines of 0.49 um at a fixed pitch over the whole L, cut at every stack of the other net
     - 6.8%
     - 23.6%
     - not checked

The legal variants lose the places where lines of one net overlap and so join each other on
M8 itself. That made M8 a mesh rather than a set of lines, and it carried about half of the
improvement. A legal M8 mesh needs a pattern of its own: lines of one net tied together on
M8 by short cross pieces clear of the other net, or macro lines and row lines on one common
pitch. That is the next step.

Run at commit eef9870
---------------------

The committed grid ended the macro lines at the core's edge and the keep-out, and keeps the PLL
straps' width across the keep-out (commit eef9870). ``make signoff SIGNOFF_FLAGS=--record`` at
that commit, 8 threads, gave SIGNOFF FAIL with 27 checks passing and two failing, ``ir`` and
``drc``; the figures are in ``runs/signoff.csv``:

.. code-block:: text

   FAIL  ir    drop/VDD 3.2837 % (at most 3), 23 mV at u_vec_fifo.u_fifo.g_regfile_32.u_regfile.u_macro
   PASS        drop/VSS, drop/VDD_PLL
   FAIL  drc   M8.L.1 739, M8.S.1 174, M8.S.4 2, M8.S.5 13, V8.S.1-2 3,298, V8.W.1 232
   PASS  routing, lvs, electrical (19 of 19), slack (setup +5.3 ps, hold +9.8 ps)

.. list-table::
   :header-rows: 1

   * - net
     - recorded run of the first routed block
     - this run
   * - ``VDD``
     - 22.0%
     - 3.28% (23.0 mV)
   * - ``VSS``
     - 22.2%
     - 2.41% (16.9 mV)
   * - ``VDD_PLL`` (own check, 5 mW in the analysis)
     - 0.11%
     - 0.09%

The drop maps of that run (``runs/drop_map.py build/signoff/full build/flow/final/matapedia_frc.def
runs/drop_map.png``; blue none, red at 21 mV, white above) showed the one hot spot on ``VDD`` in
the corner of the upper arm by the notch wall, and the PLL corner and left edge a little warmer
on ``VSS``. The committed picture is now that of the next section's run.

The M7.W.2 markers are gone, because no stack is wider than its 0.49 um strap. The DRC
markers that remained all stood where M8 lines of one net overlap beside the macros, and the
worst drop was the register file by the notch wall, 2 mV over the limit. Both waited for the
M8 mesh of the next section.

The project's own checks on the layout of commit eef9870 (``make own-checks``, run by
``make signoff``):

.. code-block:: text

   CHECK scan_shift PASS 0 0
   CHECK reset_four_state PASS 0 0
   CHECK handoff_cycles PASS 8 12
   CHECK slvt_share PASS 11.8% 32%
   CHECK pll_rail_drop PASS 0.09% 2%
   CHECK ref_clk_transition PASS 17.5ps 40ps
   CHECK keep_out PASS 0 0
   CHECK utilization PASS 57.0% 48-58%
   CHECK clock_tree FAIL 43.0ps 40ps

The core clock's skew at SS rose from 27.5 ps to 43.0 ps (36.0 ps over the registers alone):
the latest register is the first stage of the PLL lock hold chain, at 337.5 ps against a mean
of 312.6 ps, and the write clock pin of the ``vec`` FIFO's register file stands 23.5 ps after
the mean. The tree was built with the same settings on the new netlist and the new grid; this
is a listed miss, not yet traced to its cause.

Timing of the run, five worst paths of each mode and check over SS, TT and FF (generated by
``runs/worst_paths.py build/signoff/full``):

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - start
     - end
     - corner
     - slack (ps)
   * - func
     - setup
     - ``cand_valid``
     - ``u_cand_fifo.word_data[21]$_DFFE_PP_``
     - SS
     - +5.3
   * - func
     - setup
     - ``cand_valid``
     - ``u_cand_fifo.word_data[25]$_DFFE_PP_``
     - SS
     - +8.3
   * - func
     - setup
     - ``cand_valid``
     - ``u_cand_fifo.word_data[24]$_DFFE_PP_``
     - SS
     - +10.3
   * - func
     - setup
     - ``cand_valid``
     - ``u_cand_fifo.word_data[26]$_DFFE_PP_``
     - SS
     - +12.5
   * - func
     - setup
     - ``lsi_tvalid``
     - ``u_lsi_fifo.beat_word[68]$_DFFE_PP_``
     - SS
     - +12.6
   * - func
     - hold
     - ``u_rematch.u_sad_pipe.current_pair[478]$_DFFE_PP_``
     - ``u_rematch.u_sad_pipe.s_bottom[61]$_DFF_P_``
     - FF
     - +9.8
   * - func
     - hold
     - ``u_transform.g_path[0].u_path.g_twiddle[0].u_twiddle.operand_sum[16]$_DFFE_PP_``
     - ``u_transform.g_path[0].u_path.g_twiddle[0].u_twiddle.operand_sum[13]$_DFFE_PP_``
     - FF
     - +9.9
   * - func
     - hold
     - ``u_rematch.u_sad_pipe.a_diff[156]$_DFF_P_``
     - ``u_rematch.u_sad_pipe.t1_sum[37]$_DFF_P_``
     - FF
     - +10.2
   * - func
     - hold
     - ``u_rematch.u_luma_writer.odd_row[264]$_DFFE_PP_``
     - ``u_rematch.u_luma_writer.odd_row[293]$_DFFE_PP_``
     - FF
     - +10.3
   * - func
     - hold
     - ``u_rematch.u_luma_writer.odd_row[84]$_DFFE_PP_``
     - ``u_rematch.u_luma_writer.odd_row[473]$_DFFE_PP_``
     - FF
     - +10.3
   * - bypass
     - setup
     - ``core_rst_n``
     - ``u_cand_fifo.u_fifo.core_run$_SDFF_PP0_``
     - SS
     - +181.2
   * - bypass
     - setup
     - ``core_rst_n``
     - ``u_cand_fifo.u_fifo.core_request_flag$_SDFF_PP1_``
     - SS
     - +185.9
   * - bypass
     - setup
     - ``core_rst_n``
     - ``u_vec_fifo.u_fifo.core_request_flag$_SDFF_PP1_``
     - SS
     - +186.2
   * - bypass
     - setup
     - ``core_rst_n``
     - ``u_spo_fifo.u_fifo.core_request_flag$_SDFF_PP1_``
     - SS
     - +190.1
   * - bypass
     - setup
     - ``core_rst_n``
     - ``u_lsi_fifo.u_fifo.core_request_flag$_SDFF_PP1_``
     - SS
     - +193.3
   * - bypass
     - hold
     - ``u_rematch.u_sad_pipe.current_pair[478]$_DFFE_PP_``
     - ``u_rematch.u_sad_pipe.s_bottom[61]$_DFF_P_``
     - FF
     - +9.8
   * - bypass
     - hold
     - ``u_transform.g_path[0].u_path.g_twiddle[0].u_twiddle.operand_sum[16]$_DFFE_PP_``
     - ``u_transform.g_path[0].u_path.g_twiddle[0].u_twiddle.operand_sum[13]$_DFFE_PP_``
     - FF
     - +9.9
   * - bypass
     - hold
     - ``u_rematch.u_sad_pipe.a_diff[156]$_DFF_P_``
     - ``u_rematch.u_sad_pipe.t1_sum[37]$_DFF_P_``
     - FF
     - +10.2
   * - bypass
     - hold
     - ``u_rematch.u_luma_writer.odd_row[264]$_DFFE_PP_``
     - ``u_rematch.u_luma_writer.odd_row[293]$_DFFE_PP_``
     - FF
     - +10.3
   * - bypass
     - hold
     - ``u_rematch.u_luma_writer.odd_row[84]$_DFFE_PP_``
     - ``u_rematch.u_luma_writer.odd_row[473]$_DFFE_PP_``
     - FF
     - +10.3
   * - shift
     - setup
     - ``core_rst_n``
     - ``u_cand_fifo.u_fifo.core_run$_SDFF_PP0_``
     - SS
     - +181.2
   * - shift
     - setup
     - ``core_rst_n``
     - ``u_cand_fifo.u_fifo.core_request_flag$_SDFF_PP1_``
     - SS
     - +185.9
   * - shift
     - setup
     - ``core_rst_n``
     - ``u_vec_fifo.u_fifo.core_request_flag$_SDFF_PP1_``
     - SS
     - +186.2
   * - shift
     - setup
     - ``core_rst_n``
     - ``u_spo_fifo.u_fifo.core_request_flag$_SDFF_PP1_``
     - SS
     - +190.1
   * - shift
     - setup
     - ``core_rst_n``
     - ``u_lsi_fifo.u_fifo.core_request_flag$_SDFF_PP1_``
     - SS
     - +193.3
   * - shift
     - hold
     - ``u_rematch.u_sad_pipe.current_pair[478]$_DFFE_PP_``
     - ``u_rematch.u_sad_pipe.s_bottom[61]$_DFF_P_``
     - FF
     - +9.8
   * - shift
     - hold
     - ``u_transform.g_path[0].u_path.g_twiddle[0].u_twiddle.operand_sum[16]$_DFFE_PP_``
     - ``u_transform.g_path[0].u_path.g_twiddle[0].u_twiddle.operand_sum[13]$_DFFE_PP_``
     - FF
     - +9.9
   * - shift
     - hold
     - ``u_rematch.u_sad_pipe.a_diff[156]$_DFF_P_``
     - ``u_rematch.u_sad_pipe.t1_sum[37]$_DFF_P_``
     - FF
     - +10.2
   * - shift
     - hold
     - ``u_rematch.u_luma_writer.odd_row[264]$_DFFE_PP_``
     - ``u_rematch.u_luma_writer.odd_row[293]$_DFFE_PP_``
     - FF
     - +10.3
   * - shift
     - hold
     - ``u_rematch.u_luma_writer.odd_row[84]$_DFFE_PP_``
     - ``u_rematch.u_luma_writer.odd_row[473]$_DFFE_PP_``
     - FF
     - +10.3

Setup is limited by the ``cand`` port: ``cand_valid`` enters with its budget and fans out to
the candidate FIFO's word registers, 5 ps to spare. In the test modes the reset port to the FIFO
control binds, with 181 ps. Hold is limited by short paths in the SAD pipeline and the twiddle
units at FF, about 10 ps, which is the margin that the routed hold repair aims for.

One M8 mesh
-----------

The register file by the notch wall showed how little of M8 still carried current sideways.
Its own rail line was missing altogether: lines from the macros further left ran on to the
core's edge, and a line of the other net crossing its rail cut it into nothing. Every macro
stack also had a single V5 cut (11.8 ohm) in a stack that was otherwise four cuts wide at
every level, so V5 alone was over half of a stack's 20 ohm.

The grid now draws M8 as one pattern. Every rail position of the row grid, continued over the
macros and channels, carries a 0.2 um line of its net across the whole width of the L, and
every crossing with an M9 strap of that net gets a V8 join of ten cuts. Lines of the two nets
alternate every 0.27 um and never meet, so nothing cuts them, and no two lines of one net
overlap. The macro stacks leave the M4 rails as before, but above V4 each moves onto the
nearest M8 line of its net (at most 0.27 um away) through an M5 bar, with four V5 cuts in place
of one, and the line's joins take the current to M9. Half of the old joins were duplicates
(the grid builder's straps and the full-length ones lie on top of each other), so the script
now keeps one join per strap column.

Screening on the layout of commit eef9870, with the same analysis as the attempts above, gave
1.94% on ``VDD`` and 2.08% on ``VSS`` (from 3.28% and 2.41%). The router's checker over the
four windows found two markers, both the M9 strap against the notch obstruction that every
earlier grid had too.

The grid went through the whole flow (commit ecd9e99, ``make final-views LAYOUT_THREADS=8``,
6.5 minutes) and a whole sign-off run (``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_FULL_THREADS=8``, 27 minutes). The router's final check fell from 14,417 markers to the
84 that lie between the notch wall pins and the notch. The ``ir`` and ``drc`` checks passed
every item and failed only on the rows of ``signoff/pending`` that no longer had anything
under them:

.. code-block:: text

   FAIL  drc    3 of 9 items passed
          fail pending/rule/M8.L.1: nothing fails under the pending row ... remove the row
          (the same for M8.S.1, M8.S.4, M8.S.5, V8.S.1-2, V8.W.1)
          note: 63966 markers lie in 19 rules that stock blocks break too, and are not judged
   FAIL  ir     3 of 4 items passed
          drop/VDD      1.8733 % (at most 3), 13.1 mV at u_rematch.u_cand_ram0.u_macro
          drop/VSS      2.0781 % (at most 3), 14.5 mV at u_pll
          drop/VDD_PLL  0.10786 % (at most 3), 0.755 mV at u_pll
          fail pending/drop/VDD: nothing fails under the pending row ... remove the row
   SIGNOFF FAIL matapedia_frc (not signed off): 27 passed; failed: ir, drc

The deck's markers in the rules that stock blocks also break fell from 74,866 in 21 rules to
63,966 in 19. The rows were removed after this run.

.. list-table::
   :header-rows: 1

   * - net
     - first routed block
     - commit eef9870
     - commit ecd9e99
   * - ``VDD``
     - 22.0%
     - 3.28% (23.0 mV)
     - 1.87% (13.1 mV, candidate RAM by the notch wall)
   * - ``VSS``
     - 22.2%
     - 2.41% (16.9 mV)
     - 2.08% (14.5 mV, the PLL's ground)
   * - ``VDD_PLL`` (own check, 2.5 mW)
     - 0.11%
     - 0.09%
     - 0.09%

.. image:: drop_map.png
   :width: 640
   :alt: Static drop maps of VDD (left) and VSS (right) with the macros outlined

The drop maps (generated as above; the committed picture is of the f8bc491 run, whose tree
change left the grid and the drop as they were) show no hot spot left by the notch wall.
The warmest places are the top of the upper arm beside the candidate RAMs on ``VDD`` and the
left-edge FIFOs and the PLL corner on ``VSS``, all under 15 mV.

Timing held: setup +4.2 ps (``cand_valid`` to the candidate FIFO at SS, the same path as
before) and hold +10.3 ps. The project's own checks all passed on this layout. The core
clock's skew is back to 28.9 ps at SS (24.8 ps at TT, 23.5 ps at FF), with the tree built
by the same settings. The cause of the 43.0 ps of the eef9870 run was traced afterwards and
mended in the tree step (record Clock tree balance).

Setup is limited by the ``cand_valid`` input, whose port budget leaves about one gate and the
fanout to the candidate FIFO's word register within the cycle. Hold is limited by neighbouring
registers of the transform at FF, which the routed hold repair brings to its 10 ps margin and
no further.

The project's own checks on the same layout:

.. code-block:: text

   CHECK scan_shift PASS 0 0
   CHECK reset_four_state PASS 0 0
   CHECK handoff_cycles PASS 8 12
   CHECK slvt_share PASS 11.5% 32%
   CHECK pll_rail_drop PASS 0.09% 2%
   CHECK ref_clk_transition PASS 17.5ps 40ps
   CHECK keep_out PASS 0 0
   CHECK utilization PASS 57.0% 48-58%
   CHECK clock_tree PASS 28.9ps 40ps

Timing of the run, five worst paths of each mode and check over SS, TT and FF (generated by
``runs/worst_paths.py build/signoff/full``):

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - start
     - end
     - corner
     - slack (ps)
   * - func
     - setup
     - ``cand_valid``
     - ``u_cand_fifo.word_data[2]$_DFFE_PP_``
     - SS
     - +4.2
   * - func
     - setup
     - ``cand_valid``
     - ``u_cand_fifo.word_data[15]$_DFFE_PP_``
     - SS
     - +6.0
   * - func
     - setup
     - ``cand_valid``
     - ``u_cand_fifo.word_data[16]$_DFFE_PP_``
     - SS
     - +6.4
   * - func
     - setup
     - ``cand_valid``
     - ``u_cand_fifo.word_data[12]$_DFFE_PP_``
     - SS
     - +8.3
   * - func
     - setup
     - ``cand_valid``
     - ``u_cand_fifo.word_data[24]$_DFFE_PP_``
     - SS
     - +9.6
   * - func
     - hold
     - ``u_transform.u_control.stage2_tag[2]$_DFFE_PP_``
     - ``u_transform.u_spectrum_out.u_normalizer.tag_pipe[5][9]$_DFFE_PP_``
     - FF
     - +10.3
   * - func
     - hold
     - ``u_transform.g_path[1].u_path.g_twiddle[0].u_twiddle.coefficient_difference[2]$_DFFE_PP_``
     - ``u_transform.g_path[1].u_path.g_twiddle[0].u_twiddle.coefficient_difference[3]$_DFFE_PP_``
     - FF
     - +10.7
   * - func
     - hold
     - ``u_transform.g_path[1].u_path.g_twiddle[0].u_twiddle.coefficient_sum[2]$_DFFE_PP_``
     - ``u_transform.g_path[1].u_path.g_twiddle[0].u_twiddle.operand_im[0]$_DFFE_PP_``
     - FF
     - +10.7
   * - func
     - hold
     - ``u_rematch.u_sad_pipe.current_pair[98]$_DFFE_PP_``
     - ``u_rematch.u_sad_pipe.current_pair[426]$_DFFE_PP_``
     - FF
     - +10.8
   * - func
     - hold
     - ``u_rematch.u_sad_pipe.current_pair[28]$_DFFE_PP_``
     - ``u_rematch.u_sad_pipe.s_top[26]$_DFF_P_``
     - FF
     - +10.9
   * - bypass
     - setup
     - ``core_rst_n``
     - ``u_cand_fifo.u_fifo.core_request_flag$_SDFF_PP1_``
     - SS
     - +197.9
   * - bypass
     - setup
     - ``core_rst_n``
     - ``u_vec_fifo.u_fifo.core_request_flag$_SDFF_PP1_``
     - SS
     - +197.9
   * - bypass
     - setup
     - ``core_rst_n``
     - ``u_lsi_fifo.u_fifo.core_request_flag$_SDFF_PP1_``
     - SS
     - +198.0
   * - bypass
     - setup
     - ``core_rst_n``
     - ``u_spo_fifo.u_fifo.core_request_flag$_SDFF_PP1_``
     - SS
     - +199.8
   * - bypass
     - setup
     - ``core_rst_n``
     - ``u_cand_fifo.u_fifo.core_run$_SDFF_PP0_``
     - SS
     - +207.2
   * - bypass
     - hold
     - ``u_transform.u_control.stage2_tag[2]$_DFFE_PP_``
     - ``u_transform.u_spectrum_out.u_normalizer.tag_pipe[5][9]$_DFFE_PP_``
     - FF
     - +10.3
   * - bypass
     - hold
     - ``u_transform.g_path[1].u_path.g_twiddle[0].u_twiddle.coefficient_difference[2]$_DFFE_PP_``
     - ``u_transform.g_path[1].u_path.g_twiddle[0].u_twiddle.coefficient_difference[3]$_DFFE_PP_``
     - FF
     - +10.7
   * - bypass
     - hold
     - ``u_transform.g_path[1].u_path.g_twiddle[0].u_twiddle.coefficient_sum[2]$_DFFE_PP_``
     - ``u_transform.g_path[1].u_path.g_twiddle[0].u_twiddle.operand_im[0]$_DFFE_PP_``
     - FF
     - +10.7
   * - bypass
     - hold
     - ``u_rematch.u_sad_pipe.current_pair[98]$_DFFE_PP_``
     - ``u_rematch.u_sad_pipe.current_pair[426]$_DFFE_PP_``
     - FF
     - +10.8
   * - bypass
     - hold
     - ``u_rematch.u_sad_pipe.current_pair[28]$_DFFE_PP_``
     - ``u_rematch.u_sad_pipe.s_top[26]$_DFF_P_``
     - FF
     - +10.9
   * - shift
     - setup
     - ``core_rst_n``
     - ``u_cand_fifo.u_fifo.core_request_flag$_SDFF_PP1_``
     - SS
     - +197.9
   * - shift
     - setup
     - ``core_rst_n``
     - ``u_vec_fifo.u_fifo.core_request_flag$_SDFF_PP1_``
     - SS
     - +197.9
   * - shift
     - setup
     - ``core_rst_n``
     - ``u_lsi_fifo.u_fifo.core_request_flag$_SDFF_PP1_``
     - SS
     - +198.0
   * - shift
     - setup
     - ``core_rst_n``
     - ``u_spo_fifo.u_fifo.core_request_flag$_SDFF_PP1_``
     - SS
     - +199.8
   * - shift
     - setup
     - ``core_rst_n``
     - ``u_cand_fifo.u_fifo.core_run$_SDFF_PP0_``
     - SS
     - +207.2
   * - shift
     - hold
     - ``u_transform.u_control.stage2_tag[2]$_DFFE_PP_``
     - ``u_transform.u_spectrum_out.u_normalizer.tag_pipe[5][9]$_DFFE_PP_``
     - FF
     - +10.3
   * - shift
     - hold
     - ``u_transform.g_path[1].u_path.g_twiddle[0].u_twiddle.coefficient_difference[2]$_DFFE_PP_``
     - ``u_transform.g_path[1].u_path.g_twiddle[0].u_twiddle.coefficient_difference[3]$_DFFE_PP_``
     - FF
     - +10.7
   * - shift
     - hold
     - ``u_transform.g_path[1].u_path.g_twiddle[0].u_twiddle.coefficient_sum[2]$_DFFE_PP_``
     - ``u_transform.g_path[1].u_path.g_twiddle[0].u_twiddle.operand_im[0]$_DFFE_PP_``
     - FF
     - +10.7
   * - shift
     - hold
     - ``u_rematch.u_sad_pipe.current_pair[98]$_DFFE_PP_``
     - ``u_rematch.u_sad_pipe.current_pair[426]$_DFFE_PP_``
     - FF
     - +10.8
   * - shift
     - hold
     - ``u_rematch.u_sad_pipe.current_pair[28]$_DFFE_PP_``
     - ``u_rematch.u_sad_pipe.s_top[26]$_DFF_P_``
     - FF
     - +10.9
