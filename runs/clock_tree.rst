Clock tree balance
==================

The own check ``clock_tree`` failed on the layout of commit eef9870 with 43.0 ps of core clock
skew at SS against the project's 40 ps bound (36.0 ps over the registers alone). The latest
sinks were the lock-hold registers of the clock and reset unit and the write clock pin of the
``vec`` FIFO's register file. On the M8 mesh layout (commit ecd9e99) the same tree settings
gave 28.9 ps, which passed, but the lock registers were still 17 ps late there.

Cause
-----

The ten ``u_lock_hold`` and two ``u_lock_sync`` registers run on the PLL clock ahead of the
clock gate, so the tree builder gives them a line of 15 buffers of their own, all within
17 um of the root by the PLL. Their wires are short, and the line's 24 ps a stage is almost all
cell delay. The gated tree has long trunks on M6 and M7. The flow's layer values overprice
those wires a little on every stage (the root net is 13.7 fF on the global-route estimate and
10.4 fF extracted), so the gated tree was balanced slow and came out faster once extracted:

.. list-table:: Mean latency at SS, eef9870 layout
   :header-rows: 1

   * - parasitics
     - gated registers
     - lock registers
     - lock offset
   * - the flow's estimate at the tree step
     - 341.2 ps
     - 339.9 ps
     - -1.3 ps
   * - global-route estimate
     - 339.5 ps
     - 339.1 ps
     - -0.3 ps
   * - extracted
     - 312.2 ps
     - 337.5 ps
     - +25.2 ps
   * - estimate from the extraction rules at the tree step
     - 308.3 ps
     - 337.3 ps
     - +29.0 ps

The offset is systematic: four earlier layouts showed +34.9, +21.1, +9.8 and +16.4 ps after
extraction, and the 27.5 ps run of an earlier netlist was one where the line happened to come
out short. The memory pins added the rest. The ``vec`` FIFO's clock buffer stood beside its
pin with a 29 um wire back to the tree, 19 ps late already in the estimate, and one peak RAM
pin, fed one level higher by the old balancing loop, came out 18 ps early.

Fix
---

The step after the tree (``flow/cts_repair.tcl``) now balances on estimates from the
platform's extraction rules, set by a hook in ``tools/``, and restores the flow's own values
before the test clock and the repairs. Stages are taken out of the lock registers' line, or
added to it, while that brings them nearer the gated registers' mean, and then sized. Each
memory clock buffer stands beside the driver of its feed net, so that the long wire hangs on
the buffer and not on the trunk, with a size that keeps the edge at the pin within the clock
slew limit. A pin still more than 10 ps off is fed from one level higher when that is nearer.

Trial runs from the tree stage in a private build, with the clock_tree check and sign-off's
slack, electrical and clocks groups (registers alone in brackets):

.. list-table::
   :header-rows: 1

   * - layout
     - corner
     - before
     - after
   * - eef9870 grid
     - SS
     - 43.0 (36.0) ps
     - 22.1 (17.3) ps
   * -
     - TT
     - 31.9 (27.9) ps
     - 16.4 (16.1) ps
   * -
     - FF
     - 26.7 (24.3) ps
     - 18.5 (17.7) ps
   * - M8 mesh (ecd9e99)
     - SS
     - 28.9 (28.9) ps
     - 19.5 (18.5) ps
   * -
     - TT
     - 24.8 (23.8) ps
     - 15.2 (14.9) ps
   * -
     - FF
     - 23.5 (21.4) ps
     - 18.0 (17.4) ps

On the M8 mesh layout the sign-off slack went from +4.2 to +7.7 ps setup and from +10.3 to
+9.9 ps hold, and electrical (19 of 19) and clocks (18 of 18) passed. The hold repair at the
tree stage still works on the flow's own estimates, and it put in more hold buffers (3,718 to
4,450, 0.2% of the design's area); where they go was not traced. The rules' estimate is not
exact either: extracted, the gated tree is 4 to 5 ps slower than it predicts, so the lock
registers end about 5 ps early. The tree step's log reads the flow's estimates, so it now shows
the lock registers 25 to 40 ps early, as expected.

Routed run
----------

The change went through the flow from the tree stage (commit f8bc491, ``LAYOUT_THREADS=8``) and a
whole sign-off run (``make signoff SIGNOFF_FLAGS=--record SIGNOFF_FULL_THREADS=8``, 30 minutes
with the own checks), which gave SIGNOFF PASS with 29 checks passing and the figures now in
``runs/signoff.csv``. The clock_tree check read:

.. code-block:: text

   core_clk ss  insertion mean  300.9 min  293.0 max  312.5 ps, skew  19.5 ps (registers alone 18.5 ps)
   core_clk tt  insertion mean  222.1 min  214.2 max  229.4 ps, skew  15.2 ps (registers alone 14.9 ps)
   core_clk ff  insertion mean  178.1 min  169.5 max  187.5 ps, skew  18.0 ps (registers alone 17.4 ps)

.. list-table::
   :header-rows: 1

   * - figure
     - commit ecd9e99
     - commit f8bc491
   * - core clock skew at SS, TT, FF
     - 28.9, 24.8, 23.5 ps
     - 19.5, 15.2, 18.0 ps
   * - worst setup, worst hold (sign-off)
     - +4.2, +10.3 ps
     - +7.7, +9.9 ps
   * - cell area
     - 10,141 um2
     - 10,191 um2
   * - SLVT share
     - 11.5%
     - 10.5%
   * - power on the workload
     - 173.8 mW
     - 173.9 mW
   * - static drop on ``VDD``, ``VSS``
     - 1.87%, 2.08%
     - 1.87%, 2.08%

The project's own checks on the same layout:

.. code-block:: text

   CHECK scan_shift PASS 0 0
   CHECK reset_four_state PASS 0 0
   CHECK handoff_cycles PASS 8 12
   CHECK slvt_share PASS 10.5% 32%
   CHECK pll_rail_drop PASS 0.09% 2%
   CHECK ref_clk_transition PASS 17.5ps 40ps
   CHECK keep_out PASS 0 0
   CHECK utilization PASS 57.1% 48-58%
   CHECK clock_tree PASS 19.5ps 40ps

Setup is still limited by the ``cand_valid`` input into the candidate FIFO's word register at
SS, and hold by neighbouring registers of the transform's twiddle units at FF, at the hold
repair's 10 ps margin. Five worst paths of each mode and check over SS, TT and FF (generated by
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
     - ``u_cand_fifo.word_data[11]$_DFFE_PP_``
     - SS
     - +7.7
   * - func
     - setup
     - ``cand_valid``
     - ``u_cand_fifo.word_data[23]$_DFFE_PP_``
     - SS
     - +9.8
   * - func
     - setup
     - ``cand_valid``
     - ``u_cand_fifo.word_data[26]$_DFFE_PP_``
     - SS
     - +9.9
   * - func
     - setup
     - ``cand_valid``
     - ``u_cand_fifo.word_data[27]$_DFFE_PP_``
     - SS
     - +12.1
   * - func
     - setup
     - ``cand_valid``
     - ``u_cand_fifo.word_data[25]$_DFFE_PP_``
     - SS
     - +12.7
   * - func
     - hold
     - ``u_transform.g_path[1].u_path.g_twiddle[1].u_twiddle.coefficient_difference[8]$_DFFE_PP_``
     - ``u_transform.g_path[1].u_path.g_twiddle[1].u_twiddle.coefficient_difference[13]$_DFFE_PP_``
     - FF
     - +9.9
   * - func
     - hold
     - ``u_peaks.u_tests.stage2_product[3]$_DFF_P_``
     - ``u_peaks.u_tests.stage2_product[4]$_DFF_P_``
     - FF
     - +10.0
   * - func
     - hold
     - ``u_rematch.u_sad_pipe.current_pair[586]$_DFFE_PP_``
     - ``u_rematch.u_sad_pipe.current_pair[266]$_DFFE_PP_``
     - FF
     - +10.6
   * - func
     - hold
     - ``u_transform.u_control.load_info[2]$_DFFE_PP_``
     - ``u_transform.u_control.load_info[4]$_DFFE_PP_``
     - FF
     - +10.6
   * - func
     - hold
     - ``u_transform.g_path[1].u_path.g_stage[0].u_stage.delay_data[14][6]$_DFFE_PP_``
     - ``u_transform.g_path[1].u_path.g_stage[0].u_stage.delay_data[13][6]$_DFFE_PP_``
     - FF
     - +10.7
   * - bypass
     - setup
     - ``core_rst_n``
     - ``u_lsi_fifo.u_fifo.core_request_flag$_SDFF_PP1_``
     - SS
     - +236.6
   * - bypass
     - setup
     - ``core_rst_n``
     - ``u_cand_fifo.u_fifo.core_run$_SDFF_PP0_``
     - SS
     - +238.2
   * - bypass
     - setup
     - ``core_rst_n``
     - ``u_spo_fifo.u_fifo.core_request_flag$_SDFF_PP1_``
     - SS
     - +238.3
   * - bypass
     - setup
     - ``core_rst_n``
     - ``u_cand_fifo.u_fifo.core_request_flag$_SDFF_PP1_``
     - SS
     - +241.3
   * - bypass
     - setup
     - ``core_rst_n``
     - ``u_vec_fifo.u_fifo.core_request_flag$_SDFF_PP1_``
     - SS
     - +241.4
   * - bypass
     - hold
     - ``u_transform.g_path[1].u_path.g_twiddle[1].u_twiddle.coefficient_difference[8]$_DFFE_PP_``
     - ``u_transform.g_path[1].u_path.g_twiddle[1].u_twiddle.coefficient_difference[13]$_DFFE_PP_``
     - FF
     - +9.9
   * - bypass
     - hold
     - ``u_peaks.u_tests.stage2_product[3]$_DFF_P_``
     - ``u_peaks.u_tests.stage2_product[4]$_DFF_P_``
     - FF
     - +10.0
   * - bypass
     - hold
     - ``u_rematch.u_sad_pipe.current_pair[586]$_DFFE_PP_``
     - ``u_rematch.u_sad_pipe.current_pair[266]$_DFFE_PP_``
     - FF
     - +10.6
   * - bypass
     - hold
     - ``u_transform.u_control.load_info[2]$_DFFE_PP_``
     - ``u_transform.u_control.load_info[4]$_DFFE_PP_``
     - FF
     - +10.6
   * - bypass
     - hold
     - ``u_transform.g_path[1].u_path.g_stage[0].u_stage.delay_data[14][6]$_DFFE_PP_``
     - ``u_transform.g_path[1].u_path.g_stage[0].u_stage.delay_data[13][6]$_DFFE_PP_``
     - FF
     - +10.7
   * - shift
     - setup
     - ``core_rst_n``
     - ``u_lsi_fifo.u_fifo.core_request_flag$_SDFF_PP1_``
     - SS
     - +236.6
   * - shift
     - setup
     - ``core_rst_n``
     - ``u_cand_fifo.u_fifo.core_run$_SDFF_PP0_``
     - SS
     - +238.2
   * - shift
     - setup
     - ``core_rst_n``
     - ``u_spo_fifo.u_fifo.core_request_flag$_SDFF_PP1_``
     - SS
     - +238.3
   * - shift
     - setup
     - ``core_rst_n``
     - ``u_cand_fifo.u_fifo.core_request_flag$_SDFF_PP1_``
     - SS
     - +241.3
   * - shift
     - setup
     - ``core_rst_n``
     - ``u_vec_fifo.u_fifo.core_request_flag$_SDFF_PP1_``
     - SS
     - +241.4
   * - shift
     - hold
     - ``u_transform.g_path[1].u_path.g_twiddle[1].u_twiddle.coefficient_difference[8]$_DFFE_PP_``
     - ``u_transform.g_path[1].u_path.g_twiddle[1].u_twiddle.coefficient_difference[13]$_DFFE_PP_``
     - FF
     - +9.9
   * - shift
     - hold
     - ``u_peaks.u_tests.stage2_product[3]$_DFF_P_``
     - ``u_peaks.u_tests.stage2_product[4]$_DFF_P_``
     - FF
     - +10.0
   * - shift
     - hold
     - ``u_rematch.u_sad_pipe.current_pair[586]$_DFFE_PP_``
     - ``u_rematch.u_sad_pipe.current_pair[266]$_DFFE_PP_``
     - FF
     - +10.6
   * - shift
     - hold
     - ``u_transform.u_control.load_info[2]$_DFFE_PP_``
     - ``u_transform.u_control.load_info[4]$_DFFE_PP_``
     - FF
     - +10.6
   * - shift
     - hold
     - ``u_transform.g_path[1].u_path.g_stage[0].u_stage.delay_data[14][6]$_DFFE_PP_``
     - ``u_transform.g_path[1].u_path.g_stage[0].u_stage.delay_data[13][6]$_DFFE_PP_``
     - FF
     - +10.7
