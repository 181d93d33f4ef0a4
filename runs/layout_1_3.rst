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
     - SIGNOFF PASS with ``--record`` (section Recorded run); own check ``hold_cells`` fails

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
clocks, 34 and 44 ps early, and ``clock_tree`` gives 36.7 ps of core skew (limit 40 ps). Read
enables of the ``spo`` and ``vec`` register files come from ``spo_tready`` and ``vec_ready``; the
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

That is 2,363 cells against the release's goal of 2,200, so the goal stays open in the pending
list. The census shows why: cells between registers of one functional clock rose from 372 to
899, all added at global routing, while every other class fell (record Power and area census
of release 1.2, section Release 1.3 against release 1.2). The register clock gates, which put a
gate's delay into the clocks of some registers only, are the likely cause; it was not traced.

test_mode and the reset nets
----------------------------

``SLEW_MARGIN = 10`` is gone. The ``test_mode`` distribution is built at the clock tree step,
once the root muxes stand at their sources: 12 cells for 11 loads, slowest edge 64.0 ps on
estimates, kept from later repairs. We take it that the timer gives a net that the case
analysis holds constant no edge, so that no repair sees it, but no run of this release shows
that. Sign-off's electrical check, which does judge the net, passes without the slew margin. Reset nets
behind the gate where a reset port meets its other sources get no hold repair, since hold
buffers there sat on ``core_rst_n``'s path under the 1 ns bound. The ``bypass`` and ``shift``
setup and recovery margin is +111.6 ps (1.2: +64.4 ps).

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

Recorded run
------------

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

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
     - goal
   * - power on the workload at TT
     - 174.1 mW
     - 104.0 mW
     - at most 115 mW
   * - standard-cell area
     - 10,234.8 um2
     - 9,749.6 um2
     - at most 9,900 um2
   * - leakage
     - 5.311 mW
     - 5.276 mW
     - below 5.311 mW
   * - hold cells
     - 4,448
     - 2,363
     - at most 2,200 (open)
   * - SLVT share
     - 14.3%
     - 8.5%
     - at most 12%
   * - setup, SS, ``func``
     - +6.1 ps
     - +23.7 ps
     - slack >= 0
   * - setup and recovery, SS, ``bypass`` and ``shift``
     - +64.4 ps
     - +111.6 ps
     - slack >= 0
   * - hold, FF, ``func`` / ``bypass`` / ``shift``
     - +10.0 / +9.5 / +9.5 ps
     - +5.2 / +5.2 / +8.6 ps
     - slack >= 0
   * - static IR drop
     - 2.09%
     - 2.06%
     - at most 3%
   * - synthesized cells
     - 60,701
     - 57,213
     - about 60,000
   * - tile cycles, latency
     - 1,847, 2,837
     - 1,847, 2,837
     - 2,048, 3,400
