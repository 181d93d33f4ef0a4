Release 1.4 layout
==================

Release 1.4 builds one layout at the 1350 MHz grade's core period of 740.74 ps and signs it off
at both grades. The outline, pins, PLL place, macro places and power grid are those of 1.3, and
the LEF abstract comes out equal to 1.3's. Every layout below ran at eight layout threads from
the synthesized netlist, with ``LAYOUT_PERIOD`` at its default of 740.74 ps. Slack figures come
from sign-off's slack check on extracted parasitics and rest on the SRAMs' typical-only views.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - outcome
   * - A (commit 0b58f7b)
     - the 1.4 RTL with the flow scripts of 1.3
     - sign-off slack, electrical and clocks pass at both grades (+31.0 ps at SS at 1350 MHz);
       own check ``clock_tree`` fails at 41.1 ps and cell area is 10,239.5 um2, over the goal
       of 10,235; not kept
   * - B (commit aa15cf3)
     - the peak list's loop under one clock parent, flavour changes on leaves alone, port
       output checks read as sign-off reads them
     - sign-off slack, electrical and clocks pass at 1350 MHz (+14.5 ps); ``clock_tree``
       passes at 38.6 ps; own check ``hold_cells`` fails at 2,202; not kept
   * - C (commit 17222c3)
     - the hold trim's setup guard at 15 ps
     - 2,065 hold cells, ``clock_tree`` 38.7 ps, 10,220.4 um2; the layout of the record run

Synthesis and the starting utilization
--------------------------------------

The outline hook stops the flow when the netlist fills more than 53.5% of the released outline,
half a point over the 53% that the outline was sized for. The 1.3.1 RTL at 740.74 ps filled
52.2%. The first form of the twiddle multiplier had one more pipeline stage, as the plan
proposed, and took the netlist past the stop. We then split the multiplier's second factor
instead (specification, section Pipeline depths), which keeps two cycles, and synthesized at
high effort, which builds at medium as well and keeps the better netlist.

.. list-table:: Synthesis at 740.74 ps (synthesis's own report, area with macros)
   :header-rows: 1

   * - netlist
     - cells
     - registers
     - area (um2)
     - outline filled
   * - 1.3.1 RTL with the peak list and configuration copies, medium effort
     - 57,025
     - 11,922
     - 19,501.0
     - 52.2%
   * - three-stage twiddle multiplier and eight-stage normalizer, medium effort
     - 63,283
     - 12,943
     - 20,341.9
     - 54.45%, stopped
   * - two-cycle split multiplier, medium effort
     - 61,365
     - 12,543
     - 20,033.0
     - 53.64%, stopped
   * - the same at high effort (layouts A to C)
     - 58,447
     - 12,543
     - 19,834.2
     - 53.1%

The three-stage multiplier placed as well, but it cost 10 cycles a tile and 309 um2 more than
the split one. With the split multiplier the workload gives 1,849 tile cycles and 2,840
cycles of latency at ``mult`` 44, 2 and 3 more than 1.3.1, which come from the two normalizer
stages.

Placement
---------

At placement the flow reported +5.4 ps and no failing endpoint at SS with ideal clocks, and
our session on the placed DEF (``runs/speed_grade/placed_timing.tcl``) +13.9 ps. The SLVT share
was 14.2% and the utilization over the core L 56.3%.

The 1.3 RTL placed at 740.74 ps had its two worst endpoints on the feed words of transform path
0, reached from the cross-power RAMs' read registers through four RVT repeaters that took
390 ps. The placed picture shows why: the read registers of the cross-power RAMs sit beside
their RAMs near x = 85 um, and both paths' feed words sit by the corner-turn read registers
near x = 172 um, so each cross-power word crosses about 125 um. On the 1.4 netlist the same
wire stays, but its repeaters are sized for it: the worst feed word has +20.9 ps placed and
+39.0 ps routed (layout A), and it now comes from the feed's own select register, not from the
wire. Neither a register stage nor a placement constraint was needed, so we added neither. A
register stage in the cross-power read path would have had to move the inverse column pass's
read schedule by a cycle.

Peak list clock
---------------

The clock tree step now finds the peak list's loop registers by the pattern
``CLOCK_GROUP = u_peaks.u_list.*``, gives their 159 ungated clock pins leaves of their own and
feeds all of them from one buffer at the group (``clkbuf_group``), which takes its feed from the
net that fed the old leaves' parent. Registers of the pattern behind a clock gate, such as the
list's copy for the peak tests, keep their place. The flow printed on layout C::

   clock group: 159 registers of u_peaks.u_list.* on 11 leaves, 124 behind other gates left alone, spread 5.7 ps, -1.2 ps from the mean of core_clk
   clock group: 8 leaves BUFx6f_ASAP7_75t_L under clkbuf_group BUFx12f_ASAP7_75t_L from clknet_leaf_3__013725_, with 15 sinks of the old leaves, spread 2.2 ps (5.7 before), -0.1 ps from the mean of core_clk (-1.2 before)

``runs/layout_1_4/loop_skew.tcl`` reads the routed layout as sign-off timed it. The clock lost
on the worst loop path is the launch clock less the capture clock less the common path
pessimism that comes back.

.. list-table:: Peak list loop at SS, 740.74 ps, routed
   :header-rows: 1

   * - layout
     - spread over the 156 list and pair registers
     - worst list to list path
     - launch less capture clock
     - common path given back
     - clock lost
   * - 1.3 (speed grade record)
     - not measured
     - -66.7 ps
     - 63 ps
     - 28 ps
     - 34 ps
   * - A (1.3 clock flow)
     - 14.7 ps
     - +51.3 ps
     - 66.8 ps
     - 27.4 ps
     - 39.4 ps
   * - B (one parent)
     - 2.4 ps
     - +50.4 ps
     - 56.7 ps
     - 51.1 ps
     - 5.6 ps

The loop itself closes by the split of its outside loads into the copy and by the flavour of
its cells, with +42.1 ps on the worst path into a list register on layout A. The group's
parent gives back 34 ps of clock on the worst loop path, yet its slack hardly moved, because
that path's data took 638.9 ps on layout B against 604.0 ps on A. The repairs work to the
period and leave a path with slack as it is, so the clock's gain shows as margin only where a
path fails without it.

Clock tree flavours and skew
----------------------------

The root and trunk of every tree stay in the flavour they were built in (LVT). The core clock
spread trim changes flavour only on leaf buffers and gates, and the routed test clock balance
only on its delay cells beside each root mux. Both print each change, which the census gathers
from the route log (``make build/census/clock_flavours.txt``). On layout B the trim made 10
leaf changes and took the spread at SS from 48.1 to 38.4 ps. The own check ``clock_tree`` then
read 38.6 ps at SS, 41.1 ps on layout A with the 1.3 trim.

Hold cells
----------

The router's timer reads a hold check at an output port against the late clock arrival at the
port budget's reference register, and sign-off's timer against the early one, so the router
reads such checks short by about a tenth of the clock latency. The hold trim now judges those
checks as sign-off does. On layout B it kept no hold cell at an output port, against the 146 of
release 1.3, and sign-off's output hold check stays above +47 ps.

The trim keeps a chain whose driver has little setup slack, because taking the chain off loads
the driver with what the chain isolated. At a guard of 25 ps it kept 68 chains and left 2,202
hold cells on layout B, two over the goal. At 15 ps it keeps 12 chains and leaves 2,065 on
layout C, with the same setup at SS. A trim that fails a check is still taken back and tried
again with the failing chains kept.

.. code-block:: text

   hold trim: 3893 hold cells in 1864 chains, 1828 cells to go: 572 whole chains, 475 chains shortened, 12 chains kept for their drivers' setup under 15 ps
   hold trim: 0 hold cells kept at output ports

Figures
-------

.. list-table:: Own checks and cell area by layout
   :header-rows: 1

   * - figure
     - A
     - B
     - C
     - goal
   * - cell area (um2, taps, fill and decap apart)
     - 10,239.5
     - 10,230.8
     - 10,220.4
     - at most 10,235
   * - hold cells
     - 1,902
     - 2,202
     - 2,065
     - at most 2,200
   * - ``core_clk`` skew at SS
     - 41.1 ps
     - 38.6 ps
     - 38.7 ps
     - at most 40 ps
   * - SLVT share
     - 9.7%
     - 9.1%
     - 9.2%
     - at most 32%
   * - utilization over the core L
     - 57.3%
     - 57.2%
     - 57.2%
     - 48 to 58%
   * - worst setup at SS, 740.74 ps
     - +31.0 ps
     - +14.5 ps
     - see the record run
     - at least 0
   * - worst hold, every mode at FF
     - +3.1 ps
     - +5.7 ps
     - see the record run
     - at least 0

Not run
-------

Layouts A and B were judged by sign-off's slack, electrical and clocks checks and the layout
own checks, not by a whole sign-off run. Power, IR drop, DRC and LVS were judged only in the
record run of layout C (record Releases, section Release 1.4).
