Release 1.4.1 layout
====================

Release 1.4.1 mends three faults of the 1.4 RTL (record Releases, section Release 1.4.1) and
builds a new layout from the mended RTL on the 1.4 outline, pins, PLL place, macro places and
power grid. Every layout below ran at eight layout threads with ``LAYOUT_PERIOD`` at its
default of 740.74 ps. Slack figures come from sign-off's slack check on extracted parasitics
and rest on the SRAMs' typical-only views. Cell area is sign-off's figure, every standard cell
but taps and fill.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - outcome
   * - D (commit 63e1ac6)
     - the three mends with the 1.4 flow
     - slack passes at both grades (+14.7 ps setup at SS at 1350 MHz, +4.2 ps hold at FF);
       own check ``clock_tree`` fails at 42.8 ps, cell area 10,281.8 um2 is over the goal of
       10,235; not kept
   * - E (commit 63e1ac6 with the synthesis draws and the trim's leaf stage of de8a1d4 and
       d5a6bcb)
     - sixteen synthesis draws, the core clock trim's leaf stage
     - ``clock_tree`` passes at 33.2 ps; 1350 MHz slack +14.2 / +7.4 ps; cell area
       10,268.9 um2 is still over the goal and hold cells 2,180 are near their goal of 2,200;
       not kept
   * - F (commit e1cdb81)
     - the last two mends (RAM wrapper check, clearing set by the ring reset pin), and the power
       recovery's take-back
     - SIGNOFF PASS under both configurations, +18.1 ps setup at SS at 1350 MHz and +4.3 ps
       hold at FF, ``clock_tree`` 29.9 ps, cell area 10,186.7 um2, 1,904 hold cells, SLVT
       17.6%; the layout of the record run (record Releases, section Release 1.4.1)

Synthesis draws
---------------

Synthesis draws its cells anew on any change of the text. The mends add about a dozen
registers and a few gates, yet one draw took the netlist 78 um2 and 1,194 cells over the 1.4
netlist at the same estimated slack, and layout D came out 61 um2 over layout C of 1.4. The
cells that grew were the sums and products of the transform engine (AO32 +1,138 cells, XOR2
+203, FA -127, OAI22 -351), which the mends do not touch. Synthesis now builds sixteen draws and
keeps the best by its own estimate of the layout.

.. list-table:: Synthesis at 740.74 ps (synthesis's own report, area with macros)
   :header-rows: 1

   * - netlist
     - draws
     - cells
     - area (um2)
     - estimated slack
   * - 1.4 RTL (a154da0)
     - 1
     - 58,447
     - 19,834.2
     - +2 ps
   * - the rematch mend alone
     - 1
     - 59,017
     - 19,845.1
     - 0 ps
   * - the three mends (63e1ac6), layout D
     - 1
     - 59,641
     - 19,912.6
     - +2 ps
   * - the same
     - 4
     - 59,276
     - 19,890.0
     - 0 ps
   * - the same, layout E
     - 16
     - 58,590
     - 19,843.9
     - +2 ps
   * - the RTL of a734302, layout F
     - 16
     - 58,389
     - 19,839.0
     - +1 ps

The equivalence check proved the sixteen-draw netlist of layout E equal to the RTL in 20 s.

.. list-table:: Cell area by class on the routed layouts (um2)
   :header-rows: 1

   * - class
     - D
     - E
     - F
   * - registers
     - 4,564.6
     - 4,564.6
     - 4,564.7
   * - logic
     - 4,346.0
     - 4,342.2
     - 4,294.9
   * - inverters
     - 722.4
     - 701.0
     - 690.9
   * - buffers
     - 227.4
     - 223.8
     - 213.1
   * - clock buffers
     - 175.2
     - 163.5
     - 166.4
   * - hold cells
     - 148.2 (1,871)
     - 176.6 (2,180)
     - 159.8 (1,904)
   * - clock gates
     - 78.1
     - 77.4
     - 76.9
   * - tie cells
     - 19.9
     - 19.9
     - 20.0
   * - total
     - 10,281.8
     - 10,268.9
     - 10,186.7

Layouts D and E differ in their synthesis draw by 68.7 um2 but end 13 um2 apart, since E's
tree took 300 more hold cells. Layout F's draw is 4.9 um2 smaller than E's, and its tree and
repairs took 77 um2 less. The layout itself thus moves the area by tens of um2 from one netlist
to the next, which no setting of ours holds. F meets the goal by 48 um2.

Core clock spread
-----------------

On layout D the routed core clock trim took the spread from 62.7 to 42.4 ps at SS in 15 flavour
steps and then found none that narrowed it. The latest sinks, the luma writer's row buffers,
hang below a chain of three leaf buffers under the trunk, and the earliest, the clock pin of
``u_rematch.u_cand_ram1``, below a memory pin buffer and its gate:

.. code-block:: text

   u_rematch.u_luma_writer.odd_row[251]/CLK                      361.8 ps at SS
     clockgate$_82               ICGx5_ASAP7_75t_SL     fanout  16
     clkbuf_leaf_331__013731_    BUFx12f_ASAP7_75t_SL   fanout   2    32 sinks below
     clkbuf_leaf_59__013731_     BUFx12f_ASAP7_75t_L    fanout   7   139 sinks below
     clkbuf_leaf_10__013731_     BUFx8_ASAP7_75t_L      fanout   2   153 sinks below
     clkbuf_4_6__f__013731_      BUFx12f_ASAP7_75t_L    fanout   3   672 sinks below (trunk)
   u_rematch.u_cand_ram1.u_macro/clk                             319.0 ps at SS
     u_clock_gate.u_cell         ICGx5_ASAP7_75t_R      fanout   1
     clkbuf_memory_14            BUFx8_ASAP7_75t_R      fanout   1

The trim took only a buffer whose loads are all sinks or gates, so of the late chain it could
step the gate and ``clkbuf_leaf_331``, both already in SLVT, and the early pin's cells were
already RVT. The leaf stage now takes every buffer whose loads are sinks or leaf-stage cells,
with at most 160 sinks below it. Trunk buffers in this tree carry 300 sinks and more, so the root
and trunk still keep their one flavour (design review R15). On layout E the trim took the spread
from 42.7 to 33.1 ps in 14 steps, and on layout F from 31.8 to 29.8 ps in
5 steps.

Power recovery
--------------

The first run of layout F stopped at global routing::

   power recovery: L  to R with   8 ps over the margin,    27 swapped, 1688 taken back
   power recovery: after, 7716 SLVT, 9565 LVT, 50739 RVT cells, SLVT 11.3%, worst setup 7.6 ps at u_transform.g_path[0].u_path.g_twiddle[1].u_twiddle.coefficient_sum[14]$_DFFE_PP_/D, hold 10.0 ps, 0 pins
   Error: global_route.tcl, 121 power recovery: worst setup fell from 9.6 to 7.6 ps

The recovery swaps only cells with 25 ps over the margin, yet the worst path lost 2 ps, and five
passes that put back the swapped cells on the nets of the late paths did not bring it back. The
passes now run while they find such cells, and when the worst path has still lost more than
1 ps every swap goes back. On layout F that happened, so F has no power recovery::

   power recovery: before, 11691 SLVT, 11788 LVT, 44541 RVT cells, SLVT 17.2%, worst setup 9.6 ps at u_transform.g_path[0].u_path.g_twiddle[1].u_twiddle.coefficient_sum[14]$_DFFE_PP_/D, hold 10.1 ps, 0 pins over limits
   power recovery: every swap taken back, since the worst setup still fell by more than 1 ps

We did not find which swapped cells slowed the path, since none was left on its nets after the
passes. The SLVT share is 17.6% on the routed layout against the specification's 32%, and the
leakage and power that this costs are in the record Releases, section Release 1.4.1.
