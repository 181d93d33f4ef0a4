Matapedia-FRC design review
===========================

The plan was reviewed before design work by reviewers who had only the requirements and the
plan, and who worked concrete cases through it. A second reading of the plan added six more
cases (S1 to S6). Every finding below changed the plan, and the specification carries the fix.
"Covered by" names the bench run (``+test=NAME``), assertion or layout run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - Back-to-back tiles: tile n+1's first beat waits in the input FIFO from about cycle 920
       until the engine frees near 1,758, and its latency reaches about 3,500 cycles. The
       17-column passes were also counted at 272 cycles, not 288.
     - high
     - ``lsi_tready`` held low on a tile's first beat until the engine can start it within
       about 170 cycles; column passes budgeted at 288.
     - ``workload``: ``latency_cycles`` with an always-ready fabric, goal at 3,400
   * - O2
     - 16 absolute differences a cycle need two unaligned reference rows and the current
       block every cycle, 8 to 10 reads from six single-port RAMs; 16-bit lanes need 832 words
       where a half holds 768.
     - high
     - Six samples a 60-bit word (576 words a tile), word w of row r in RAM
       3(r mod 2) + (w mod 3), current block in registers.
     - ``periodic``: candidates at every x offset modulo 6 and both row parities, each SAD
       checked through the records; ``latency_cycles``
   * - O3
     - Tile n+1 read its row-above entry at tile start, before tile n's handoff used the same
       registers.
     - medium
     - The entry is read when the tile's own inverse row pass begins.
     - ``periodic``: back-to-back flagged tiles in adjacent columns whose above tiles have
       different peaks
   * - O4
     - Tile row 0 took the previous frame's bottom row as its tile above.
     - medium
     - A valid bit per column, cleared at frame start and pipeline reset.
     - ``frames``: first-row tiles that would gain a wrong candidate from the previous frame
   * - O5
     - With the order luma, spectrum, window, spectrum writes overlapped the normalizer, about
       3.7 accesses a cycle on two single-port RAMs.
     - medium
     - Spectrum first in each tile; a stall enable on every pass.
     - ``stalls``: ``lsi_tvalid`` gaps inside the spectrum
   * - E1
     - ``lsi_tready`` fell two or three fabric cycles after ``core_rst_n``, and with the PLL
       stopped the synchronous core resets never acted.
     - high
     - Ready withdrawn from a fabric flop after a synchronized request (see S2); the PLL clock
       passes a gate only after lock is synchronized, and the core reset is held 8 core cycles
       after that.
     - ``reset_core``, ``reset_fab``, ``reset_ring``, one reset alone in mid-traffic each: no
       handshake after the allowance, an access in the first cycle after the reset ends (see
       Reset runs)
   * - E2
     - ``cand`` and ``vec`` carried no frame position, so a dropped tile shifted every later
       candidate and record.
     - high
     - Start-of-frame bits in ``cand_data`` and ``vec_data``; the core discards ``lsi`` and
       ``cand`` until the next frame start after any reset, lock loss or malformed tile.
     - ``malformed``, and the reset runs checking records after the next frame start
   * - E3
     - ``spo_tready`` low filled the 64-entry FIFO in about 15 cycles with no stall on the
       engine.
     - medium
     - ``spo`` almost-full stalls the engine and, through admission, ``lsi``.
     - ``stalls``: long ``spo_tready`` gaps
   * - E4
     - A core reset cleared both FIFO pointers, dropped ``spo_tvalid`` and ``vec_valid``
       without a handshake and left the ``spo`` packet without ``tlast``.
     - medium
     - The fabric side finishes the transfer it offers, pads the ``spo`` packet with zero beats
       to its length and ``tlast``, then clears the pointers.
     - valid-held assertions on every output in all runs; ``reset_core`` with ``spo_tready``
       low at the reset
   * - E5
     - Scan shift rewrote the PLL control register with the PLL enabled.
     - medium
     - PLL enable pin = register AND NOT ``test_mode``.
     - scan shift simulation, ``enable`` low at the PLL while every chain shifts
   * - B1
     - The region under the notch (102 x 93.5 um) has about 3,700 um2 left after the PLL and
       six RAMs, against about 4,000 needed by the transform and normalizer before scan and
       buffers.
     - high
     - Transform and normalizer take the lower band from about x = 95 um to the right edge.
     - utilization by region and congestion in the first placement record
   * - B2
     - Each luma write of the next tile took a cycle from the SAD, up to about 830 cycles.
     - high
     - A write buffer writes one word to each of the six RAMs in the same cycle, about 100
       stalls a tile.
     - ``workload``: ``latency_cycles`` and ``tile_cycles``
   * - B3
     - Same overwrite of the row-above registers as O3, found from the cycle budget.
     - medium
     - As O3.
     - As O3.
   * - B4
     - ``lsi`` is 133 bits with ``tuser`` and ``tlast``, ``spo`` 65, against RAM widths of 128
       and 64.
     - low
     - ``tuser`` and ``tlast`` packed into spare lane bits inside the FIFOs.
     - every run
   * - B5
     - Column passes take 288 cycles, the normalizer adds a drain, and extra paths do not
       speed up the normalizer or the peak search.
     - low
     - Tables corrected; the tile limit holds at every legal ``TRANSFORM_PATHS``.
     - ``workload``: ``tile_cycles``; ``make bench-paths`` runs the workload at 3 and 4 paths
   * - S1
     - A stalled ``vec`` or candidates 2,500 cycles late: the engine went on, tile n+2 was
       admitted into tile n's luma half, and tile n was scored on tile n+2's pixels.
     - high
     - Admission also waits for the luma half to be released by the rematch unit; the engine
       holds the last samples of the inverse row pass until the rematch can take the handoff.
     - ``stalls``: late candidates and long ``vec_ready`` gaps, records checked
   * - S2
     - A core reset cleared the fabric-side mask asynchronously, so ``lsi_tready`` fell in
       mid-cycle at the sender's capture edge.
     - high
     - The request is synchronized into ``fab_clk`` and ready falls from a flop; the logic
       behind the port is reset only after that.
     - ``reset_core``, ``reset_fab``; timing of the ready flop in sign-off
   * - S3
     - ``spo`` had no frame start, so after a core reset the fabric stored the next frame's
       packets under shifted tiles.
     - medium
     - Start-of-frame bit and frame number in spare bits of a frame's first ``spo`` beat.
     - ``frames``, ``reset_core``
   * - S4
     - A reset near a frame boundary, after ``cand`` had given up the next frame's start,
       paired tile 0 of frame N+1 with frame N+2's candidates.
     - medium
     - Frame numbers on both streams; after a reset each stream discards until both stand at
       the start of the same frame.
     - ``reset_core`` near a frame boundary
   * - S5
     - The last tile of frame N set its row-above valid bit after frame N+1's start had
       cleared them, so a first-row tile took it as its tile above.
     - medium
     - A first-row flag travels with each tile, and the entry above is ignored when it is set.
     - ``frames``: back-to-back frames with agreeing bottom-row peaks
   * - S6
     - No record was defined for a flagged block whose candidates all lie outside the window.
     - medium
     - The record carries the motion estimator's candidate 0, cost 0xFFFF and weight 7.
     - ``periodic``: a block with every candidate beyond 8 pixels

The reviewers found no fault in the 12-cycle handoff across the inside corner, the pin counts
on each edge, the port budgets against the mean clock arrival or the ``ref_clk`` transition. IR
drop and the SLVT share could not be judged before a layout and stay open until the first one.

Reset runs
----------

The requirements ask for each reset alone, in mid-traffic, and with an access in the first
cycle after the reset ends. Each run below asserts one reset and no other. The bench's sources
flag any transfer taken more than three fabric edges after a core or fabric reset is asserted,
which is the allowance of the interface specification. For a ring reset the three edges count
from the next ring clock edge, when the PLL enable falls.

.. list-table::
   :header-rows: 1
   :widths: 12 29 29 30

   * - reset
     - alone
     - in mid-traffic
     - access in the first cycle after the reset ends
   * - ``core_rst_n``
     - ``reset_core``, three core resets and no other reset
     - ``reset_core``: the first reset falls while ``lsi`` beats are taken, the second at a
       frame boundary with an ``spo`` beat waiting, the third with the last tiles of frame 4
       still in the core
     - ``reset_core``, third reset: the first ``lsi`` beat and ``cand`` word of frame 5 wait on
       offer through the reset, each is taken in the first cycle its ready is high again, and
       the block resumes with frame 5
   * - ``fab_rst_n``
     - ``reset_fab``
     - ``reset_fab``: in frame 0 while ``lsi`` beats are taken; ``slow_core`` adds short pulses
       after its first pass, with the ``vec`` FIFO pointers away from zero
     - ``reset_fab``: the first beat and word of frame 1 are on offer when the reset ends and
       are taken in the first cycle ready is high, and the first ``spo`` and ``vec`` items must
       be those of frame 1
   * - ``ring_rst_n``
     - ``reset_ring``
     - ``reset_ring``: in frame 0 while ``lsi`` beats are taken, and between the header and the
       data word of a STATUS read's response
     - ``reset_ring``: a PLL_CTRL write in the third ring cycle after the release, the first
       in which the node takes words, must be answered without error

After a ring reset the data ports open again only once the PLL has been enabled and has locked,
and the beat then on offer lies inside frame 0, so the block discards it. A lost first beat at
that point would not show in ``reset_ring``; the core reset case above covers the same path
through the FIFOs.

Release 1.1
-----------

The plan of release 1.1 was reviewed once more against the requirements and the released 1.0
sources, by one reviewer who had no part in it. Its findings are R1 to R5.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The 1.0 tests use 0x06 as an unknown address: the ring cases from the model's case
       generator, the bench's ring agent, the top bench's list of unknown addresses and the
       infrastructure unit bench. Under 1.1 their compare of the error bit fails, RING_ERRORS
       reads come back one lower, and the bench's write of 0xA5A5 to 0x06 sets a floor of
       9,637 that removes flags from the ``stalls`` run.
     - high
     - The 1.0 behaviour is claimed only for tile outputs and counters at PEAK_FLOOR = 0. The
       ECO's test patch carries the model, the case generator, the regenerated ring cases, the
       bench and the unit bench, with 0x0D as the unknown address and new runs on 0x06.
     - ``ring`` on the patched bench, and ``peak_floor`` with a nonzero floor, a floor equal to
       a flagged tile's v1 and one just above it, and FLAG_COUNT, both checked against the model
   * - R2
     - The 1.0 sign-off configuration cannot name the new register. A crossing entry that
       matches nothing fails on the 1.0 netlist, and a configuration that includes another
       cannot override its files.
     - medium
     - The ECO has a standalone sign-off configuration that includes the specification's
       limits and repeats the 1.0 entries, with PEAK_FLOOR in the static crossing.
     - both configurations passing in one ``make signoff``
   * - R3
     - The scan chain list stays at 1.0. The stitch refuses a database that is already
       stitched, and the scan shift check reads the 1.0 chain list and netlist by default.
     - medium
     - The ECO splices the 15 new flops into the nearest ``ring_clk`` chain and writes its own
       chain list, which the scan shift check and the integration notes read.
     - scan shift check on the ECO netlist
   * - R4
     - "Either value" does not hold for a multi-bit static register. A write of PEAK_FLOOR
       from 0x1000 to 0x0FFF during a tile can be sampled as 0x1FFF, and PEAK_RATIO has the
       same flaw (8 to 7 can be sampled as 15).
     - medium
     - A tile in flight during a write of any static register may be flagged or not, whatever
       its peaks, and its outputs are not specified (interface specification, Registers).
     - the wording of the interface specification, and the bench's writes made only between
       frames
   * - R5
     - A plain ``make signoff`` does not rebuild the released start, because make runs the
       layout on four threads by default and the release was built with eight.
     - medium
     - The start is built at eight threads, and the ECO stage stops unless the start's
       sign-off figures equal those of the 1.0 record exactly.
     - the start check in the ECO stage

Release 1.2
-----------

Release 1.2 moves the 1.1 function into the sources and changes no part of the architecture, so
it had no review of its own. R1 and R4 carry over as written, and their tests are now ``ring``
and ``peak_floor`` of the one bench. R2, R3 and R5 belonged to the ECO and lapse: the one
sign-off configuration names PEAK_FLOOR in its static crossing, the flow's own stitch puts the
PEAK_FLOOR flops on a ``ring_clk`` chain, and the layout starts from the netlist.

Release 1.3
-----------

The plan of release 1.3 (power and area recovery) was reviewed against the requirements and the
released 1.2 sources, flow scripts and records, by one reviewer who had no part in it. Its
findings are R6 to R10, each checked against those sources before the plan was fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R6
     - Memory clock gates escape the memory clock balancing. The clock tree step finds memory
       clock pins as macro loads of the root mux nets. Behind a gate the net carries only the
       gate's clock pin, so the query finds none, and an ICGx1 drives the 25 fF macro pin
       alone (203 ps edge at TT against 60 ps, 329 ps at SS against 320 ps), a gate and a
       buffer late against +6 ps of setup.
     - high
     - The clock tree step finds each memory pin through its gate, places and sizes the gate
       beside its macro, balances gate and pin to the registers' mean arrival, and stops when
       it finds fewer than the 26 memory clock pins.
     - the clock tree step's pin count, sign-off's clocks and electrical checks, own check
       ``clock_tree``
   * - R7
     - Clock-gate inference lands on the worst path. The 28-bit ``u_cand_fifo`` word bank is
       enabled by ``cand_valid & cand_ready`` at 3.5% duty, so a width and duty rule gates it
       first, and its enable, timed at the gate's clock pin 42 to 130 ps before the flops',
       goes negative. A same-cycle port handshake cannot be registered a cycle earlier.
     - high
     - Banks whose enable comes from an input port in the same cycle, or whose 1.2 setup slack
       at SS is below the gate's insertion delay (about 100 ps), are not gated.
     - sign-off's slack check (setup and gating) on the gated layout, the list of gated banks
       in the census
   * - R8
     - The test-mode skew fix repeats the 1.2 mechanism. Test legs balanced at the clock tree
       stage on estimates (core tree 341.2 ps against 312.2 ps extracted) are moved by routing,
       by 36 ps at the first route and 75 to 85 ps at 1.2, and the hold cell goal cannot be met
       while the port input and cross-domain cells stay.
     - high
     - The test legs are balanced again on the routed database with extracted parasitics at
       SS and FF before the routed hold stage, and an own check bounds the routed test-mode
       offset between domains.
     - the offset check, the census's hold cell classes, sign-off's slack check in
       ``bypass`` and ``shift``
   * - R9
     - An SLVT share of 10% is out of reach. 10,089 of 70,499 cells are SLVT and at most
       1,661 of them have 100 ps or more of setup slack, so swapping all of them leaves 12.0%.
     - medium
     - The release's goal is an SLVT share of at most 12%; the specification's limit stays 32%.
     - own check ``slvt_share``
   * - R10
     - The dont-use list bars ``ICG*`` for synthesis and layout, and synthesis infers a gate
       only from a cell that is not barred, so no bank would be gated and no error would show.
     - medium
     - The chosen gate sizes come off the list with a reason, and the count of inferred gates
       is recorded at the first synthesis.
     - the first synthesis's gate count, the census's registers behind gates

The plan of release 1.4, the 1350 MHz speed grade, was reviewed against the requirements, both
sets of limits and the released 1.3 sources, constraints, testbench and records, by one reviewer
who had no part in it. Its findings are R11 to R14. Release 1.3.1 renews the testbench and
measures the 1.3 layout at 740.74 ps, and release 1.4 closes the grade, so some rows are
covered now and the rest name the release that will cover them.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R11
     - The crossing bounds stay at the 1188 MHz period. The Gray pointer, admit and event
       buses between ``core_clk`` and ``fab_clk`` or ``ring_clk`` are bounded by
       ``set_max_delay 841.75``. At 1350 MHz a new code starts every 740.74 ps, so a bit that
       is allowed 841.75 ps can still be on its way and a synchronizer can catch a code two
       steps off. Both sets of limits allow bounds up to 1.0 ns, so sign-off would not see it.
     - high
     - The functional constraints take the core period from ``CORE_PERIOD`` (841.75 ps by
       default), the four bounds follow it, and make passes it to synthesis, every layout
       stage and the checks.
     - 1.3.1: the functional constraints at both periods, the 1.3.1 release run's DEF equal
       to 1.3's, the bounds' slack at 740.74 ps in the speed grade record. 1.4: sign-off's
       slack check on the bounds under both configurations
   * - R12
     - The locked bench can't run the core at 1350 MHz. It programs ``mult`` 44 and fixes its
       core period at 37.04/44 ns, while sign-off's power check wants the clock with the most
       registers at the constraints' period within 1%. The grade's power, IR drop and cycle
       figures can't be measured, and the design description already holds twelve runs.
     - high
     - Release 1.3.1 renews the bench first: ``+mult`` (default 44) sets the multiplier, the
       core period and the time limits, and the grade's own design description runs at
       ``mult`` 50. That bench is locked before the grade's work starts.
     - 1.3.1: the bench at both multipliers and the 1.3.1 release run on the 1.3 layout.
       1.4: sign-off's power check under the grade's configuration
   * - R13
     - The 1.3 goals contradict the 1.4 goals. The configuration holds ``cell_area_um2`` at
       most 9,900 and ``leakage_power_mw`` below 5.311, and ``slvt_share`` defaults to a 12%
       goal. Pipeline registers use up the 133 um2 in hand, and about 3,000 more SLVT cells
       use up the leakage margin, so the 1188 MHz configuration would fail on the plan's path.
     - medium
     - The 1.4 goals replace the 1.3 goals in both configurations (cell area at most
       10,235 um2, power at 1188 MHz at most 115 mW, hold cells at most 2,200), leakage is
       recorded with no goal, and ``slvt_share`` holds the specification's 32%.
     - sign-off's goals check under both configurations (``signoff/matapedia_frc.toml``
       holds power at most 115 mW and cell area at most 10,235 um2,
       ``signoff/matapedia_frc_1350.toml`` the area alone), the own checks ``slvt_share`` at 32%
       and ``hold_cells`` at 2,200 on the one layout
   * - R14
     - A pipeline stage can't fix the peak list's loop. The four-peak list takes two samples
       a cycle in a one-cycle loop with +74 ps at 841.75 ps on the 1.0 placement, so about
       -27 ps at 740.74 ps, and a register inside a recurrence changes its function and rate.
     - medium
     - The loop is its own item: its compare and insert logic is restructured within the
       cycle, or it takes one sample a cycle with the tile cycle cost recorded against 2,048
       first.
     - the loop stays one cycle at two samples a cycle (tile cycles 1,849 at ``mult`` 44 and
       1,894 at 50 in the ``workload`` run), the loop's paths at 740.74 ps in the 1.4 layout
       record, the peak unit's own bench with the copy assertion ``a_copy_equal``

The plan was then revised from the 1350 MHz measurement of release 1.3.1 and reviewed again by
two reviewers who had no part in it, working apart. Their findings are R15 to R20.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R15
     - A clock tree held to one Vt flavour leaves the core clock spread trim no lever. Release
       1.3 routed at 47.5 ps of skew before the trim, against the 40 ps bound.
     - high
     - The root and trunk keep one flavour, and the spread trim and the routed test clock
       balance change flavour only on leaf buffers and gates, each change listed.
     - own check ``clock_tree`` at SS, TT and FF under both configurations, the census's list
       of flavour changes
   * - R16
     - An early ``cand`` read gate enable loses the first word into an empty register file and
       repeats the previous one, because the access is known only in the cycle that the
       synchronized pointer shows a word.
     - high
     - The ``cand`` read gate keeps its enable and closes by flavour and by the gate's place
       beside its register file. Only the transform RAMs' requests move to a register.
     - sign-off's slack check on that gate under ``matapedia_frc_1350``, the bench's candidate
       traffic with stalls (``stalls``, ``frames``)
   * - R17
     - The list compares are already parallel, and one leaf buffer for the whole loop would
       drive 104 to 156 clock pins.
     - medium
     - The loop's leaf buffers hang from one parent placed at the group, so that only the leaf
       stage is not common, and the list bits' loads outside the loop move to a copy.
     - the loop paths under ``matapedia_frc_1350`` at SS, the loop's skew in the 1.4 layout
       record, the peak unit's bench
   * - R18
     - A third normalizer stage makes the write-back count even, so a read and a write-back meet
       on one single-port cross-power RAM and one of them is lost.
     - medium
     - Stages are added in pairs, or a third comes with one more write-back register. Release
       1.4 adds two, and the write-back lands eleven cycles after its read.
     - the engine unit bench's assertion ``a_cross_single`` on both RAMs, seen to fail on a
       copy with a count of ten; the top-level bench
   * - R19
     - One period variable both builds and signs off the layout. Built at 740.74 ps, the
       1188 MHz sign-off would time at 740.74 ps and its power check would fail against the
       ``mult`` 44 runs, or the sign-off run would rebuild the layout at 841.75 ps.
     - high
     - The layout's period is ``LAYOUT_PERIOD``, which only synthesis and the layout stages read
       and stamp. Each configuration sets ``CORE_PERIOD`` in its functional mode, 841.75 and
       740.74 ps.
     - the effective constraints of both sign-off runs against one final DEF hash
   * - R20
     - A power goal of 115 mW copied into the grade's configuration fails at about 116 to
       118 mW, since memory power and the core clock's share scale with the clock.
     - medium
     - The 115 mW goal stands under ``matapedia_frc`` only, and the grade records power with no
       goal.
     - sign-off's goals check under both configurations
