Matapedia-FRC specification
===========================

Matapedia-FRC is the periodic-structure protection stage of a 4K frame-rate converter. Motion
estimators lock onto the wrong period of stripes, grilles and brick walls, and the interpolator
then smears them. This block finds such structure by phase correlation and rescores the motion
vectors of the blocks that sit on it.

Each 32x32 tile of half-resolution luma is transformed, multiplied by the conjugate of the same
tile's spectrum from the previous frame, normalized to unit magnitude and transformed back. The
four largest peaks of the resulting correlation surface give the tile's candidate motions. When
the second peak stands on a common lattice with the first, the tile is periodic, and each of its
sixteen 8x8 blocks is scored by SAD against the motion estimator's four candidates and the
peaks that agree with the dominant one. A blend stage then emits one record per block: a vector,
a cost and a fallback weight for the interpolator.

The block is flat ASAP7 at 1188 MHz, with a 1350 MHz speed grade, 21 SRAM macros and a
black-box PLL, in an L-shaped outline whose notch holds the interpolator. Ports, formats and registers are in the Matapedia-FRC
interface specification. This document covers the function, the pipeline, the memories and the
physical plan.

Function
--------

Tiles and blocks
~~~~~~~~~~~~~~~~

Tiles are 32x32 samples at a stride of 16, so neighbouring tiles overlap by half. A
half-resolution 4K frame (1920x1080) holds 119 tile columns and 66 tile rows, and the row-above
peak table has room for 128 columns. With each tile the fabric sends the 48x48 window of the
previous frame around it, with the tile at offset (8, 8) in the window. Block b of a tile sits at
tile position (8(b mod 4), 8 floor(b/4)).

Forward transform
~~~~~~~~~~~~~~~~~

Samples enter the transform as ``luma - 512``, a signed value in -512 to 511. The row pass runs a
32-point transform over each of the 32 rows and keeps bins 0 to 16. The rest of each row is the
conjugate mirror, because the input is real, so it is neither computed nor stored. The column
pass then transforms each of the 17 kept columns, giving 544 bins (kx = 0..16, ky = 0..31).

Each 32-point transform is a radix-2 decimation-in-frequency transform of five stages with
16-bit real and imaginary parts. At stage s (half span h = 16 >> s), for each pair p, q:

* u = p + q and v = p - q, exactly;
* when the pass scales at stage s, u and v are shifted right by one (floor);
* u and v are kept to 16 bits;
* for s < 4, v is multiplied by W = exp(-j pi n / h), or its conjugate in the inverse, with
  n the pair's place in its block.

Twiddle factors are c = round(16384 cos theta) and d = round(-16384 sin theta) (sign of d
flipped for the inverse). The product is rounded as ``(a c - b d + 8192) >>> 14`` and
``(a d + b c + 8192) >>> 14``. Twiddles of 1 and -j come out exact, so the hardware skips the
multiplier for them without changing a bit. Outputs leave in bit-reversed bin order.

Scaling per pass keeps every value inside 16 bits:

.. list-table::
   :header-rows: 1

   * - pass
     - input
     - stages that halve
     - largest magnitude
   * - forward rows
     - luma - 512
     - none
     - 32 x 512 = 16,384
   * - forward columns
     - row bins
     - all five
     - 16,384
   * - inverse columns
     - cross-power (unit 1024)
     - stage 0
     - about 16,900
   * - inverse rows
     - inverse column output
     - all five
     - about 16,900

The spectrum keeps 12 bits a part: ``(x + 4) >>> 3``, saturated to -2048..2047. A flat white
tile (511 after the offset) gives a DC bin of 16,352 before and 2,044 after this step, so
saturation is reached only by content brighter than full scale.

Normalizer
~~~~~~~~~~

For each bin we form P = A conj(B), A the current bin and B the previous frame's, with 25-bit
parts. A zero product stays zero. Otherwise the magnitude is estimated as
m = max + (min >> 2) + (min >> 3) of the absolute parts, which is within 3% of the true
magnitude. With e the bit length of m, a 9-bit mantissa t = floor(m 2^(9-e)) indexes a
reciprocal table r = floor(2^18 / t), and each part becomes
``round(P r 2^(1-e))``, rounded half up (half added, then floor) and saturated to 12 bits.
Unit magnitude is 1024, and every result lies within about 12% of it.

Inverse transform and correlation surface
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The inverse column pass transforms the 17 cross-power columns. The inverse row pass then
rebuilds each row's bins 17 to 31 as conjugates of bins 15 down to 1 of the same row, which holds
because the correlation surface is real, and keeps the real part of each output. That gives a
32x32 correlation surface c[y][x] of 16-bit samples. A perfect shift of a textured tile gives a
peak near 16,384.

Peaks and the lattice test
~~~~~~~~~~~~~~~~~~~~~~~~~~

The peak list keeps the four largest samples of the surface, ordered by value and, for equal
values, by the smaller position y 32 + x. This order does not depend on the order in which the
samples arrive. A peak at (x, y) means a displacement dx = x for x < 16 and x - 32 otherwise,
and likewise dy, so displacements run from -16 to 15. Since P = A conj(B), a peak at d says that
the tile's content moved by d since the previous frame.

With d1, d2 the displacements of the first two peaks and v1, v2 their values, the lattice vector
is L = d2 - d1, wrapped to -16..15 per component. The tile is flagged as periodic when

* v1 > 0,
* 16 v2 >= PEAK_RATIO v1 (PEAK_RATIO defaults to 10, so the second peak must reach 62.5% of
  the first),
* L is not a neighbour of the origin, max(abs(Lx), abs(Ly)) >= 2, and
* v1 >= PEAK_FLOOR (reset value 0, so every tile passes this term after reset).

Dark and flat tiles give peaks near the noise, and some of them pass the first three
conditions. Their blocks would then be rescored for nothing, with fallback weights that follow
the noise, so the floor on the first peak lets software remove them. Because v1 is positive in
any tile that can be flagged, the compare is made on its low 15 bits, the width of PEAK_FLOOR.
The compare sits in the third stage of the peak tests, on the held first peak, and is ANDed into
the flag term, so the lattice and agreement tests still take 3 cycles of the handoff budget.

A peak agrees with the dominant peak when it lies within AGREE_TOL (default 1, Chebyshev
distance, with wrap-around) of d1 - L, d1 or d1 + L, and its value is positive. The peaks of the
tile above are considered only when that table entry is valid and the tile is not in the first
tile row of its frame.

Rematch and blend
~~~~~~~~~~~~~~~~~

For a flagged tile, each block is scored against up to twelve candidates in this order: the
motion estimator's four, then this tile's agreeing peaks by rank, then the agreeing peaks of
the tile above by rank. A vector (vx, vy) means content that moved by (vx, vy), so the
reference block is the window at (8 + bx - vx, 8 + by - vy). Candidates with abs(vx) > 8 or
abs(vy) > 8 fall outside the window and are dropped. The SAD is the sum of the 64 absolute
differences, at most 65,472. The smallest SAD wins, and the earlier candidate wins a tie.

Because the fabric may pause ``lsi`` at any beat, the window can still be arriving when the
tile reaches the rematch unit. A flagged tile is scored only once its whole window has been
stored, and its records therefore do not depend on how fast the window arrives.

Each block's record then carries:

.. list-table::
   :header-rows: 1

   * - case
     - vector
     - cost
     - fallback weight
   * - flagged, a candidate in the window
     - best candidate
     - its SAD
     - min(7, SAD >> BLEND_SHIFT)
   * - flagged, no candidate in the window
     - motion estimator's candidate 0
     - 0xFFFF
     - 7
   * - not flagged
     - motion estimator's candidate 0
     - 0
     - 0

With the default BLEND_SHIFT of 8, a block whose pixels differ by 4 codes on average keeps a
weight of 1, and one that differs by 28 or more falls back fully.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup / hold uncertainty
   * - ``core_clk``
     - ``u_pll/clk_out``, 44 x ``ref_clk`` (50 x at the 1350 MHz grade)
     - 841.75 ps (740.74 ps)
     - 25 / 8 ps
   * - ``fab_clk``
     - port, every data port
     - 1.0 ns
     - 30 / 8 ps
   * - ``ring_clk``
     - port, register ring
     - 10 ns
     - 300 / 8 ps
   * - ``test_clk``
     - port, both test modes
     - 10 ns
     - 300 / 8 ps
   * - ``ref_clk``
     - port, PLL reference only
     - 37.04 ns (27 MHz)
     -

The 1350 MHz grade is the same block at ``mult`` 50. Only the core period changes, with the
four crossing bounds of one core period that follow it. The layout is built at the grade's
period and signed off at both.

All clocks are asynchronous to each other. Each domain's root is a clock mux that selects
``test_clk`` when ``test_mode`` is high. The PLL output passes a clock gate,
``u_clock_reset.u_pll_gate``, that opens only after ``lock`` has been synchronized on the PLL's
own clock. Behind the roots, each memory clock pin has a clock gate of its own, 26 in all, which
are listed under Memories.

In the test modes ``test_clk`` reaches every domain through its root mux, and the port budgets
count from its mean arrival at the registers, which the core domain sets. A domain whose
registers are clocked later than that needs the difference as added hold delay on every port
input and every crossing into it. The mean ``test_clk`` arrivals of the three domains must
therefore lie within 10 ps of each other at SS and at FF on the extracted layout. The smallest
hold cell (``BUFx2_ASAP7_75t_R``) adds 12.8 ps at FF, so within that bound such a path needs at
most one more hold cell than a balanced one.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``test_se``
     - registers clocked by
     - memories
   * - ``func``
     - 0
     - 0
     - ``core_clk``, ``fab_clk``, ``ring_clk``
     - clocked only in cycles with an access
   * - ``bypass``
     - 1
     - 0
     - ``test_clk`` at every root (PLL bypass, scan capture, slow functional test)
     - the same, on ``test_clk``
   * - ``shift``
     - 1
     - 1
     - ``test_clk``, scan chains shifting
     - clocks held off, contents kept

``test_mode`` is static and changes only while every reset is asserted. In ``bypass`` the PLL
enable pin is held low, so scan shifting, which rewrites the PLL control register, never
reconfigures a running PLL. The pin is the enable bit through a kept AND cell with ``test_mode``
inverted, and a reset synchronizer of the ring reset also holds it low, from the reset's
assertion until two ring cycles after its release. The pin rises one ring cycle after
PLL_CTRL.enable is set, and mult takes its reset value on the second ring edge after the ring
reset asserts. ``enable`` and ``mult`` therefore never change together at the PLL, at power-up and on
leaving a test mode included.

Resets
------

Three active-low resets are asserted asynchronously and released through a synchronizer in
their own domain. Registers behind the synchronizers use synchronous resets, because the kit's
scan flops have no asynchronous reset. For the same reason the fabric side treats the core as
held until the core reset has been released by its synchronizer, 8 core cycles after the core
clock starts. Only then do the core-side FIFO registers hold reset values that the fabric side
can rely on.

Inside the core one pipeline reset covers four causes: a core reset, a fabric reset seen from
the core, a lock loss (the core is then held in reset) and a malformed tile. It drops every tile
in flight, empties the core side of every FIFO, clears the row-above valid bits and sends the
input unit back to discarding until the next frame start. The per-port behaviour of each reset
is specified in the interface specification.

Data path and pipeline
----------------------

Per tile the fabric sends the previous-frame spectrum (136 beats), the tile's luma (128 beats)
and the previous-frame window (288 beats). At 1 GHz that is 552 ns of a 1,724 ns tile period,
a third of the port.

#. **Input.** Two 64x64 register files side by side carry ``lsi`` into the core. The spectrum
   goes to the cross-power RAMs, the tile luma to the six luma RAMs and, row by row, to the
   transform paths, and the window to the luma RAMs only. The input unit checks the beat
   sequence of each tile, counts tile columns and rows, and assigns each tile its column, first
   row flag, frame start flag, luma half and frame number, which travel with the tile.
#. **Transform engine.** ``TRANSFORM_PATHS`` pipelined 32-point paths, each taking one complex
   sample a cycle. The engine runs a tile's passes strictly in order: spectrum load, forward
   rows (paced by arriving luma), forward columns with the normalizer and the ``spo`` output,
   inverse columns, inverse rows into the peak search. Every pass has one stall enable, driven
   by ``spo`` back-pressure and by input that has not arrived.
#. **Corner turn.** Two buffers of two 256x64 RAMs each hold 1,024 entries of 32 bits. The
   forward buffer is written by the forward row pass and read by the forward column pass; the
   inverse buffer by the inverse column and row passes.
#. **Normalizer.** Two bins a cycle from the forward column pass, in eight register stages. The
   cross-power RAMs first receive the previous-frame spectrum as it arrives and are overwritten
   in place by the cross-power, eleven enabled cycles after each read.
#. **Peak search.** Two correlation samples a cycle into the four-peak list, in a one-cycle
   loop. The tile above's entry is read into registers when the inverse row pass begins, so the
   handoff needs no RAM access and the next tile cannot overwrite it first. The tile's own
   peaks are then written to the table.
#. **Handoff.** From the last correlation sample to rematch start, at most 12 cycles, crossing
   the inside corner of the L in registered stages. The rematch unit takes the handoff when it
   is idle and the tile's candidate list is complete. Until then the engine holds the last
   samples of the inverse row pass, so a late candidate list or a stalled ``vec`` port delays
   the tile without breaking this bound.
#. **Rematch.** 16 absolute differences a cycle, two reference rows at a time. The current
   block (640 bits) is loaded into registers in 4 cycles and serves all its candidates. The
   luma reads of a flagged tile start once its luma half is complete (see Luma RAMs). At full
   rate the window is in long before the handoff and the tile does not wait. An unflagged tile
   reads no luma and does not wait either. Window beats are written to the luma RAMs whatever
   the rematch unit is doing, so this wait cannot hold back ``lsi``.
#. **Blend.** One 40-bit record per block through a 32x46 register file to ``vec``.

Pipeline depths
~~~~~~~~~~~~~~~

The depths below are counted in enabled cycles of the engine. They were set for the 1350 MHz
grade, where the core period is 740.74 ps, and hold at 1188 MHz unchanged.

.. list-table::
   :header-rows: 1

   * - unit
     - stages
     - what each stage holds
   * - transform path
     - 45 from a frame's first sample in to its first output
     - five butterfly stages with their delay lines, two general twiddle multipliers of three
       stages each (operands and coefficient, half products, rounded sums), the constant
       multiplier for the odd eighth turns
   * - general twiddle multiplier
     - 2 inside the multiplier
     - the six half products (each second factor split into a signed upper part and an unsigned
       lower byte), then the shifted sums of both parts with their rounding
   * - normalizer
     - 8
     - inputs, four partial products, cross product, both magnitude sums with their compare,
       magnitude, leading one, reciprocal and aligned parts, scaled result
   * - cross-power write-back
     - 11 after the read
     - eight normalizer stages, the normalizer input register and two write registers
   * - peak list
     - 1 (loop), 2 to settle
     - the list and its copy for the peak tests, loaded from the same next state
   * - peak tests
     - 3
     - hold, lattice and agreement terms with the PEAK_RATIO product, flag and result

The write-back count must stay odd. Reads alternate between the two single-port cross-power RAMs
from one enabled cycle to the next, so a write-back that lands an odd number of cycles after its
read finds the other RAM free. An even count puts a read and a write-back on one RAM in one
cycle, and one of them is lost. The engine's unit testbench asserts that this never happens and
was seen to fail on a copy whose write-back came one cycle sooner.

The two added normalizer stages split paths that missed 740.74 ps at SS on the 1.3 layout: the
two cross products with their sum, and the magnitude estimate. The twiddle products missed as
well but keep their two cycles, because splitting the second factor moves half of the product's
depth into the sum stage. The layout record of release 1.4 gives the paths and the figures.

Handoff budget
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - budget (cycles)
     - design (cycles)
   * - peak list settles
     - 2
     - 2
   * - lattice and agreement tests
     - 4
     - 3
   * - transport across the inside corner
     - 3
     - 3
   * - rematch start
     - 1
     - 1
   * - in hand
     - 2
     - 3
   * - limit
     - 12
     - 12

The handoff strobe leaves the peak unit 8 cycles after the last correlation sample, and an
assertion in the peak unit holds it to 12.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The worst-case latency at two paths, from the first tile sample on ``lsi`` to the last record
on ``vec``:

.. list-table::
   :header-rows: 1

   * - step
     - core cycles
   * - spectrum in (136 beats at 1 GHz)
     - 162
   * - input crossing and first luma rows
     - 10
   * - forward rows, forward columns, inverse columns, inverse rows
     - 512 + 288 + 288 + 512
   * - five pipeline drains
     - 225
   * - handoff
     - 12
   * - rematch, 16 blocks x 12 candidates x 4 cycles, and 16 block loads
     - 832
   * - stalls from the next tile's luma writes
     - 100
   * - blend and output crossing
     - 30
   * - total, against a limit of 3,400
     - about 2,970

A 17-column pass at two paths takes 9 rounds of 32 cycles, 288 in all. The engine spends about
1,835 cycles on a tile, and the next tile is admitted about 170 cycles before the engine frees,
so the sustained rate is one tile in about 1,850 cycles against a budget of 2,048. At 1188 MHz
and 60 frames/s the budget covers 9,668 tiles a frame, 23% more than the 7,854 of a frame. At
1350 MHz a tile takes a few more core cycles, because the fabric still delivers a tile's 552
beats at 1.0 GHz, and the workload takes 1,894 cycles a tile against 1,849 at 1188 MHz.

A new tile is admitted, by holding ``lsi_tready`` low on its first beat, only when

* the engine can start it within about 170 cycles,
* the luma half that it will use is no longer needed by the rematch unit, and
* the previous tile has been read out of the input FIFO completely.

Extra transform paths shorten the row passes and the inverse column pass. The engine's memory
maps work in pairs of paths, so an odd value builds one path fewer: 3 paths build 2. The normalizer and
the peak search take two values a cycle at every setting, so the passes that feed them stay at
two a cycle, and the tile limit holds at every legal value of ``TRANSFORM_PATHS``.

Memories
--------

All SRAMs are kit macros behind one wrapper module per size. The kit's 64x28 macro ships only an
empty stub and its register files a model with other ports, so the project writes those models.

.. list-table::
   :header-rows: 1

   * - use
     - count
     - macro
     - size (um)
     - instances
   * - corner turn
     - 4
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - ``u_transform.g_corner[0..3].u_corner_ram``
   * - cross-power spectrum
     - 2
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - ``u_transform.g_cross[0..1].u_cross_ram``
   * - luma ping-pong
     - 6
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - ``u_rematch.u_luma_ram0..5``
   * - row-above peaks
     - 2
     - ``fakeram7_256x34``
     - 8.93 x 42.0
     - ``u_peaks.u_table.u_peak_ram0..1``
   * - candidate lists
     - 2
     - ``fakeram7_64x28``
     - 14.63 x 6.0
     - ``u_rematch.u_cand_ram0..1``
   * - ``lsi`` FIFO, ``spo`` FIFO
     - 3
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - ``u_lsi_fifo``, ``u_spo_fifo``
   * - ``cand`` FIFO, ``vec`` FIFO
     - 2
     - ``fakeregfile_32x46``
     - 6.08 x 16.8
     - ``u_cand_fifo``, ``u_vec_fifo``

The macros' Liberty is one typical view with a 218 ps read, timed with a 10% derate, so every
figure that rests on it is an estimate. Macro area is about 10,260 um2.

Memory clocks
~~~~~~~~~~~~~

The macro views charge a fixed energy on every clock edge, whether or not the memory is enabled,
so each memory clock pin gets a clock gate in its wrapper and runs only in cycles with an access.
A single-port RAM's gate ``u_clock_gate`` opens on the RAM's clock request, which equals its
chip enable in every cycle. The luma, candidate and peak RAMs request with the chip enable
itself. The six transform RAMs form their request from ``gate_advance``, a copy of the engine's
``advance`` register that drives only the requests, because a gate stands ahead of its branch of
the clock tree and needs its enable about 100 ps earlier than a register does. At 740.74 ps
``advance`` reached these gates through the buffer tree of its thousands of loads and missed by
49.5 ps. An assertion in the wrapper holds the request high in every cycle with the chip enable,
and one in the engine holds the two equal. A register file has
``u_write_clock_gate`` on its write clock, opened by the write enable, and ``u_read_clock_gate``
on its read clock, opened by the read enable, each in the domain of its own clock. The enable
pins of the macros are still driven as well. Each gate's enable is the access enable with
``test_se`` low, and its test enable is tied low, so scan shift never clocks a memory.

.. list-table::
   :header-rows: 1

   * - wrapper instances
     - gates
     - clocks
   * - ``u_transform.g_corner[0..3].u_corner_ram``, ``u_transform.g_cross[0..1].u_cross_ram``
     - ``u_clock_gate``
     - ``core_clk``
   * - ``u_rematch.u_luma_ram0..5``, ``u_rematch.u_cand_ram0..1``
     - ``u_clock_gate``
     - ``core_clk``
   * - ``u_peaks.u_table.u_peak_ram0..1``
     - ``u_clock_gate``
     - ``core_clk``
   * - ``u_lsi_fifo.u_fifo.g_regfile_64.g_slice[0..1].u_regfile``,
       ``u_cand_fifo.u_fifo.g_regfile_32.u_regfile``
     - ``u_write_clock_gate``, ``u_read_clock_gate``
     - ``fab_clk``, ``core_clk``
   * - ``u_spo_fifo.u_fifo.g_regfile_64.g_slice[0].u_regfile``,
       ``u_vec_fifo.u_fifo.g_regfile_32.u_regfile``
     - ``u_write_clock_gate``, ``u_read_clock_gate``
     - ``core_clk``, ``fab_clk``

That is 16 gates on single-port RAMs and 10 on register files. In ``bypass`` every memory clock
comes from ``test_clk`` through its domain's root and the gates open as in ``func``. In
``shift`` they stay closed.

Corner-turn RAMs
~~~~~~~~~~~~~~~~

The transform paths work in pairs. A pair takes two rows or two columns in lockstep, so each
corner-turn word holds the two 32-bit results ``{im[15:0], re[15:0]}`` that the pair makes or
needs in the same cycle, and no single-port RAM sees two accesses in a cycle.

.. list-table::
   :header-rows: 1

   * - buffer
     - contents
     - RAM
     - address
   * - A (RAMs 0, 1)
     - W(m, k) = {row 2m+1, row 2m} of forward row bin k = 0..16
     - k[0] xor m[0]
     - 16 (k >> 1) + m
   * - B (RAMs 2, 3), luma staging
     - tile beat b, row y = b >> 2: samples 0 to 3 and 4 to 7, 10 bits each
     - y[0] for samples 0 to 3, the other for 4 to 7
     - b
   * - B (RAMs 2, 3), inverse columns
     - V(y, j) = {column 2j+1, column 2j} of inverse column output row y; V(y, 8) holds
       column 16 alone
     - y[0] xor j[0] xor j[3]
     - 16 j + (y >> 1)

Buffer B first stages the tile's luma, so the forward row pass can take two rows at the pace
of the paths while the fabric delivers them four times faster, and is free again before the
inverse column pass writes it.

Cross-power RAMs
~~~~~~~~~~~~~~~~

The two cross-power RAMs hold one tile's 544 bins ``{im[11:0], re[11:0]}``, two to a word, in
``spo`` stream order: beat t < 256 in RAM t[0] xor t[5] at address t >> 1, and beats 256 to 271
(column 16) in RAM 1 at address 128 + (t - 256). The forward column pass reads the RAMs
alternately by cycle, and each write-back of the normalizer lands an odd number of cycles after
its read, in the other RAM. The spectrum of the next tile arrives only after the inverse column
pass has read the cross-power, so one buffer is enough.

Luma RAMs
~~~~~~~~~

The six luma RAMs form a ping-pong by address half: addresses 0 to 127 of every RAM hold one
tile with its window, 128 to 255 the next. Six 10-bit samples share a 60-bit word, sample k of
word w in bits [10k+9:10k] holding sample 6w + k of its row. A tile row takes 6 words (the
last one padded) and a window row 8. Word w of row r is stored in RAM 3(r mod 2) + (w mod 3)
at local address 3 floor(r/2) + floor(w/3) for tile rows (0 to 47) and 48 + 3 floor(r/2) +
floor(w/3) for window rows (48 to 119). The three-word spans of two adjacent rows therefore
fall in six different RAMs, and the SAD reads two unaligned 8-pixel rows in one cycle. A write
buffer gathers one word for each RAM and writes all six in the same cycle, which keeps the
SAD's loss to writes near 100 cycles a tile. A half is complete from the write of its local
address 119, the last slot of the window, until the first luma beat of the next tile for that
half. A half is released when its tile's 16th record has been pushed.

A SAD read of the 8 pixels from column x of a row takes the three-word span from word
floor(x/6) and keeps the 80 bits from bit 10 (x mod 6). The span's third word is therefore
needed only when x mod 6 is 5, and its RAM is enabled for the read only then, while the other
two RAMs of the row are always read. For example, pixels 24 to 31 of an even row lie in words 4
and 5, so RAMs 1 and 2 are read and RAM 0, which holds word 6, is not.

Candidate lists and row-above table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tile n's 64 candidates go to list n mod 2, one RAM each, at address 4 b + c, as
``{8'b0, vy, vx}``. A list is released with its tile's last record.

The row-above table holds four 34-bit peaks ``{8'b0, value[15:0], y[4:0], x[4:0]}`` for each
of 128 tile columns. Peak k of column c is word 2c + (k mod 2) of RAM floor(k/2). The 128 valid
bits sit in flops. They are cleared at a pipeline reset, and when a frame's first tile issues
its read of the table, after any write still owed by an older tile.

Size
----

About 60,000 cells at two paths, the smallest legal value of ``TRANSFORM_PATHS``, which comes
nearest to the first estimate of 50,000. The first synthesis counted 59,550 (record First
synthesis). Per unit, synthesized alone, the two transform paths take about 25,000, the
normalizer 9,500, rematch with the luma buffer, candidate lists and blend 11,600, the engine
control, corner turn and spectrum output 4,600, the peak unit 3,900, clocks, resets, FIFOs and
the ring 4,100, and the input unit 1,900. The estimate fell short mainly in the transform
paths, whose two general complex multipliers take about 2,500 cells each, and in the
normalizer, whose eight 12x12 and four 26x11 products are more than half of its area.

Floorplan
---------

The outline is a 3:2 box less its upper-right 40% of width and 45% of height, where the
interpolator sits. With about 7,000 um2 of cells, 10,260 um2 of SRAM and the PLL, a
utilization of 53% over the L-shaped core needs about 34,900 um2 of core. The L keeps 82% of
its box, so the box is about 42,500 um2, or 255 x 170 um at 3:2.

.. list-table::
   :header-rows: 1

   * - region
     - holds
   * - lower band, left of about x = 95 um
     - ``lsi`` and ``spo`` pins and their three FIFOs on the left edge, input distribution,
       ring node and test control by the bottom edge
   * - lower band, from about x = 95 um to the right edge
     - transform engine and normalizer, their six RAMs in rows left of the PLL, the PLL in the
       bottom-right corner
   * - inside corner
     - peak search, row-above table, handoff stages
   * - upper left
     - the six luma RAMs, rematch and blend, ``cand`` pins, FIFO and candidate lists under the
       top edge, ``vec`` FIFO and pins on the notch's left wall

The region under the notch alone (about 102 x 93 um) cannot hold the transform, the normalizer,
their RAMs and the PLL, so the transform extends left under the upper arm. Data runs from the
left edge to the lower right, around the inside corner and out of the notch wall. Macro pins
face their logic. Macros sit flush with the core edge or leave at least 14 um of rows beside
them, because shorter rows get no taps. Channels between facing pin edges are kept free of
cells.

The PLL (35 x 35 um) sits in the bottom-right corner in a 5 um keep-out with no cells, and its
LEF blocks M1 to M7 over its whole area. ``ref_clk`` enters on the bottom edge just left of the
keep-out, through one buffer outside it, and must reach the PLL pin within 40 ps of transition.

Power
-----

Signals use M1 to M7. Power uses M8 and M9 straps over the L, with the cell rails and via stacks
below. ``VDD`` and ``VSS`` are fed from bumps on a 40 um square array for each net, the two
arrays offset by half a pitch, with none over the notch or the PLL keep-out. The core grid stops
at the keep-out. ``VDD_PLL`` (0.7 V) has its own bump and M8 and M9 straps over the PLL, and
the PLL's ``VSS`` joins the core ground in metal.

Static drop is held to 3% on ``VDD`` and ``VSS`` and to 2% on ``VDD_PLL`` at 2.5 mW. For the
analysis each 256-word SRAM draws 3.0 mW and each smaller one 1.5 mW. This block is flat, so
the whole 3% belongs to it; a chip that adds its own grid drop above must share the budget
with it.

PLL
---

The PLL is the analog team's, and this block treats it as a black box with views that the
project writes itself. No data sheet is in the repository, so the figures below are the
block's assumptions, and they go into the PLL's LEF and Liberty through one table in the
views' generator.

.. list-table::
   :header-rows: 1

   * - figure
     - assumed value
   * - size
     - 35 x 35 um, signal pins on the left (M4) and top (M5) edges, M1 to M7 blocked
   * - pins
     - ``ref_clk``, ``enable``, ``mult[5:0]`` in; ``clk_out``, ``lock`` out; ``VDD_PLL``, ``VSS``
   * - input capacitance
     - 1.2 fF on ``ref_clk``, 0.6 fF on ``enable`` and each ``mult`` bit
   * - output load
     - at most 20 fF on ``clk_out`` and ``lock``
   * - ``ref_clk`` transition
     - at most 40 ps
   * - output clock
     - ``ref_clk`` x ``mult``; 44 x 27 MHz = 1188 MHz
   * - lock
     - raised 32 reference cycles after ``enable`` rises, asynchronous, no timing arc
   * - configuration
     - ``enable`` and ``mult`` are static while enabled; no timing arcs
   * - supply and power
     - 0.7 V on ``VDD_PLL``, 2.5 mW

The behavioural model multiplies the measured reference period by ``mult`` once enabled, raises
``lock`` after 32 reference cycles, and stops the clock and drops ``lock`` when ``enable``
falls.

Test
----

Every flop but the synchronizers is a scan flop. There are eight chains, each inside one clock
domain, stitched by location after global placement, with ``test_se`` as scan enable. The
registers behind one clock gate follow each other in their chain, since a scan hop between two
gates' registers sees the skew between their branches. No chain ends on a synchronizer's first
stage. The PLL clock gate and the register clock gates that
synthesis infers take ``test_se`` on their test enable, so every scan register is clocked in
shift. The memory clock gates tie their test enable low and take
``test_se`` inverted into their enable, so no memory is clocked in shift and every memory keeps
its contents.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured by
   * - every clock closed in every mode, SS 0.63 V 100 C with OCV, hold also at FF
     - slack >= 0
     - sign-off
   * - SLVT share
     - at most 32% of cells
     - own script
   * - first tile sample in to last vector out
     - at most 3,400 core cycles
     - bench figure ``latency_cycles``
   * - core cycles per tile
     - at most 2,048
     - bench figure ``tile_cycles``
   * - last correlation sample to rematch start
     - at most 12 cycles
     - RTL assertion and simulation count
   * - static IR drop on ``VDD`` and ``VSS``
     - at most 3%
     - sign-off
   * - static IR drop on ``VDD_PLL`` at 2.5 mW
     - at most 2%
     - own script
   * - ``ref_clk`` transition at the PLL pin
     - at most 40 ps at every corner
     - own script
   * - cells or signal wires in the PLL keep-out
     - none
     - own script
   * - offset between the domains' mean ``test_clk`` arrivals, routed
     - at most 10 ps at SS and FF
     - own script

Release 1.3 has goals of its own beside these targets: power on the workload at TT at most
115 mW with the declared macro power, standard-cell area at most 9,900 um2, leakage below the
1.2 figure (5.31 mW), at most 2,200 hold cells and an SLVT share of at most 12%. Every power
figure rests on the memories' typical-only views, and the saving of the memory clock gates most
of all, because the views give no standby clock power of a real macro.

Releases
--------

Release 1.0 is the first signed-off layout. Release 1.1 added the PEAK_FLOOR register and the
floor on the first peak as a functional ECO on the 1.0 layout. Release 1.2 carries the same
function in the sources and is laid out afresh from them, with the 1.0 floorplan, pins, power
grid and clock plan. The records of all three are in record Releases.

