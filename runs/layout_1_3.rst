Release 1.3 layout
==================

Release 1.3 takes power and area back on the 1.2 outline, pins, PLL place, power grid and
clock plan, with the function unchanged and the locked 1.2 bench as its judge. Every layout
below ran the flow from synthesis at eight layout threads. The changes are, in order of their
commits: the census measurements (record Power and area census of release 1.2, section
Measurements for release 1.3), the memory clock gates and per-RAM luma reads in the RTL, clock
gates inferred by synthesis, the scan swap and stitch for both, the routed test clock balance and
hold trim, and the clock tree, ``test_mode`` and power recovery steps.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - outcome
   * - first (RTL and synthesis changes only)
     - memory and register clock gates; memory pins left on the trees as sinks
     - sign-off slack, electrical and power pass, 104.2 mW; not kept
   * - second
     - routed test clock balance and hold trim
     - 2,818 hold cells; sign-off slack passes, 104.0 mW
   * - third (commit 09eb594), first record run
     - memory gates found and balanced by the clock tree step, ``test_mode`` distribution,
       power recovery, reset nets kept from repair
     - SIGNOFF FAIL on one router violation; every other check passes
   * - fourth (commit 9b3a35c), second record run
     - the routed ECO reroutes nets that the router leaves with a violation
     - SIGNOFF PASS with ``--record`` (section First recorded run); own check ``hold_cells``
       fails at 2,363
   * - fifth (commit 0ddbd61 without the routed trim)
     - scan chains keep each clock gate's registers together
     - 1,859 hold cells; own check ``clock_tree`` fails at 47.6 ps; not kept
   * - sixth (commit c1a70ea), third record run
     - core clock spread trimmed on the routed layout by threshold flavour
     - SIGNOFF PASS with ``--record`` (section Release record run); every own check passes

Memory clock gates
------------------

Each of the 26 macro clock pins now hangs behind its own gate. The clock tree step finds every
pin either on a root net or behind a gate, takes the gate's clock input off the root net, places
the gate beside its macro pin and gives it a balanced leaf buffer like the memory buffers of 1.2.
Nine gates that the legalizer could only place far from their pins (the luma RAMs by the top
edge and two candidate memories) get a strong buffer beside them to drive the pin. The step
printed::

   clock roots: 26 memory clock pins taken off their nets, 26 of them behind clock gates
   clock repair: 9 memory pins driven by a buffer behind their gate

Memory pins end within 14 ps of their clock's mean at SS, except the two ``u_lsi_fifo`` write
clocks, 34 and 44 ps early, and ``clock_tree`` gave 36.7 ps of core skew on the fourth layout
(limit 40 ps). Read enables of the ``spo`` and ``vec`` register files come from ``spo_tready`` and ``vec_ready``; the
census of 1.2 gave them no slack to spare at a gate 40 ps ahead of the macro pin, and on the
third layout sign-off's gating checks pass on them.

Register clock gates
--------------------

Synthesis infers 231 gates (ICGx3 in SLVT, 8 to 16 bits each) ahead of 3,401 register bits, from
the census's bank table. Its first run with inference and no exclusions gated 9,139 bits behind
614 gates, which shows that the dont-use list had been the only thing stopping it (finding R10).
Banks loaded from an input port in the same cycle, banks under 100 ps of 1.2 setup slack at SS
(finding R7) and banks at 50% duty or more are not gated. The synthesized netlist has 57,213
cells against 60,701 in 1.2, and the equivalence check proves it equal to the RTL. Scan swap
moves each inferred gate's test enable from the tie cell to ``test_se``.

The timer passes no rising edge through a gate whose test enable is held at 1, so the flow's own
shift scenes leave ``test_se`` free, and the registers behind the gates keep their hold repair
in ``shift``. Sign-off times them with ``test_se`` held.

Test clock and hold cells
-------------------------

After detailed routing the delay cells ahead of each root mux's test input are balanced again on
extracted parasitics at SS and FF, in three rounds::

   routed test clock: round 1, reference core_clk, worst miss 12.2 ps
   routed test clock: round 3, reference core_clk, worst miss 1.3 ps

The own check ``test_clock_offset`` then reads 0.7 ps at SS and 2.6 ps at FF (bound 10 ps; 1.2
fails it at 47.2 and 34.3 ps). The clock tree stage repairs only setup, global routing and the
routed repair add hold cells on extracted or routed estimates, and the trim then takes out every
chain that no check of the six scenes needs::

   hold trim: 4472 hold cells in 2369 chains, 2109 cells to go: 770 whole chains, 607 chains shortened
   hold trim: 2363 hold cells left

That was 2,363 cells on the fourth layout, against the release's goal of 2,200. The census
showed why: cells between registers of one functional clock rose from 372 to 899, all added at
global routing, while every other class fell (record Power and area census of release 1.2,
section Release 1.3 against release 1.2).

Scan order
----------

Tracing those 899 cells to their paths settled it. 768 of them sat on scan hops, the path from
one register's output to the next register's scan input, and 650 of those on hops between
registers behind different clock gates. The stitch ordered each chain by location alone, so it
crossed from one gate's registers to another's 2,627 times. About a quarter of those hops needed
a cell, since each one sees the skew between two branches of the tree, while none of the 1,284
hops inside one gate did.

.. list-table:: Scan hops with hold cells on the fourth layout, by the clock gates at their ends
   :header-rows: 1

   * - hop
     - hops
     - hops with hold cells
     - hold cells
   * - between two register clock gates
     - 1,601
     - 372
     - 384
   * - from an ungated register into a gate's registers
     - 504
     - 126
     - 155
   * - from a gate's registers to an ungated register
     - 503
     - 110
     - 111
   * - inside one register clock gate
     - 1,284
     - 0
     - 0
   * - between ungated core registers
     - 7,108
     - 121
     - 129

The stitch now keeps the registers of each gate together. It runs its serpentine over banks
(the registers of one gate, at their centre, or an ungated register alone) and then through each
bank along the band's direction. Chain lengths are as before, the chains cross into or out of a
bank 598 times, and their wire grows from about 22 to 28 mm::

   scan stitch: chain 0, u_clock_reset.u_core_clock_mux.u_cell, 1831 registers, 3947 um between them, 97 hops into or out of a bank

The fifth layout, which differs from the fourth only in this order, ended with 1,859 hold cells.

Core clock spread
-----------------

The fifth layout missed the specification's core clock skew. The new scan order moved enough
cells for the rebuilt tree to route to 47.6 ps of spread at SS, against 32.4 ps on the fourth
layout::

   core_clk ss  earliest register u_transform.result_data[3]$_DFFE_PP_/CLK 330.9 ps, latest u_rematch.u_luma_writer.even_row[371]$_DFFE_PP_/CLK 378.5 ps
   CHECK clock_tree FAIL 47.6ps 40ps

The tree is balanced on estimates, and both layouts had been within the tree step's own bound
there, so the fix belongs on the routed layout. Before the routed hold repair, a new step
measures every ``core_clk`` register and memory clock pin on extracted parasitics at SS and FF.
It then moves the latest sink earlier, or the earliest sink later, by one step of threshold
flavour on the buffer or gate of its path nearest to the sink that narrows the spread. It stops
when no such change helps. Flavours share a footprint, so no wire moves. On the sixth layout::

   routed core clock: 11091 sinks, spread 47.5 ps at slow, latest u_rematch.u_luma_writer.even_row[371]$_DFFE_PP_/CLK, earliest u_transform.result_data[3]$_DFFE_PP_/CLK
   routed core clock: 8 flavour changes, spread 32.0 ps at slow (47.5 ps before)
   hold trim: 3551 hold cells in 1744 chains, 1687 cells to go: 502 whole chains, 499 chains shortened
   hold trim: 1864 hold cells left

``clock_tree`` then reads 32.0 ps (SS), 27.4 ps (TT) and 28.4 ps (FF), and ``hold_cells`` 1,864.

test_mode and the reset nets
----------------------------

``SLEW_MARGIN = 10`` is gone. The ``test_mode`` distribution is built at the clock tree step,
once the root muxes stand at their sources: 12 cells for 11 loads, slowest edge 64.0 ps on
estimates, kept from later repairs. Sign-off's electrical check, which does judge the net,
passes without the slew margin.

``make test-mode-slew`` shows what the routed repair does with that net. On the fourth layout's
routed database it turns two buffers in a row into the kit's weakest inverter (INVxp33), routes
them again and runs the repair with the flow's options, with ``test_mode`` either held as in
every mode or free in ``func``. Between repeaters the repair leaves the held net alone and mends
the freed one. Ahead of the reset gates it buffers the weak nets in both cases, although the
timer gives the held nets 10 ps at most. It counts them among the nets ahead of reset pins that
a switching neighbour could flip, whatever the case analysis.

.. list-table:: make test-mode-slew on the fourth layout (worst slew on the two nets)
   :header-rows: 1

   * - weakened pair
     - ``test_mode``
     - slew before
     - pins over 320 ps
     - what the repair changed
     - slew after
   * - between repeaters
     - held
     - 18.0 ps
     - 0
     - nothing
     - 18.0 ps
   * - between repeaters
     - free in ``func``
     - 464.5 ps
     - 4
     - one inverter sized up, the other made LVT and given a buffer
     - 153.2 ps
   * - into the reset gates
     - held
     - 10.3 ps
     - 0
     - one inverter made SLVT, three buffers on the two nets
     - 0.5 ps
   * - into the reset gates
     - free in ``func``
     - 580.8 ps
     - 7
     - the same changes
     - 116.3 ps

So the 1.2 failure fits a net between repeaters, which the repair does not judge while the
case analysis holds it. The four sessions took 7 minutes on two threads.

The drop of the ``bypass`` and ``shift`` recovery margin in 1.2 (+235.2 to +64.4 ps) was traced
on the 1.2 layout. The worst path runs from ``core_rst_n`` to the set pins of the reset catch
registers (``u_registers.u_core_rst_catch`` and ``u_clock_reset.u_core_reset_catch``) under the
1 ns bound. Of its 936 ps, 617 ps are the input delay (the mean ``test_clk`` arrival that the
budget counts from), 73 ps the port buffer and repeaters, 45 ps an AND2 and an OA211, and about
200 ps seven hold buffers after the OA211. Those were put in for removal into
``u_core_reset_sync.chain[7]`` and padded 61 ps beyond what that check needed. Placement was not
at fault. Reset nets behind the gate where a reset port meets its other sources now get no hold
repair, and the margin is +111.6 ps on the fourth layout.

Power recovery
--------------

After the global-route repair, SLVT cells become LVT and LVT cells RVT wherever every path
through them keeps 25 ps of setup in every scene. On the third layout that took the SLVT share
from 12.3% to 8.5% before routing, with the worst setup unchanged at +14.6 ps on estimates::

   power recovery: before, 8241 SLVT, 11453 LVT, 47083 RVT cells, SLVT 12.3%, worst setup 14.6 ps
   power recovery: after, 5529 SLVT, 8733 LVT, 52515 RVT cells, SLVT 8.5%, worst setup 14.9 ps

Routing
-------

The first record run (clean checkout of 09eb594) failed only sign-off's routing check::

   fail rules/Lef58CutSpacingTable/V6: 1 in .../routing/violations.txt: _039093_ at 81.808 165.104 um

The hold trim's ECO route had ended with 85 markers, the 84 known ones against the notch wall
and this one. The ECO now reads the router's report and routes the nets of any marker on signal
wires alone again from scratch, up to three times, and stops the flow if one remains.

First recorded run
------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_FULL_THREADS=8`` in a clean checkout of commit
9b3a35c rebuilt the layout from synthesis (DEF SHA-256 ``eb9b567758ae``) and gave::

   PASS  routing      6 of 6 items passed, 846 s
   PASS  power        6 of 6 items passed, 1025 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS matapedia_frc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The hold trim's ECO routed net ``_039093_`` again once (``route eco: 1 nets with violations routed
again``), and the router's count fell to the 84 known notch markers. Every figure equals the first
record run's but the wires of that net: power 104.01 mW both times. The project's own checks all
pass but ``hold_cells`` (2,363 against the goal of 2,200), which stays in the pending list.
Sign-off's goals check judged power, cell area and leakage against the release's goals beside the
specification's die area, tile cycles and latency.

Release record run
------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_FULL_THREADS=8`` in a clean checkout of commit
c1a70ea rebuilt the layout from synthesis. Its DEF (SHA-256 ``50ead4270435``) is byte-identical
to the sixth layout's, which was built in another folder from the same inputs. The run gave::

   PASS  slack        69 of 69 items passed, 553 s
   PASS  clocks       18 of 18 items passed, 1155 s
   PASS  routing      6 of 6 items passed, 1390 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS matapedia_frc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Every own check passes, ``hold_cells`` with 1,864 cells against the goal of 2,200 and
``clock_tree`` with 32.0 ps. The routing check finds no violation, and the router's count of
markers against the notch wall is the same as on the fourth layout. The pending list is empty.

Figures
-------

The middle column is the first recorded run (commit 9b3a35c), the last one the release record
run (commit c1a70ea).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3, first record
     - 1.3
     - goal
   * - power on the workload at TT
     - 174.1 mW
     - 104.0 mW
     - 104.2 mW
     - at most 115 mW
   * - standard-cell area
     - 10,234.8 um2
     - 9,749.6 um2
     - 9,766.6 um2
     - at most 9,900 um2
   * - leakage
     - 5.311 mW
     - 5.276 mW
     - 5.277 mW
     - below 5.311 mW
   * - hold cells
     - 4,448
     - 2,363
     - 1,864
     - at most 2,200
   * - SLVT share
     - 14.3%
     - 8.5%
     - 7.9%
     - at most 12%
   * - ``core_clk`` skew, SS / TT / FF
     - 21.0 / 11.9 / 11.5 ps
     - 32.4 / 33.1 / 36.7 ps
     - 32.0 / 27.4 / 28.4 ps
     - at most 40 ps
   * - setup, SS, ``func``
     - +6.1 ps
     - +23.7 ps
     - +27.2 ps
     - slack >= 0
   * - setup and recovery, SS, ``bypass`` and ``shift``
     - +64.4 ps
     - +111.6 ps
     - +111.6 ps
     - slack >= 0
   * - hold, FF, ``func`` / ``bypass`` / ``shift``
     - +10.0 / +9.5 / +9.5 ps
     - +5.2 / +5.2 / +8.6 ps
     - +4.9 / +4.9 / +5.5 ps
     - slack >= 0
   * - hold, SS, every mode
     - +24.8 ps
     - +28.2 ps
     - +26.2 ps
     - slack >= 0
   * - static IR drop, ``VDD`` / ``VSS``
     - 1.87 / 2.09%
     - 0.86 / 2.06%
     - 0.82 / 2.06%
     - at most 3%
   * - synthesized cells
     - 60,701
     - 57,213
     - 57,213
     - about 60,000
   * - tile cycles, latency
     - 1,847, 2,837
     - 1,847, 2,837
     - 1,847, 2,837
     - 2,048, 3,400
