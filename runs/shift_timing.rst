Shift timing of the gated registers
===================================

Synthesis gates 3,401 registers through 231 inferred clock gates (``ICGx*`` cells named
``clockgate$_N``), and every one of them is on a scan chain. In ``shift`` the constraints hold
``test_se`` at 1, which opens these gates through their test enable. The layout flow's timer
passes no rising edge through a gate whose test enable is held at 1, so the flow's shift scenes
leave ``test_se`` free (``flow/test_modes.tcl``) and count on sign-off to time the gated registers
in ``shift`` with ``test_se`` held. Sign-off's own output shows that it does.

Run and extraction
------------------

The figures come from the ``shift`` output of the release 1.3 run (``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_FULL_THREADS=8`` on commit 62d960f). At SS and FF we read
``effective.sdc``, ``sta.tsv`` (a row for each register clock pin and for each timed check),
``setup.rpt`` and ``hold.rpt``, with the routed netlist that sign-off wrote (``layout/final.v``)
and the stitch's chain list. The same DEF is signed off again for release 1.3.1, so the reading
is a script that takes a sign-off output folder::

   python3 runs/shift_timing/shift_timing.py $RELEASE_BUILD/signoff/full \
     --chains $RELEASE_BUILD/flow/orfs/results/asap7/matapedia_frc/base/scan_chains.txt

Here ``RELEASE_BUILD`` is the build folder of the release run. The script follows each inferred
gate's output through its clock buffers to the register clock pins. It ends on ``PASS`` only if
``test_se`` is held at 1 at every corner and every gated and every scan register has a clocked
setup and hold check, and every scan hop has both checks from the register before it.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``test_se`` in ``effective.sdc``
     - ``set_case_analysis 1``
     - ``set_case_analysis 1``
   * - register clock pins with a clock
     - 11,793 of 11,793
     - 11,793 of 11,793
   * - registers with a clocked setup and hold check
     - 11,783
     - 11,783
   * - scan registers among them
     - 11,607 of 11,607
     - 11,607 of 11,607
   * - registers behind an inferred gate among them
     - 3,401 of 3,401
     - 3,401 of 3,401
   * - scan hops with a setup and hold check at ``SI``
     - 11,599 of 11,599
     - 11,599 of 11,599
   * - worst setup at a gated register
     - +6,322.0 ps (from ``test_si[5]``)
     - +6,510.4 ps (from ``test_si[5]``)
   * - worst setup at a gated register, from a register
     - +8,852.7 ps
     - +9,303.1 ps
   * - worst hold at a gated register
     - +38.1 ps
     - +9.3 ps
   * - memory clock pins with a clock
     - 0 of 21
     - 0 of 21

Sign-off clocks every register in ``shift``. The 186 clocked registers off the chains are
synchronizer and reset stages. Ten of them, first stages of the reset and lock synchronizers
whose data inputs are tied or constant in this mode, have no setup and hold check. The 21
memory pins in sign-off's register list are the 16 SRAM clocks and the five register files' read
clocks, and none of them is clocked, since the memory clock gates are held closed in ``shift``.

The worst hold at a gated register is in sign-off's own FF ``hold.rpt``. It is a scan hop from
the bank of ``clockgate$_70`` into that of ``clockgate$_59``, so both clock paths pass an inferred
gate with ``test_se`` held:

.. code-block:: text

   Startpoint: u_rematch.u_luma_writer.odd_row[62]$_DFFE_PP_
   Endpoint: u_rematch.u_luma_writer.odd_row[441]$_DFFE_PP_
   ...
       16   10.8895    0.0160    0.0184    0.3092 ^ clockgate$_70/GCLK (ICGx5_ASAP7_75t_SL)
                       0.0163    0.0012    0.3103 ^ u_rematch.u_luma_writer.odd_row[62]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   ...
                       0.0054    0.0000    0.3676 v u_rematch.u_luma_writer.odd_row[441]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
   ...
       16   11.7613    0.0183    0.0178    0.3692 ^ clockgate$_59/GCLK (ICGx4_ASAP7_75t_SL)
                       0.0185    0.0010    0.3702 ^ u_rematch.u_luma_writer.odd_row[441]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   ...
                                           0.0093   slack (MET)

The worst setup from a register at a gated register runs from ``u_registers.blend_shift[0]`` to
``u_rematch.u_blend.head[38]/D`` behind ``clockgate$_131``. The scan hops below have the least
hold slack over both corners among the hops from an ungated register into a gated bank and from
a gated bank to an ungated register (slacks from ``sta.tsv``, setup / hold):

.. list-table::
   :header-rows: 1

   * - hop
     - chain, registers
     - SS
     - FF
   * - ``u_rematch.u_blend.record_vector[9]`` into ``u_rematch.u_blend.tail[3]`` (``clockgate$_132``)
     - 4, 718 to 719
     - +9,564.7 / +47.3 ps
     - +9,636.4 / +11.2 ps
   * - ``u_rematch.u_sequencer.op_addr[0]`` (``clockgate$_180``) out to ``u_rematch.u_sad_pipe.d_word[253]``
     - 2, 946 to 947
     - +9,570.6 / +42.0 ps
     - +9,638.4 / +10.8 ps

No fix is needed. The constraints and the layout are unchanged.

The release 1.3.1 record run (``make signoff SIGNOFF_FLAGS=--record SIGNOFF_FULL_THREADS=8`` in a
clean checkout of commit e14fd18, the same DEF) gave every figure above again, to the last digit,
and the script ended on ``shift timing of the gated registers: PASS``.

Bad input
---------

A copy of the sign-off folder in which the FF ``sta.tsv`` has ``odd_row[441]`` unclocked and its
checks removed, as sign-off would write it if its timer stopped the clock at ``clockgate$_59``,
made the script fail::

   error: 1 scan hops without a setup and a hold check
   error: FF: 1 gated or scan registers without a clocked setup and hold check, first u_rematch.u_luma_writer.odd_row[441]$_DFFE_PP_
   shift timing of the gated registers: FAIL

The copy was made with::

   awk -F'\t' -v OFS='\t' -v r='u_rematch.u_luma_writer.odd_row[441]$_DFFE_PP_' \
     '$1=="slack" && index($6, r "/")==1 {next} $1=="register" && $2==r "/CLK" {$5=0} {print}' \
     $RELEASE_BUILD/signoff/full/timing/shift/FF/sta.tsv > build/shift_timing/unclocked/timing/shift/FF/sta.tsv

with links to the other files of the release folder.

Not checked
-----------

The figures are sign-off's own. No separate timing run was made, and the TT ``shift`` output was
not read. Why the flow's timer and sign-off's treat a held test enable differently was not
traced. Sign-off reads its own copy of the kit's sequential Liberty, in which the gates'
``CLK`` to ``GCLK`` falling arc has no ``when`` condition (the kit's reads
``(ENA) + (!ENA * SE)``), so a change there could leave the gated registers unclocked. The script
would then fail on that run.
