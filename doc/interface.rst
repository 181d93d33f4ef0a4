Matapedia-FRC interface specification
=====================================

This document gives everything that is seen at the block's ports and registers, in enough
detail to verify the block from outside. The function behind it is in the Matapedia-FRC
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - budget
   * - ``lsi_tdata``
     - in
     - 128
     - ``fab_clk``
     - left
     - 500 ps
   * - ``lsi_tvalid``, ``lsi_tlast``
     - in
     - 1
     - ``fab_clk``
     - left
     - 500 ps
   * - ``lsi_tuser``
     - in
     - 4
     - ``fab_clk``
     - left
     - 500 ps
   * - ``lsi_tready``
     - out
     - 1
     - ``fab_clk``
     - left
     - 500 ps
   * - ``spo_tdata``
     - out
     - 64
     - ``fab_clk``
     - left
     - 500 ps
   * - ``spo_tvalid``, ``spo_tlast``
     - out
     - 1
     - ``fab_clk``
     - left
     - 500 ps
   * - ``spo_tready``
     - in
     - 1
     - ``fab_clk``
     - left
     - 500 ps
   * - ``cand_data``
     - in
     - 28
     - ``fab_clk``
     - top
     - 450 ps
   * - ``cand_valid``
     - in
     - 1
     - ``fab_clk``
     - top
     - 450 ps
   * - ``cand_ready``
     - out
     - 1
     - ``fab_clk``
     - top
     - 450 ps
   * - ``vec_data``
     - out
     - 40
     - ``fab_clk``
     - notch, left wall
     - 400 ps
   * - ``vec_valid``
     - out
     - 1
     - ``fab_clk``
     - notch, left wall
     - 400 ps
   * - ``vec_ready``
     - in
     - 1
     - ``fab_clk``
     - notch, left wall
     - 400 ps
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 16, 1
     - ``ring_clk``
     - bottom
     - 5 ns
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 16, 1
     - ``ring_clk``
     - bottom
     - 5 ns
   * - ``test_clk``, ``test_mode``, ``test_se``
     - in
     - 1
     - ``test_clk``
     - bottom
     -
   * - ``test_si``
     - in
     - 8
     - ``test_clk``
     - bottom
     -
   * - ``test_so``
     - out
     - 8
     - ``test_clk``
     - bottom
     -
   * - ``fab_clk``, ``fab_rst_n``
     - in
     - 1
     -
     - left
     - asynchronous
   * - ``ring_clk``, ``ring_rst_n``, ``core_rst_n``
     - in
     - 1
     -
     - bottom
     - asynchronous
   * - ``ref_clk``
     - in
     - 1
     -
     - bottom, right end
     - asynchronous

A budget is the external delay on each side of the port's register, counted from the mean
clock arrival at the block's port registers. Supplies are ``VDD``, ``VSS`` and ``VDD_PLL``
(0.7 V, PLL only), all from bumps. ``test_so`` is driven low until scan is inserted, and
``test_si`` is read only by the scan chains.

Tile stream in: ``lsi``
-----------------------

``lsi`` is AXI4-Stream with ``tkeep`` and ``tstrb`` all ones and not present. Per tile the fabric
sends 552 beats in this order:

.. list-table::
   :header-rows: 1

   * - section
     - beats
     - ``lsi_tuser[1:0]``
     - contents
   * - previous-frame spectrum
     - 136
     - 0
     - 544 bins, four 32-bit lanes a beat
   * - tile luma
     - 128
     - 1
     - 1,024 samples, eight 16-bit lanes a beat
   * - previous-frame window
     - 288
     - 2
     - 2,304 samples, eight 16-bit lanes a beat

``lsi_tuser[2]`` marks the first beat of a frame and ``lsi_tuser[3]`` the first beat of a tile
row (the frame's first beat carries both). ``lsi_tlast`` marks beat 551 of each tile. Kind 3 is
illegal.

Spectrum lanes are ``{spare[7:0], im[11:0], re[11:0]}``, lane i in bits ``[32i+31:32i]``. Beat j
holds beats 2j (lanes 0 and 1) and 2j+1 (lanes 2 and 3) of the same tile's ``spo`` packet from
the previous frame, so the fabric returns the packet as it received it. On a frame's first beat,
lane 0 bits ``[27:25]`` carry the frame number modulo 8. When the fabric has no previous
spectrum for a tile (the first frame after start-up), it sends zero bins, and the tile is then
never flagged.

Luma lanes are ``{6'b0, luma[9:0]}``, lane i in bits ``[16i+15:16i]``. Tile beat j carries row
j/4, samples x = 8(j mod 4) + i. Window beat j carries window row j/6, samples
x = 8(j mod 6) + i, with the tile at window offset (8, 8).

Spare bits must be zero, and the block ignores them apart from the frame number. Bits
``[126:122]`` are spare in both lane formats. The block stores ``{lsi_tlast, lsi_tuser}`` in
them inside its input FIFO.

A tile is malformed when ``lsi_tlast`` comes on any beat but 551, when beat 551 lacks it, or
when a beat's kind is not the one its place in the tile calls for. The block then restarts its
pipeline (see Resets), dropping every tile in flight, and discards ``lsi`` and ``cand`` until the
next frame start. RESTART_COUNT counts such events. The restart also drops the beats already in
the input FIFO behind the malformed one, so a frame start among them is lost and the block
resumes at the frame after it. The records of a tile that is not flagged can leave ``vec``
before its window section has been taken, so a tile found malformed there may have shown some
or all of its 16 records and be counted in TILE_COUNT.

Admission. ``lsi_tready`` stays low on the first beat of a tile until the core grants the tile.
A grant is given when the engine can start the tile within about 170 core cycles, the luma half
that the tile will use is free, and the previous tile has left the input FIFO. Within a tile,
``lsi_tready`` falls only when the input FIFO is full.

Spectrum out: ``spo``
---------------------

One packet of 272 beats leaves per tile, in tile order, with ``spo_tlast`` on beat 271. A beat
holds two bins, lane 0 in bits ``[31:0]`` and lane 1 in ``[63:32]``, each
``{spare[7:0], im[11:0], re[11:0]}``. Beat t carries:

* for t < 256: kx = 2 floor(t / 32) + lane, ky = bitrev5(t mod 32);
* for t >= 256: kx = 16, ky = bitrev5(2 (t - 256) + lane).

bitrev5 reverses the five bits of its argument. On beat 0 of a frame's first tile, lane 0 bit 24
is 1 and lane 0 bits ``[27:25]`` hold the frame number taken from ``lsi``. Every other spare bit
is 0, including ``spo_tdata[63]``.

A packet that a pipeline restart cuts short is completed with zero beats up to beat 271 and
``spo_tlast``. The fabric should store each packet under the tile position that the frame start
bit and the packet count give, and return it on ``lsi`` in the next frame.

Candidates in: ``cand``
-----------------------

64 words per tile, in tile order: 16 blocks of four candidates, word 4b + c for block b.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[9:0]``
     - vx, signed, half-resolution pixels
   * - ``[19:10]``
     - vy, signed
   * - ``[23:20]``
     - reserved, 0
   * - ``[26:24]``
     - frame number modulo 8
   * - ``[27]``
     - start of frame: 1 on the first word of a frame's first tile

A vector (vx, vy) says that the block's content moved by (vx, vy) since the previous frame.

Vectors out: ``vec``
--------------------

16 records per tile, block order, tile after tile in input order.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[9:0]``
     - vx, signed
   * - ``[19:10]``
     - vy, signed
   * - ``[35:20]``
     - cost (SAD, 0xFFFF when no candidate lay in the window)
   * - ``[38:36]``
     - fallback weight, 0 to 7
   * - ``[39]``
     - start of frame: 1 on the first record of a frame's first tile

Handshakes
----------

Every valid/ready port follows the AXI4-Stream rule: a transfer happens on a ``fab_clk`` edge
with valid and ready both high, a source never withdraws valid or changes data before the
transfer, and valid never waits for ready. Readies and valids at the ports come straight from
flops.

Stream alignment
----------------

After power-up and after any reset, lock loss or malformed tile, the core discards ``lsi``
beats until one with the frame start bit and ``cand`` words until one with the frame start bit.
If the two frame numbers differ, the stream that is behind (a - b modulo 8 in 1 to 3 means b is
behind, and at a difference of 4 ``lsi`` discards) discards again up to its next frame start,
until both stand at the start of the same frame. Processing then resumes with tile 0 of that
frame. This rules out a pairing of one
frame's tiles with the next frame's candidates after a reset near a frame boundary.

Register ring
-------------

The ring carries 16-bit words on ``ring_clk``. A request or response is a packet of two words
in consecutive cycles with valid high: a header, then a data word.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - ``[7:0]``
     - register address
   * - ``[8]``
     - reserved, 0
   * - ``[9]``
     - error (responses)
   * - ``[10]``
     - response
   * - ``[11]``
     - write
   * - ``[15:12]``
     - node address; this block is node 3

Every word on ``ring_in`` appears on ``ring_out`` exactly two ``ring_clk`` cycles later, with
two exceptions.

* A request (response bit 0) to node 3 leaves as its response: the same header with the
  response bit set and the error bit as below, and as data the register's value after the
  access (the value read, or the value held after a write).
* A header with no data word in the next cycle is malformed. If it is a request to node 3 it
  is removed (``ring_out_valid`` low in its slot) and RING_ERRORS counts it. Any other
  malformed header passes unchanged.

Valid runs are split into header and data pairs from the first word of each run. After
``ring_rst_n`` rises, the node takes words again from the third ``ring_clk`` cycle, once its
reset synchronizer has released; words in the first two cycles are dropped, and pairing starts
at the first word taken. The error bit
is set for an unknown address, a write to a read-only register and a refused PLL_CTRL write;
such a write changes nothing. An address is unknown when the register table does not list it
(0x07 and 0x0C, for example). RING_ERRORS counts every error
response and every removed header. An error is counted before its response is formed, so a
refused write of RING_ERRORS answers with the count that includes its own error.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0xF2C7
     -
   * - 0x01
     - PLL_CTRL
     - RW
     - 0x2C00
     - ``[0]`` enable, ``[13:8]`` mult
   * - 0x02
     - STATUS
     - RO
     -
     - ``[0]`` lock, ``[1]`` core running (a fabric reset or a malformed tile leaves it set)
   * - 0x03
     - PEAK_RATIO
     - RW
     - 10
     - ``[3:0]``
   * - 0x04
     - AGREE_TOL
     - RW
     - 1
     - ``[1:0]``
   * - 0x05
     - BLEND_SHIFT
     - RW
     - 8
     - ``[3:0]``
   * - 0x06
     - PEAK_FLOOR
     - RW
     - 0
     - ``[14:0]``
   * - 0x08
     - TILE_COUNT
     - RO
     - 0
     - tiles whose 16 records have been pushed
   * - 0x09
     - FLAG_COUNT
     - RO
     - 0
     - flagged tiles, counted when the peak tests flag the tile, so a flagged tile dropped later
       by a reset or restart is still counted
   * - 0x0A
     - RESTART_COUNT
     - RO
     - 0
     - pipeline restarts for malformed tiles
   * - 0x0B
     - RING_ERRORS
     - RO
     - 0
     - error responses and removed headers

Writes clear the unused bits of RW registers. Every counter wraps modulo 2^16. PLL_CTRL
refuses a write that changes mult while the current enable bit is 1, with an error response,
because the PLL's configuration must stay static while it runs. Disabling the PLL and changing mult in one write is refused too; the
enable bit must be cleared first. STATUS.lock is ``lock`` synchronized to ``ring_clk``, and
STATUS bit 1 is set while the core clock runs and the core is out of reset.

The PLL's enable pin falls in the ring cycle of the write that clears the enable bit, but rises
one ring cycle after the write that sets it. A write that enables the PLL and changes mult at
once, such as 0x3201 from the reset value, is therefore accepted, because the new mult reaches
the PLL a ring cycle before the enable does.

TILE_COUNT, FLAG_COUNT and RESTART_COUNT count on ``ring_clk``, and an event in the core reaches
its counter within four ring cycles. A core reset, a PLL disable or a lock loss changes no
counter, and an event just before one of them is still counted, even while the core clock is
stopped. Only a ring reset clears the counters.

PEAK_FLOOR is the floor on the first correlation peak in the lattice test of the
Matapedia-FRC specification, section Peaks and the lattice test. A tile whose first peak lies
below it is not flagged, and FLAG_COUNT counts only the tiles flagged under this rule. Bit 15
is unused, so a write of 0xA5A5 sets a floor of 0x25A5 (9,637). At the reset value of 0 the
floor flags every tile that the other three conditions flag.

PEAK_RATIO, AGREE_TOL, BLEND_SHIFT and PEAK_FLOOR are static for the core: software writes them
only while no tile is in flight, for example with the PLL disabled. Their bits cross to the core
one by one, so a tile in flight during a write may be flagged or not, whatever its peaks, and
its agreeing peaks and fallback weights may follow any mix of old and new bits. A write that
takes PEAK_FLOOR from 0x1000 to 0x0FFF, for example, can be sampled as 0x1FFF, which is neither
value. The outputs of such a tile are not specified, and the testbench checks no such tile.

The core does not read these four registers directly. Each has a copy on ``core_clk``, beside
the unit that uses it (PEAK_RATIO, AGREE_TOL and PEAK_FLOOR in the peak tests, BLEND_SHIFT in
the blend), which reloads every core cycle and has no reset. A write therefore reaches the core
one core cycle after the ring register takes it. A core reset leaves the copies following the
ring registers, and after a ring reset they hold the reset values from the first core cycle on,
well before the core leaves its own reset.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* Two requests to one register are served in ring order, each response carrying the value
  after its own access.
* A counter read in the same cycle as an increment returns the value before the increment; the
  increment is not lost.
* A core event and a ring reset in the same cycle: the reset wins and the counter reads 0.
* A ring write of PLL_CTRL.enable = 0 while the core is running holds the core as a lock loss
  does; the write's response comes at the usual time.

Clock and PLL
-------------

``core_clk`` is 44 x ``ref_clk`` from the PLL once PLL_CTRL.enable is set with mult 44. The
PLL raises ``lock`` 32 reference cycles after it is enabled, and the core clock starts once
``lock`` has passed a synchronizer on the PLL's clock. The core is held in reset for 8 more core
cycles. Clearing the enable bit stops the PLL, drops ``lock`` and holds the core as a core reset
does.

The ring reset pulls the PLL's enable pin low as soon as ``ring_rst_n`` falls, without waiting
for a clock edge, and mult takes its reset value on the second ring edge after that. The pin
stays low until two ring cycles after the ring reset's synchronizer has released. The PLL
therefore never sees mult change while it is enabled, whatever PLL_CTRL held at power-up or
after a scan shift.

In ``bypass`` and ``shift`` modes (``test_mode`` high) every domain runs on ``test_clk``, the PLL
enable pin is held low, and the core is held only by ``core_rst_n``. A ring reset in these modes
leaves the core running, and the counters miss the core events from the fall of ``ring_rst_n``
up to the second ``test_clk`` edge after it rises.

The memories are clocked only in cycles in which they are read or written, in ``func`` and in
``bypass`` alike. While ``test_se`` is high their clocks are held off, so shifting the scan chains
leaves every memory's contents as they were.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - ``lsi``, ``cand``
     - ``spo``
     - ``vec``
     - core and registers
   * - ``core_rst_n`` low, PLL disabled, or lock lost
     - ready falls from a ``fab_clk`` flop within 3 ``fab_clk`` edges and stays low until both
       sides are out of reset; words taken in that window belong to the dropped tile
     - the packet in progress is completed with zero beats and ``spo_tlast``; beats of it
       still queued are replaced by zeros
     - the record on offer is held until taken; records still queued are dropped
     - tiles in flight dropped, row-above table marked empty, input realigns at the next
       frame start; registers keep their values
   * - ``fab_rst_n`` low, for at least three ``fab_clk`` cycles
     - ready falls from a flop within 3 ``fab_clk`` edges, then the port registers and the
       FIFO's fabric side are reset
     - valid withdrawn from a flop at the third edge, packet abandoned
     - valid withdrawn at the third edge
     - the core drops the partial tile and realigns at the next frame start
   * - ``ring_rst_n`` low
     - as a core reset, since the PLL stops
     - as a core reset
     - as a core reset
     - every register to its reset value, counters to 0, PLL enable pin low at once; software
       must enable the PLL again
   * - malformed tile
     - as a core reset, with ready falling within 4 ``fab_clk`` edges of the malformed beat
       leaving the FIFO
     - as a core reset
     - as a core reset
     - as a core reset; RESTART_COUNT counts it

The ``spo`` and ``vec`` columns apply from the third
``fab_clk`` edge after the event, so a record or beat can still be offered at the first two. For
a PLL_CTRL write or a ring reset, the event is the ``ring_clk`` edge at which PLL_CTRL changes.

The fabric side counts the core as held for as long as the core reset itself lasts, which is
until 8 core cycles after the core clock has started, and not only while ``core_rst_n``, the
enable or ``lock`` is low. After power-up the core clock may stay stopped for a long time, and
until it runs, the core side of each FIFO holds whatever values its flops came up with. Every
port therefore stays closed after power-up until each FIFO has been flushed with the core clock
running.

A core reset alone never withdraws a valid on an output port. No port takes a transfer while
the logic behind it is in reset. After any reset, the first transfer that a port takes is
handled normally, including one in the first cycle after the reset ends.
