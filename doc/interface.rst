=====================================
Dayflower-BFW interface specification
=====================================

1 Top ports
===========

The engine is seen through four functional interfaces on the top: the snapshot
stream and the register ring on the west edge, the precoder read port on the east
edge, and the sample bus from the south edge to the north edge. Every top port is
registered in the top, and no output depends combinationally on an input. The
data formats are given in the specification (section 3) and the port timing
budgets in the integration notes (section 3).

The top's ports are listed in the table below.

==================  ===  =====  ======  ============  ============================================
Port                Dir  Width  Edge    Clock         Meaning
==================  ===  =====  ======  ============  ============================================
``clk``             in   1      west                  Core clock, 909 ps
``rst_n``           in   1      west    async         Core reset, active low
``ring_clk``        in   1      west                  Ring clock, 5 ns, asynchronous to ``clk``
``ring_rst_n``      in   1      west    async         Ring reset, active low
``snap_valid``      in   1      west    ``clk``       Snapshot valid
``snap_ready``      out  1      west    ``clk``       Snapshot ready, transfer when both are high
``snap_data``       in   192    west    ``clk``       Eight beams, 12-bit I and Q
``snap_slot``       in   6      west    ``clk``       User and subband slot
``snap_first``      in   1      west    ``clk``       First snapshot of the slot this interval
``snap_close``      in   1      west    ``clk``       Last snapshot of the interval
``ev_req_valid``    in   1      east    ``clk``       Precoder read request valid
``ev_req_ready``    out  1      east    ``clk``       Precoder read request ready
``ev_req_slot``     in   6      east    ``clk``       Slot to read
``ev_req_word``     in   3      east    ``clk``       Store word to read, 0 to 5
``ev_rsp_valid``    out  1      east    ``clk``       Read response valid
``ev_rsp_ready``    in   1      east    ``clk``       Read response ready
``ev_rsp_data``     out  128    east    ``clk``       Eigenvector store word
``ring_in_valid``   in   1      west    ``ring_clk``  Ring byte valid in
``ring_in_data``    in   8      west    ``ring_clk``  Ring byte in
``ring_out_valid``  out  1      west    ``ring_clk``  Ring byte valid out
``ring_out_data``   out  8      west    ``ring_clk``  Ring byte out
``sbus_in_data``    in   512    south   ``clk``       Sample bus in, bits 255:0 west column
``sbus_in_valid``   in   2      south   ``clk``       Sample valid in, bit 0 west column
``sbus_out_data``   out  512    north   ``clk``       Sample bus out, bits 255:0 west column
``sbus_out_valid``  out  2      north   ``clk``       Sample valid out, bit 0 west column
``scan_en``         in   1      west    both          Scan shift enable, test enable of every gate
``test_mode``       in   1      west    both          Test mode, held at 1 in shift
``scan_in``         in   70     west    both          Scan chain inputs
``scan_out``        out  70     west    both          Scan chain outputs
==================  ===  =====  ======  ============  ============================================

Scan chain bit 8t + c is chain c of tile t (t = 0 to 7 in dispatch numbering),
bits 64 to 68 are the top's core chains and bit 69 is its ring chain.

A testbench must drive the inputs away from the rising edge of their clock (the
committed benches drive them on the falling edge). ``sbus_in_valid`` enables the
data gate of the sample bus registers directly, so an input that changes at the
rising edge races the gated clock in simulation.


2 Snapshot port
===============

2.1 Transfer
------------

A snapshot is transferred at a rising edge of ``clk`` at which ``snap_valid`` and
``snap_ready`` are both high. The data, slot and flags are taken in that cycle.
The source may change or withdraw a snapshot while ``snap_ready`` is low.

``snap_ready`` is low unless the core holds a configuration received since its
last reset with the engine enabled. Two transfers with no core reset between
them are at least 36 cycles apart. A source that keeps ``snap_valid`` high gets a
transfer every 36 cycles unless one of the following holds ``snap_ready`` low:

* a closed interval that waits for the sides to swap (section 2.3),
* a disabled engine, a reset, or the configuration transfer after a core reset.

2.2 Sum and written mask
------------------------

The accumulator adds the snapshot's 36 products into the slot's matrix on its
side, saturating each value at the signed 32-bit limits. A saturation sets the
sticky overflow bit (``STATUS.overflow``). The snapshot overwrites the matrix
instead when either of these holds:

* the slot's bit in the side's written mask is clear, or
* ``snap_first`` is 1.

Either way the slot's mask bit is then set. A source that continues an interval
with ``snap_first`` = 0 after a core reset therefore starts a clean sum, and the
slot is decomposed at the next close.

2.3 Close and side swap
-----------------------

A snapshot with ``snap_close`` = 1 is accumulated into its own slot like any
other and closes the interval. The sides swap when both of these are done:

* the close snapshot's last write-back, and
* the dispatcher's sending of every marked slot of the other side.

The closed side then passes to the dispatcher, and the other side returns to the
accumulator with its written mask cleared. From the close transfer until the
swap ``snap_ready`` is low, so the next snapshot belongs to the new interval.
When the dispatcher has already sent the other side, ``snap_ready`` returns at
most 42 cycles after the close transfer, also after a core reset.

The dispatcher sends only the marked slots of the closed side. A slot that got no
snapshot in the interval is not decomposed and keeps its last eigenvectors.


3 Precoder read port
====================

3.1 Requests and responses
--------------------------

A request is transferred when ``ev_req_valid`` and ``ev_req_ready`` are both high,
with its slot and word. Every request gets exactly one response, and responses
come in request order. A response is transferred when ``ev_rsp_valid`` and
``ev_rsp_ready`` are both high. Once ``ev_rsp_valid`` is high it stays high with
the same data until the transfer. The port takes one request a cycle while it is
not held back.

The latency from request to response varies with Gram-Schmidt writes and with
response back-pressure, so the precoder relies on the order only.
``ev_req_ready`` is low while two requests wait in the port. A second request
waits only when the first is held back by a Gram-Schmidt write to its SRAM
(section 3.3) or by five responses in flight. ``ev_req_ready`` is also low
unless the core holds a configuration received since its last reset with the
engine enabled.

A response is transferred at the earliest 5 cycles after its request. A request
for word 6 or 7 enables no SRAM and gets a response of zeros, in order.

3.2 Side of a read
------------------

Every slot has one side bit, which names the side holding its latest complete
result. The Gram-Schmidt unit writes a new result to the other side of the slot
and flips the bit after the sixth word.

A request for word 0 samples the slot's side bit when it reads the SRAM. The
held side is kept for each slot separately, until that slot's next word-0
request, and requests for words 1 to 5 of the slot read it. After a core reset
every held side is 0. A precoder that reads words 0 to 5 of a slot in order
therefore gets the six words of one result, whichever results are written
meanwhile, unless two new results for that slot are written between its word-0
request and a later word. Each word is read from the held side as it stands at
the time of the read.

3.3 Priority
------------

Word w of a slot lies in eigenvector SRAM w div 2 (specification, section 7). In
a cycle in which the Gram-Schmidt unit writes an SRAM, a read of the same SRAM
waits. A precoder reading one SRAM every cycle can therefore never stall the
engine, and a result writes at most two words to each SRAM.


4 Sample bus
============

Each column carries its data and valid through six registers. The values at
``sbus_in`` in cycle t appear at ``sbus_out`` in cycle t + 6, as given in the
table below.

==========  ==================  ========================  ===========================
Column      Data                Valid                     Registers
==========  ==================  ========================  ===========================
West        bits 255:0          ``sbus_in_valid[0]``      entry, w0, w1, w2, w3, exit
East        bits 511:256        ``sbus_in_valid[1]``      entry, e0, e1, e2, e3, exit
==========  ==================  ========================  ===========================

Only the data of a cycle with valid high is carried. While valid is low the data
registers hold the last sample, so ``sbus_out_data`` is defined only while its
valid is high. Every sample either leaves exactly 6 cycles after it entered with
its data intact, or is dropped by a reset (section 9.4). There is no
back-pressure.


5 Register ring
===============

5.1 Frame
---------

The ring is a byte-wide daisy chain on ``ring_clk``. A frame is 7 consecutive
bytes with ``ring_in_valid`` high, laid out as in the table below.

=====  =========  ==================================================================
Byte   Bits       Content
=====  =========  ==================================================================
0      7:6        op: 01 write, 10 read, 00 response or pass, 11 not used
0      5:0        hop: number of nodes still to pass
1      7:0        Register address
2-5    7:0        Data, 32 bits, most significant byte first (byte 2 = bits 31:24)
6      0          Status, done
6      1          Status, error
6      7:2        0 from the node that executes the frame
=====  =========  ==================================================================

Frames may follow each other with no gap or with any gap. A node counts a frame
from the first byte with ``ring_in_valid`` high after a cycle with it low, or
after the seventh byte of the frame before. A frame that breaks off before its
seventh byte is a protocol error. The next valid byte starts a new frame, and
the bytes that the node forwards for the broken frame are not defined. A write
whose byte 5 has arrived has taken effect, and a broken write has no effect
otherwise.

5.2 Node
--------

The node passes every byte from ``ring_in`` to ``ring_out`` with a latency of
exactly 2 ``ring_clk`` cycles. A byte sampled at ``ring_in`` on edge k is on
``ring_out`` after edge k + 1, so the next node samples it on edge k + 2. The
node treats a frame by its command byte.

* op = 00: passed unchanged.
* op not 00 and hop not 0: passed with hop decremented and bytes 1 to 6
  unchanged.
* op = 01 or 10 and hop = 0: executed. The frame leaves with byte 0 = 0x00, the
  read data in bytes 2 to 5 for a read (the written data unchanged for a write),
  and a status byte of 0x01, or 0x03 when the access is refused.
* op = 11 and hop = 0: not executed. The frame leaves with byte 0 = 0x00, bytes
  1 to 5 unchanged and a status byte of 0x03.

A read returns the register as it stood when the address byte was in the node's
input register. A write takes effect on the edge after byte 5 was sampled. A
read is judged at its address byte and a write at its byte 5. An access is
refused, with nothing changed, in the cases below. A refused read returns zero
data.

* The address is above 0x0B.
* A write to ``ID``, ``STATUS`` or ``MBIST_RESULT``.
* A write of 1 to ``MBIST_CONTROL.start`` while ``quiet`` is 0, ``mbist_busy``
  is 1 or ``sram_busy`` is 1. A write of 0 is accepted and does nothing.
* A write to ``SRAM_COMMAND`` while ``quiet`` is 0, ``mbist_busy`` is 1 or
  ``sram_busy`` is 1, or while ``SRAM_ADDRESS.index`` is above 10.
* A write to ``SRAM_ADDRESS`` or ``SRAM_DATA0`` to ``SRAM_DATA3`` while
  ``sram_busy`` is 1.

A frame that returns to the ring master with done = 0 reached no node.

5.3 Register map
----------------

The node holds the registers listed in the table below. Every register is 32
bits wide. Bits not named read as 0 and are ignored on write. The reset value is
the one taken at a ring reset.

=======  =================  ======  ============  ==============================================
Address  Register           Access  Reset         Fields
=======  =================  ======  ============  ==============================================
0x00     ``ID``             RO      0x42465701    [31:0] constant
0x01     ``CONTROL``        RW      0x0000FF00    [0] engine_enable, [15:8] tile_enable
0x02     ``STATUS``         RO      see below     [7:0] status bits, below
0x03     ``CLEAR``          WO      reads 0       [0] write 1 to clear overflow
0x04     ``MBIST_CONTROL``  WO      reads 0       [0] write 1 to start MBIST (section 7)
0x05     ``MBIST_RESULT``   RO      (core)        [10:0] fail, bit i for SRAM i
0x06     ``SRAM_ADDRESS``   RW      0x00000000    [7:0] word address, [11:8] SRAM index 0 to 10
0x07     ``SRAM_COMMAND``   RW      0x00000000    [0] 1 write, 0 read. A write starts an access
0x08     ``SRAM_DATA0``     RW      0x00000000    [31:0] SRAM word bits 31:0
0x09     ``SRAM_DATA1``     RW      0x00000000    [31:0] SRAM word bits 63:32
0x0A     ``SRAM_DATA2``     RW      0x00000000    [31:0] SRAM word bits 95:64
0x0B     ``SRAM_DATA3``     RW      0x00000000    [31:0] SRAM word bits 127:96
=======  =================  ======  ============  ==============================================

``engine_enable`` lets the snapshot and precoder ports raise ready, and bit t of
``tile_enable`` lets the dispatcher use tile t. The SRAM index is the one of the
specification (section 7). ``SRAM_COMMAND`` reads back the kind of the last
accepted access. A ring SRAM read fills ``SRAM_DATA0`` to ``SRAM_DATA3`` and a
write takes the word from them.

The bits of ``STATUS`` are listed in the table below. Bits marked core are core
state brought over by synchronizers. A ring reset does not change them, and a
core reset clears them. The others are formed in the node.

=====  ===============  ======  ===================================================================
Bit    Field            Source  Set while
=====  ===============  ======  ===================================================================
0      ``quiet``        both    The core reports quiet, ``CONTROL.engine_enable`` is 0 and
                                ``cfg_busy`` is 0 (section 7)
1      ``overflow``     core    A sum has saturated since the last clear
2      ``mbist_done``   core    The last MBIST run has finished
3      ``mbist_fail``   core    The OR of ``MBIST_RESULT``
4      ``sram_busy``    node    An accepted ring SRAM access has not finished. A read fills the data
                                registers before the bit clears
5      ``cfg_valid``    core    The core holds a configuration received since its last reset
6      ``mbist_busy``   both    An MBIST start is on its way to the core, or MBIST runs
7      ``cfg_busy``     both    A configuration transfer is under way, or ``cfg_valid`` is 0
=====  ===============  ======  ===================================================================

A configured engine that is disabled and idle therefore reads ``STATUS`` =
0x21, and 0x25 after a passing MBIST run.

5.4 Configuration transfer
--------------------------

The configuration is ``CONTROL`` (engine enable and tile enable mask). Every
accepted write to ``CONTROL`` transfers the whole configuration to the core as one
word, so both fields take effect in the same core cycle. The core's copy takes
the new value about 8 ns after the write, and ``cfg_busy`` falls on the eighth
``ring_clk`` edge after the one that samples byte 5 of the write. The node also
sends ``CONTROL`` by itself whenever the synchronized ``cfg_valid`` is 0, which
is how the core gets its configuration after a core reset. The core's ``cfg_valid`` is set by the first transfer after
a core reset. The dispatcher sends only to tiles enabled in the mask, and a
matrix already sent to a tile is completed and its result written.

With the engine disabled the ready outputs fall, while every snapshot,
matrix and result already accepted is completed. With no tile enabled, marked
slots wait, and the next close holds ``snap_ready`` low until a tile is enabled.


6 Tile ports
============

6.1 Ports
---------

Every tile port is registered inside the tile, with input flops right after the
pin and output flops right before it. The interface edge is the west edge in R0
and faces the spine in both columns. The tile's ports are listed in the table
below.

==================  ===  =====  =========  ==================================================
Port                Dir  Width  Edge       Meaning
==================  ===  =====  =========  ==================================================
``clk``             in   1      interface  Core clock, 909 ps
``rst_n``           in   1      interface  Synchronous reset, active low, registered once more
``mx_valid``        in   1      interface  Matrix word valid
``mx_ready``        out  1      interface  Tile free, can take one whole matrix
``mx_data``         in   128    interface  Matrix word
``mx_last``         in   1      interface  Word 15 of the matrix
``mx_slot``         in   6      interface  Slot of the matrix, held for all 16 words
``res_valid``       out  1      interface  Result word valid
``res_ready``       in   1      interface  Grant from the collector, send the whole result
``res_data``        out  64     interface  Result word
``res_last``        out  1      interface  Word 15 of the result
``res_slot``        out  6      interface  Slot of the result
``sbus_in_data``    in   256    south      Sample bus in
``sbus_in_valid``   in   1      south      Sample valid in
``sbus_out_data``   out  256    north      Sample bus out, one register after the input
``sbus_out_valid``  out  1      north      Sample valid out
``scan_en``         in   1      interface  Scan shift enable, test enable of every gate
``test_mode``       in   1      interface  Test mode, held at 1 in shift
``scan_in``         in   8      interface  Scan chain inputs
``scan_out``        out  8      interface  Scan chain outputs, stitched by the flow
==================  ===  =====  =========  ==================================================

6.2 Matrix link
---------------

The matrix link has no per-word handshake. At the top it passes the link stage
of the tile's row, which registers ``mx_valid``, ``mx_data``, ``mx_last`` and
``mx_slot`` on their way to the tile and ``mx_ready`` on its way back, so the
dispatcher sees ``mx_ready`` two cycles after the tile's pin (specification,
section 5.2). When the dispatcher sees ``mx_ready`` high and its own sent flag
for the tile clear, it sends the 16 words of one matrix on 16 consecutive cycles
with ``mx_valid`` high, ``mx_last`` on word 15 and ``mx_slot`` constant. It sets
the sent flag when it chooses the tile and clears it when it sees ``mx_ready``
low, so a tile counts as free only when ``mx_ready`` is high and the flag is
clear. The timing at the tile's pins is given in the table below, with word 0 at
the pins in cycle t.

==================  ========================================================
Signal              Cycles
==================  ========================================================
``mx_valid``        high in t to t + 15, low before and after
``mx_data``         word k in t + k
``mx_last``         high in t + 15 only
``mx_slot``         the matrix's slot in t to t + 15
``mx_ready``        high in t, low at the latest from t + 2
==================  ========================================================

``mx_ready`` falls only after a word 0 or during a reset. It rises again only when
the tile is idle, in the cycle after the last word of its result is at the pins.
With the result granted at once, that is cycle t + 2,249 (specification,
section 4.8). Word 0 of the tile's next matrix is at its pins at the earliest 6
cycles after ``mx_ready`` rises, and exactly 6 cycles after when a marked slot
waits, the dispatcher is sending no other matrix and no lower-numbered enabled
tile is free. Words with ``mx_valid`` low are ignored.

The west and east tile of a row share the stage's ``mx_data``, ``mx_last`` and
``mx_slot``. Only one tile of a row has ``mx_valid`` high in any cycle, and the
other tile ignores the words.

6.3 Result link
---------------

The result link has no per-word handshake either. The collector raises
``res_ready`` to one tile at a time, the tile at the head of its dispatch-order
queue, and keeps it high until it sees that tile's first ``res_valid``. When the
tile has a result and sees ``res_ready`` high through its input register, it sends
the 16 words on 16 consecutive cycles with ``res_valid`` high, ``res_last`` on word
15 and ``res_slot`` equal to the matrix's ``mx_slot``. The collector takes a word
every cycle. With ``res_ready`` at the pins from cycle c, word 0 leaves in cycle
c + 2, or in cycle W + 3 (specification, section 4.8) if that is later. Once
started, a result is sent whole whatever ``res_ready`` does, and each result is
sent exactly once.

6.4 Sample bus in the tile
--------------------------

``sbus_out_data`` and ``sbus_out_valid`` are ``sbus_in_data`` and
``sbus_in_valid`` through exactly one register. The valid flop runs on the free
clock, and the 256 data flops sit behind a clock gate enabled by the input valid,
so the data holds the last sample while valid is low.


7 Quiet and test access
=======================

MBIST and ring access to the SRAMs need every functional user of the SRAMs to be
stopped. The core reports quiet when all of the following hold:

* it holds a configuration received since its last reset, with the engine
  disabled,
* the accumulator's read-modify-write pipeline is empty,
* no marked slot of the closed side is left to dispatch and no matrix link
  transfer is running, with no word in a link stage,
* the collector is not taking a result, its word register is empty, and all
  eight tiles are idle, with ``mx_ready`` high in the link stages' registers,
  whether enabled or not,
* the Gram-Schmidt unit is idle and its last eigenvector write is done,
* the precoder port has no request or response in flight.

The ring node takes quiet as the core's synchronized bit, and as not quiet while
its own ``CONTROL.engine_enable`` is 1 or ``cfg_busy`` is 1.
A configuration write that enables the engine is therefore never overtaken by a
test command. The engine cannot leave quiet by itself, because with the engine
disabled no port accepts new work.

A write of 1 to ``MBIST_CONTROL.start`` or any write to ``SRAM_COMMAND`` is
accepted only while the node sees quiet, no MBIST run is in progress and
``sram_busy`` is clear. Otherwise it is refused with the error bit, and nothing
happens. A ``CONTROL`` write while MBIST runs or ``sram_busy`` is set is accepted,
and the core keeps the engine disabled until the test access has ended.

The core checks quiet again before it starts MBIST or an SRAM access. MBIST
clears ``mbist_done`` and ``MBIST_RESULT`` when it starts and sets
``mbist_done`` 2,564 ``clk`` cycles later, with ``MBIST_RESULT`` holding the
failing SRAMs. It runs March C-
({up w0} {up r0,w1} {up r1,w0} {down r0,w1} {down r1,w0} {up r0}) on all 11 SRAMs
in parallel, with 0 the all-zeros word and 1 the all-ones word, and leaves every
SRAM holding zeros. The written masks and side bits are not changed. After MBIST
every eigenvector word therefore reads as zeros until its slot's next result,
and a sum still open on the accumulator's side continues from zero. A ring SRAM
write changes only the word it writes, and a sum open in that slot is restarted
with ``snap_first`` = 1 to avoid mixing the written word into it.


8 Meeting requests
==================

Wherever two requests can meet on one address or resource, the outcome, or the
freedom of order, is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - Two snapshots to one slot, back to back
     - The second adds to the sum of the first exactly as if the first had been
       written back. It is accepted 36 cycles after the first, like any other.
   * - Snapshot with ``snap_first`` = 1 to a slot whose mask bit is set
     - The sum restarts from this snapshot. The bit stays set.
   * - Snapshot with ``snap_first`` = 0 to a slot whose mask bit is clear
     - The snapshot overwrites the matrix and sets the bit.
   * - Close while the dispatcher still sends the other side
     - The close is accepted. ``snap_ready`` stays low until the dispatcher has
       finished, then the sides swap.
   * - Close on slot 0 with every tile free
     - The dispatcher reads the closed side only after the close snapshot's last
       write-back, so slot 0 is sent with that snapshot included.
   * - Accumulator and dispatcher on the covariance store
     - Never on the same side.
   * - Dispatcher with two or more free tiles
     - The lowest-numbered free tile enabled in the mask gets the matrix.
   * - Results of several tiles
     - Granted in dispatch order, so results for one slot are written in
       dispatch order and the newer result is always written last.
   * - Gram-Schmidt write and precoder read on one eigenvector SRAM
     - The write goes first and the read waits.
   * - Word-0 request while the slot's side bit flips
     - The request gets either the previous result or the new one, each
       complete. Which one is free.
   * - Ring ``SRAM_COMMAND`` or MBIST start during traffic
     - Refused with the error bit unless the engine is quiet. Nothing happens.
   * - ``CONTROL`` write during traffic
     - Takes effect in a core cycle of its own. Transfers already accepted at
       the ports complete. Its order against port traffic is free.
   * - Two ``CONTROL`` writes in quick succession
     - The core ends with the later value. The earlier may never take effect.
   * - ``CONTROL`` write during the transfer after a core reset
     - The core ends with the latest ``CONTROL`` value.
   * - ``CONTROL`` enable write while MBIST or an SRAM access runs
     - Accepted. The engine stays disabled until the test access has ended,
       and then takes the written value.
   * - Tile disabled in the mask while the dispatcher chooses
     - The matrix goes to the tile chosen under the old or the new mask, which is
       free. A matrix sent is always completed.
   * - ``CLEAR.overflow`` and a new saturation in the same core cycle
     - The overflow bit stays set.
   * - MBIST run and a core reset
     - A running MBIST is stopped, and ``mbist_done`` and ``MBIST_RESULT`` read 0.
       A start that the core has not yet taken is carried out once the core is
       quiet again after the reset. Whether a start that meets the reset has
       been taken is free.
   * - Ring SRAM access and a core reset
     - An access that the core has not finished is carried out again, with the
       same address and data, once the core is quiet after the reset. A write
       carried out twice writes the same word. ``sram_busy`` stays set until the
       access is done.


9 Resets
========

9.1 Core reset alone
--------------------

``rst_n`` must be held low for at least 16 ``clk`` cycles with ``clk`` running.
The reset passes a two-flop synchronizer and one register for each partition,
so the top's flops are reset from the fourth rising edge of ``clk`` after
``rst_n`` falls and are out of reset from the fourth rising edge after it rises
(one edge later when the change falls inside the first flop's setup window). The
tiles and the sample bus registers follow one cycle later. A core reset alone
has the following effects.

* Every snapshot, matrix and result in flight is discarded.
* Both written masks are cleared and the accumulator takes side 0.
* Every side bit of the eigenvector store is cleared. The contents of every
  SRAM are kept, and the slot of a snapshot that the reset cut may hold part of
  its sum, but after a core reset a slot's eigenvectors are defined again only
  once its next result has been written.
* The overflow bit and the MBIST results are cleared. A running MBIST is
  stopped, and a ring SRAM access is carried out again afterwards (section 8).
* The ring registers keep their values and the ring keeps passing frames.
  ``STATUS.cfg_valid`` and ``STATUS.quiet`` read 0 until the core holds its
  configuration again, which the node sends by itself (section 5.4).

While the core is in reset ``snap_ready``, ``ev_req_ready``, ``ev_rsp_valid`` and
``sbus_out_valid`` are low. After the reset ``u_cdc`` transfers the whole
configuration to the core before any core port raises ready. If the ring is in
reset at that time, the transfer waits for it and then carries the defaults.

9.2 Ring reset alone
--------------------

``ring_rst_n`` must be held low for at least 8 ``ring_clk`` cycles with
``ring_clk`` running. It passes a two-flop synchronizer like the core reset, so
the node takes bytes from the third rising edge of ``ring_clk`` after
``ring_rst_n`` rises. The ring master must hold ``ring_in_valid`` low from the
assertion of ``ring_rst_n`` until that edge. A ring reset alone has the following
effects.

* Every ring register returns to its reset value, so ``CONTROL`` reads as
  disabled with all tiles enabled. Nothing is transferred to the core.
* The core keeps its configuration and its traffic until the ring writes
  ``CONTROL`` again.
* A frame in the node is lost and ``ring_out_valid`` is low during the reset.
* An SRAM access or MBIST run already handed to the core completes there. A read
  result is dropped, and the MBIST results stay readable.

9.3 Tile reset
--------------

A tile's ``rst_n`` must be held low for at least 4 cycles. ``mx_ready``,
``res_valid`` and ``sbus_out_valid`` are low from the second cycle after ``rst_n``
falls at the pin. ``mx_ready`` rises at the earliest in the second cycle after
``rst_n`` rises. Every matrix and result in the tile is discarded, including a
matrix whose word 0 arrives while ``mx_ready`` still shows high after ``rst_n``
has fallen, and a result cut by the reset is not resent. At the top the
dispatcher, the link stages and the collector are themselves in reset at those
times.

9.4 Sample bus and reset
------------------------

A sample presented while any register of its column is in reset is dropped, and
``sbus_out_valid`` is low while the exit register is in reset. The entry and exit
registers leave reset on the same edge as the tiles, so every sample presented
from the cycle in which the entry register leaves reset passes all six
registers.

9.5 First cycle after a reset
-----------------------------

An access in the first cycle after each reset has the outcome given in the table
below.

=====================  ====================================================================
Port                   Outcome of an access in the first cycle after the reset ends
=====================  ====================================================================
``snap_``              Waits for ``snap_ready``, which rises after the configuration
                       transfer when the engine is enabled. The first snapshot then
                       overwrites its slot, because every mask bit is clear.
``ev_``                Waits for ``ev_req_ready`` in the same way. A word-0 request
                       then reads side 0.
``sbus_``              Passes when presented in or after the cycle in which the entry
                       register leaves reset.
``ring_``              A frame whose byte 0 is sampled on the third rising edge of
                       ``ring_clk`` after ``ring_rst_n`` rises, the first edge on which
                       the node is out of reset, is executed.
``mx_`` (tile)         Word 0 offered in the first cycle with ``mx_ready`` high is taken.
``res_`` (tile)        The tile sends nothing until it has a result.
=====================  ====================================================================
