.. ----------------------------------------------------------------------
.. interface.rst   Ottawa-STK ports, formats, protocol and registers
.. ----------------------------------------------------------------------

=====================================
Ottawa-STK interface specification
=====================================

Ottawa-STK is the stack-trunk block of a stackable Ethernet switch chip. It
takes cells from the switch core, numbers them per destination stream and
sends them over two links of two lanes each. It receives the peer's cells on
the same four lanes, puts them back in sequence per stream and hands them to
the switch core. This document gives everything that can be seen at the ports
and registers. The block is verified against it.

This issue of the specification describes release 1.5. Release 1.1 changed
the receive rules of sections 7.1 and 7.2, marked where they apply, and the
revision field of the ``ID`` register. Releases 1.4 and 1.5 changed sections
4.3, 7.1, 7.2, 8.2 and 8.3. The lane word formats are those of release 1.0,
so ends of releases 1.0 and 1.1 can form a trunk (section 7.1).

1. Ports
========

The top module is ``ottawa_stk`` with one parameter, ``NUM_STREAMS``
(default 64, one of 8, 16, 32 or 64). All ports are listed below. Directions
are seen from the block.

.. table:: Ports

   ===================== ====== ======= ================ ===================================
   Port                  Dir    Width   Clock            Function
   ===================== ====== ======= ================ ===================================
   ``core_clk``          in     1                        core clock, 1.475 GHz
   ``core_rst_n``        in     1       async            core reset, active low
   ``cell_in_valid``     in     1       ``core_clk``     transmit cell offered
   ``cell_in_ready``     out    1       ``core_clk``     transmit cell taken
   ``cell_in_data``      in     576     ``core_clk``     transmit cell
   ``cell_out_valid``    out    1       ``core_clk``     receive cell offered
   ``cell_out_ready``    in     1       ``core_clk``     receive cell taken
   ``cell_out_data``     out    576     ``core_clk``     receive cell
   ``rx_clkN``           in     1                        lane N receive clock, 830.08 MHz
   ``rx_rst_nN``         in     1       async            lane N reset, active low
   ``laneN_rx_valid``    in     1       ``rx_clkN``      lane N word present
   ``laneN_rx_data``     in     64      ``rx_clkN``      lane N word
   ``tx_clk``            in     1                        transmit clock, 830.08 MHz
   ``tx_rst_n``          in     1       async            transmit reset, active low
   ``laneN_tx_valid``    out    1       ``tx_clk``       lane N word present
   ``laneN_tx_data``     out    64      ``tx_clk``       lane N word
   ``reg_req``           in     1       async            register request
   ``reg_write``         in     1       async            1 for a write
   ``reg_addr``          in     16      async            byte address
   ``reg_wdata``         in     32      async            write data
   ``reg_ack``           out    1       ``core_clk``     register acknowledge
   ``reg_rdata``         out    32      ``core_clk``     read data
   ``scan_en``           in     1                        scan shift enable
   ``scan_in``           in     21                       scan chain inputs
   ``scan_out``          out    21                       scan chain outputs
   ===================== ====== ======= ================ ===================================

N runs from 0 to 3. Link 0 uses lanes 0 and 1, and link 1 uses lanes 2 and 3.
The lower-numbered lane of a link is its first lane. In functional mode
``scan_en`` is 0.

2. Clocks and resets
====================

The six clocks are asynchronous to each other. Every reset input is asserted
and released asynchronously. Inside the block each reset passes a two-stage
synchronizer in its own domain, so a clock must run while its reset is
asserted. Each reset acts in its own domain within four cycles of its own
clock after its pin changes: three in the block, and one more where the first
stage resolves late. An effect in another domain follows through that
domain's synchronizer, up to four cycles of its clock later. The effects
below, and every statement that something holds during a reset, start that
late. A lane clock may stop. Its link then hunts (section 7.1, item 5), and
``rx_rst_nN`` must be asserted once the clock runs again.

.. table:: Effect of each reset alone

   ================= ============== ===================================================================
   Reset             Minimum length Effect
   ================= ============== ===================================================================
   ``core_rst_n``    20 ns          clears all core-domain state, empties every two-clock FIFO, holds
                                    ``cell_in_ready``, ``cell_out_valid`` low and delays ``reg_ack``;
                                    after release the block restarts the trunk (section 9)
   ``rx_rst_nN``     20 ns          empties lane N's elastic buffer; the link of lane N leaves service
                                    until its lanes realign and the peer's markers qualify again
   ``tx_rst_n``      20 ns          empties all four lane FIFOs and drives ``laneN_tx_valid`` low; both
                                    links leave service until their views qualify again (section 7.2),
                                    and each framer starts with a marker when the reset ends
   ================= ============== ===================================================================

The minimum length covers the two-stage synchronizer in the reset's own
domain, the transfer of the FIFO side reset into the other domain through a
second synchronizer (three cycles of the slower clock, 3.6 ns), and margin for
a stopped pipeline stage. 20 ns is 16.6 periods of the 1204.7 ps clocks and
29.5 periods of ``core_clk``.

Each two-clock FIFO is reset as one unit. While either side's reset is
asserted, both pointers and both pointer synchronizers are held at zero, and
the write side discards words. A link is out of service until both sides of
all its FIFOs are out of reset. No port accepts a transfer while the logic
behind it is in reset: ``cell_in_ready`` is low during ``core_rst_n`` and until
the restart opens the trunk, and ``cell_out_valid`` until the block accepts
(section 9), and lane words arriving during ``core_rst_n`` or ``rx_rst_nN`` are
discarded.

The register handshake is not cleared by ``core_rst_n`` (section 10.1).

3. Cell format
==============

A cell is 576 bits. Bits 575 to 512 are the header and bits 511 to 0 the
payload. The block reads two header fields and passes all other bits
unchanged.

.. table:: Header fields

   ============ ============= ==========================================================
   Field        Cell bits     Meaning
   ============ ============= ==========================================================
   ``stream``   517 to 512    destination module on transmit, source stream on receive
   ``sequence`` 540 to 520    per-stream sequence number, written by the stamper
   ============ ============= ==========================================================

The stream index used inside the block is the low log2(``NUM_STREAMS``) bits
of ``stream``. The stamper overwrites ``sequence`` and leaves every other bit
of the transmitted cell as it was received. A received cell is delivered with
its 576 bits exactly as the peer sent them.

4. Transmit path
================

4.1 Input and stamping
----------------------

A cell is taken in each cycle in which ``cell_in_valid`` and ``cell_in_ready``
are both high. ``cell_in_ready`` does not depend on ``cell_in_valid`` in the
same cycle. The bus can take one cell per cycle while the stages behind it
have room. ``cell_in_ready`` is low while the trunk is not open (section 9).

Each accepted cell of stream ``s`` gets the stream's next sequence number,
which starts at 0 after every restart and increases by one per cell, modulo
2^21. A cell is admitted only while its stream has fewer than 16 cells in
flight, where the in-flight count is cells stamped minus the peer's freed
count for the stream, both modulo 32 (section 8.2). A cell that is not admitted
waits at the head of the input and stops the bus, so a stream at its limit
holds back the cells behind it. Cells leave the stamper in the order they were
taken.

The window is also used in full. While the trunk is open, a cell waiting at
the head of the input whose stream has fewer than 16 cells in flight is
admitted, as long as the stages behind the input have room. This holds for
every stream and at every value of the stamped count modulo 32. The admission
can come some cycles after the token record that lowered the count, and no
bound is set on that delay. A stream whose cells are offered without a break
and whose peer frees them slowly therefore reaches exactly 16 cells in flight.

4.2 Sprayer and links
---------------------

The sprayer hands each cell to the next link in round-robin order that is in
service and holds peer credit (section 8.1). It waits for that link's framer
to take the cell. A link that is not in service or lacks credit is passed
over. With no link in service, cells wait in the sprayer. The order of cells
of one stream on one link is their stamp order, except for a cell moved after
a transmit reset (section 4.3).

4.3 Framer
----------

Each link has a framer. It writes a ten-word frame (section 6) two words per
core cycle, even words to the link's first lane and odd words to its second
lane, into the lane FIFOs. When it has no cell it writes an idle frame, but
only when no cell is ready and a lane FIFO holds six words or fewer by the
core side's count, which lags the reads by up to three cycles. A new cell
therefore waits behind about four to six queued words. The sent, consumed and
token fields are taken from the state of the cycle in which the frame's
control word is formed, and the marker fields from the cycle before.

A cell that a framer holds counts as sent for the credit decision. When a lane
FIFO of the link enters reset, the framer abandons the frame in progress,
which stays in the sent count, keeps its held cell, and starts with a marker
after the reset. The peer may then have lost its lock on the link's words, so
the held cell is not sent on the link until it is in service again (section
7.2). The sprayer moves such a cell to the other link as soon as that link is
in service, holds credit and its framer holds no cell, and it hands that
framer no cell from the stamper before the move. The held cell thus leaves on
whichever link can first take it, after the cell that the framer of that link
held itself and ahead of every cell handed out after the reset, and a transmit
reset loses only the frames in progress and the words in the lane FIFOs,
whatever the order in which the links return to service. A moved cell leaves
the credit count of its first link and enters that of the second. While a
framer holds a cell this way no idle frame carries a position record (section
8.3). Sent counts are kept through a transmit reset and a restart.

Every ``MARKER_INTERVAL`` frames the framer writes one marker word into both
lanes of the link at the same position, and it writes a marker first after
``tx_rst_n`` or ``core_rst_n`` ends. The lane word stream of each lane is
therefore a marker followed by 5 x ``MARKER_INTERVAL`` frame words, repeated.
A new value ends the running interval at the first frame boundary at which it
holds at least that many frames.

4.4 Lane FIFO and lane outputs
------------------------------

Each lane has an eight-word FIFO written in ``core_clk`` and read in
``tx_clk``. ``laneN_tx_valid`` and ``laneN_tx_data`` are registers in
``tx_clk``. A word is sent in each ``tx_clk`` cycle in which the FIFO holds
one, so in normal operation ``laneN_tx_valid`` stays high. The peer takes a
word in every ``rx_clk`` cycle with valid high. The lane between the two
blocks must pass the words on in the same way, without valid-low cycles while
it runs: two or more valid-low or missing cycles just before a marker spoil
that marker's slot at the receiver (section 7.1, item 3).

5. Lane and frame timing
========================

One lane carries one 64-bit word per 1204.7 ps. A frame occupies five words on
each lane of its link, which is 6.02 ns or 8.88 core cycles. With two links
the trunk carries one cell per 4.44 core cycles before markers, and
4.44 x (5M + 1) / 5M with one marker per M frames (4.456 at the reset value
64).

6. Lane word formats
====================

6.1 Frame
---------

A frame has ten 64-bit words, w0 to w9. The first lane of the link carries
w0, w2, w4, w6 and w8 and the second lane w1, w3, w5, w7 and w9, so that w0
and w1 are at the same position on the two lanes.

.. table:: Frame words

   ======= ============================== ======================================
   Word    Cell frame                     Idle frame
   ======= ============================== ======================================
   w0      control (63:32), CRC (31:0)    control (63:32), CRC (31:0)
   w1      cell bits 575 to 512 (header)  position record
   w2..w9  cell bits 64k+63 to 64k for    zero
           k = 0 to 7 in w(k+2)
   ======= ============================== ======================================

The CRC is CRC-32 with polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no
bit reflection and no final inversion, over the 608 bits w0[63:32], w1, w2,
..., w9, each word taken from bit 63 down to bit 0. A frame whose CRC does not
match, or whose kind is neither cell nor idle, is dropped and counted in
``CRC_ERRORS`` of its link.

.. table:: Control word, w0 bits 63 to 32

   ======== ============ ==========================================================
   Bits     Field        Meaning
   ======== ============ ==========================================================
   63:60    kind         4'h5 cell frame, 4'hA idle frame
   59:52    sent         cell frames sent on this link, modulo 256, this one included
   51:44    consumed     cell frames of the peer consumed on this link, modulo 256
   43:38    token stream stream of the token record
   37:33    token freed  that stream's freed count, modulo 32
   32       accept       sender accepts cells of its epoch (section 9)
   ======== ============ ==========================================================

.. table:: Position record, w1 of an idle frame

   ======== ============ ==========================================================
   Bits     Field        Meaning
   ======== ============ ==========================================================
   63       present      1 when the record holds a stream
   5:0      stream       stream of the record
   28:8     next         the sequence number that follows the stream's last
                         cell handed to a framer
   others   zero
   ======== ============ ==========================================================

6.2 Marker
----------

.. table:: Marker word

   ======== ============ ==========================================================
   Bits     Field        Meaning
   ======== ============ ==========================================================
   63:56    code         8'hC5
   55:54    lane         sender's lane number, 0 to 3
   53       aligned      sender's receive side of this link is aligned
   52       restarting   sender is restarting (section 9)
   51:44    epoch        sender's epoch, 0 while none is chosen
   43       accept       sender accepts cells of its epoch (section 9)
   42:8     zero
   7:0      CRC-8        polynomial 0x07, initial 0x00, over bits 63:8 from bit 63 down
   ======== ============ ==========================================================

A good marker has code 8'hC5, a matching CRC-8, and a lane number whose low
bit equals the receiving lane's position in its link (0 for the first lane).

7. Receive path
===============

7.1 Elastic buffer, lock and deskew
-----------------------------------

Each lane's valid words are written into its elastic buffer in ``rx_clkN``
and read in ``core_clk``. The buffer holds 64 words, enough for 32 words of
lane skew. A word arriving when the buffer is full is discarded.

A link aligns its lanes in this sequence:

1. Each lane hunts for a good marker, discarding the words before it.
2. A lane that has found one holds. When both lanes hold, the two markers are
   taken as the same position and the lanes are read in pairs from then on.
   If the leading lane's buffer fills to H + 2 words before the other lane
   finds its marker, both lanes hunt again, with H = min(48, (5M + 1) / 2) for
   an interval of M frames, and the lane that held discards the words in its
   buffer. They follow its marker by fewer words than the marker spacing, so
   none of them is a marker, and the lane hunts from the newest word on. The
   two words cover the read of the other lane's marker. Markers alone cannot
   resolve a skew of half the marker spacing, so the skew tolerance is 32
   words or H - 1 words, whichever is smaller (32 words for M of 13 or more).
3. The position 5 x ``MARKER_INTERVAL`` words after a marker is the next marker
   slot. The word pairs between slots form frames of five pairs each, which are
   checked from the lock on. A marker slot is good when at least one lane shows
   a good marker at it (both lanes while the link is not yet aligned), the
   first lane's word there is not a control word (kind 4'h5 or 4'hA in bits
   63:60), the frame that ends at the slot (the five pairs before it) passed
   its check (section 7.3), and the slot's pair was read no more than 4 core
   cycles after that frame's last pair. The link
   is aligned once two consecutive marker slots after the lock, with no slot
   between them, are good, which is at the third marker.
4. A locked link hunts again after two consecutive marker slots that are not
   good, or after eight consecutive frames that fail their CRC or kind.
5. A locked link also hunts again when no marker slot has been good for
   20 x ``MARKER_INTERVAL`` core cycles, counted from the lock or from the
   last good slot. At the reset value this is
   1280 cycles (868 ns), a little over two marker intervals of 387 ns, so
   item 4 acts first while words arrive, and this rule acts when the words of
   either lane stop and no marker slot passes. For every allowed interval the
   limit lies between two and three marker intervals.

A change of ``MARKER_INTERVAL`` takes effect at the next frame boundary. It can
make a locked link hunt once by item 5, because the markers sent at the old
spacing may lie further apart than the new limit.

Frames that a lock checks are counted and used as at any time: a frame that
fails is counted in ``CRC_ERRORS`` of its link, also during a false lock, and
the cell of a frame that passes is delivered. A reset of one lane of a link
empties its elastic buffer and makes the link hunt.

``MARKER_INTERVAL`` must be equal at both ends of a link. A single bit error in
a marker or frame never takes the link out of alignment, because it spoils at
most one slot.

The conditions on the frame before the slot in item 3 are new in release 1.1.
The payload of a cell is free, so any pair of its words at the same position
on the two lanes can read as good markers, and a hunt can lock on them. A lock
on any position other than the sender's marker never aligns. The five pairs
before each of its slots are then not one of the sender's frames, except where
the slot falls on the first pair of a frame, whose control word never reads as
a marker. The frame therefore fails its check, the slot is not good, and the
link hunts again at the second slot after the lock at the latest. A lock in
which one lane holds on the sender's marker and the other on a cell word can
pass frames whose words on the second lane repeat, as idle frames with equal
position records do, but its slots show a marker on one lane only, which does
not count before the link is aligned. While the link is not aligned its
markers show aligned 0, so the peer takes the link out of service (section
7.2) and sends only idle frames on it, and no word of an idle frame reads as a
good marker. The next hunt then locks on the sender's markers. A stop that
drops the words just before a slot would shift the slot onto a later pair of
the next frame, past a frame that passed. While the lanes run, pairs are read
one or two core cycles apart, a gap of one lane word gives three or four, and
a gap of two words or more gives five or more, so such a stop shows as a pause
before the slot, and the slot is not good either. A drop of the marker pair
alone moves the slot onto the first pair of a frame, where the first lane's
control word keeps the slot from counting even when the header on the second
lane reads as a marker. The pause condition holds for a core clock above 1.383
GHz, at which three lane words still take more than 4 core cycles. Cells of
the peer that carry marker words can therefore never align a hunting link, and
never change a locked link's view, which takes its fields only at good slots.

A single bit error spoils at most one slot. Two slots in a row can now also be
spoiled by errors in the last frames of two consecutive intervals, or by such
an error and both markers of the next slot, so an aligned link can hunt on
two bit errors where release 1.0 needed four. At a bit error rate of 10^-12
on each lane and the reset value of ``MARKER_INTERVAL``, errors in the last
frames of two consecutive intervals come about once in 30,000 years.

A link that starts to hunt while the peer still sends cells on it, and whose
other direction runs, is aligned again within 7 marker intervals, twice the
lane delay and 150 ns of the start of the hunt. At the reset value that is
2.86 us plus twice the lane delay. The peer's view takes aligned 0 within two
intervals and the lane delay, its last cell frame on the link begins to arrive
within the lane delay and 150 ns after that, a lock on that frame ends at the
second slot after it, and the hunt that follows aligns on the third marker it
finds. The 150 ns covers the peer's receive buffer and view (up to 32 words of
skew and a few core cycles, 45 ns), its framer's held cell and frame in
progress and its lane FIFO (18 words, 22 ns), and this block's elastic buffer
(up to 32 words, 39 ns), with margin. Against a release 1.0 peer that has
itself aligned on cells of this block, the bound grows by the time that peer
takes to hunt again. The link then carries cells again once its view and the
peer's view of it qualify (section 7.2), within a further two marker
intervals, twice the lane delay and 150 ns.

Two cases remain. A frame that spans two of the sender's frames passes its
check only when its kind field reads as cell or idle and its CRC-32 matches,
and a lock aligns only when that happens at two consecutive slots. For
traffic not made for it the chance is about 2^-35 at each slot. A payload made
to pass must match the CRC-32 over a span that holds the control word, the
CRC and the header of the next cell frame on the link. It therefore needs that
frame's sent, consumed and token fields, its accept bit and the next cell's
sequence number, which the switch core neither sets nor sees. A link that
aligned so hunts again at the second following slot whose frame fails. The
second case is a lane that drops words without a pause, which a lane that
runs never does. A drop of whole pairs on both lanes just before a slot can
shift the slot onto cell words that read as markers, past a frame that
passed, and then counts as good. A link that is locked but not yet aligned
can then align for two slots, until the frames before the shifted slots
fail, and a view from the traffic needs such a drop before each of two
consecutive slots.

The lane word formats are unchanged from release 1.0, and the rule acts at the
receiving end only. In a trunk between a release 1.1 end and a release 1.0
end, the direction toward the 1.1 end is protected, while the 1.0 end can
still align on cell words and take a view from them (finding L5 of the
Ottawa-STK design review record).

7.2 Qualified marker view
-------------------------

For each link the block keeps the peer's qualified view: aligned, restarting,
epoch and accept. A new value of these four fields is taken only when both
lanes show it in good markers at two consecutive good marker slots (section
7.1, item 3). The view is cleared (aligned 0, restarting 0, epoch 0, accept 0)
while the link is not aligned and while any FIFO of the link, its two elastic
buffers or its two lane FIFOs, is in reset. After a reset of its lane FIFOs
the peer may still hold its lock on the old words and show aligned 1 until it
has seen two slots fail, up to one lane delay and two marker intervals later.
The view therefore stays clear until a good slot that agrees on both lanes
shows the peer not aligned, at least 9 x ``MARKER_INTERVAL`` + 32 core cycles
(one marker interval and the receive path) after the reset, or until
36 x ``MARKER_INTERVAL`` + 64 core cycles (four marker intervals) have passed.
A view taken after that rests on markers that the peer formed after it had
seen the new words.

A view that holds an epoch (not 0) is also cleared at once at a good slot
where both lanes show the same fields with restarting 1 and an epoch other
than the view's. The peer then has restarted since the view was taken, so the
view describes an end that has gone. The new value is taken by the rule above
at the next agreeing slot, and the link does not count in between, since
steps 2 to 4 and opening in section 9 ignore a clear view. A clear view, and
one with epoch 0, is never cleared this way, so the first value after
alignment is taken as before. This rule is new in release 1.1 (findings C10
and L1 of the Ottawa-STK design review record).

The link aligns at the second good slot after the lock, the third marker, and
the view is still clear in that cycle. The first value is therefore taken at
the next good slot, the fourth marker after the lock, when the third and the
fourth show the same fields on both lanes. A bit error that spoils the second
marker's slot delays it by one slot, and one that spoils the third's or the
fourth's delays it by two, since the value must then stand at two later
slots.

A link is in service when it is aligned, the view shows aligned 1, the view's
epoch equals the block's own epoch, the view shows accept 1, the block is open
(section 9) and no FIFO of the link is in reset. No cell frame is started on
a link after a reset of its lane FIFOs until it is in service again, and the
cell that its framer held at the reset leaves on whichever link is in service
first (section 4.3).

7.3 Frame check and window
--------------------------

Each checked frame updates the link's consumed count to the frame's sent
field, cell and idle frames alike, so frames lost on the link are consumed by
the jump. The token record of every checked frame, and the position record of
an idle frame, are used only from frames whose accept bit is set and while the
link's view shows the block's own epoch and accept 1. Frames that a peer sends
just after its own reset therefore never reach the stream state.

A checked cell frame is discarded and counted in ``DISCARDS`` while the block
does not accept (section 9). Otherwise the cell of stream ``s`` with sequence ``q`` is compared
with the stream's head ``h`` (the next expected sequence), with
``d = (q - h) mod 2^21``:

.. table:: Window check

   =================== ===================================================
   Condition           Outcome
   =================== ===================================================
   d < 16, slot free   stored in slot ``q[3:0]``; bank ``q[1:0]``, row
                       {``s``, ``q[3:2]``} of the reorder buffer
   d < 16, slot full   dropped and counted in ``LATE_DROPS``
   16 <= d < 2^20      dropped and counted in ``OVERRUN_DROPS``
   d >= 2^20           dropped and counted in ``LATE_DROPS``
   =================== ===================================================

An overrun is judged against the head at the window check. An arrival and a
head move of the same stream in one cycle are resolved against the moved head,
so a cell whose sequence is skipped in that cycle is dropped as late.

7.4 Release and skip
--------------------

A stream's head is released when its slot is full. When the head slot is empty
and a gap is shown, the stream's loss timer runs. A gap is shown by a stored
later cell of the stream, or while the head lies behind the furthest position
record received for the stream, one whose ``next`` lay 1 to 16 ahead of the
head modulo 2^21. The timer saturates at 255. The timer counts ticks of a shared 16-cycle
prescaler, restarts whenever the head moves, and when it is at or above
``LOSS_TIMEOUT`` the head is skipped: it advances by one, and the skip is
counted in the stream's ``SKIPPED`` counter. A skip therefore comes between
16 x (``LOSS_TIMEOUT`` - 1) and 16 x ``LOSS_TIMEOUT`` + 16 core cycles after the
gap is shown. One release or skip is made per core cycle over all streams,
and each release or skip adds one to the stream's freed count. Every released
cell is counted in the stream's ``DELIVERED`` counter.

Cells of one stream leave in sequence order. The order between streams is
free.

7.5 Output
----------

``cell_out_valid`` stays high with ``cell_out_data`` stable until the cell is
taken in a cycle with ``cell_out_ready`` high. The bus moves one cell per
cycle while ``cell_out_ready`` is high and cells are ready. No cell is lost
while ``cell_out_ready`` is low, for any length of time.

7.6 Latency
-----------

An in-order cell (its stream's head, with an empty output path) reaches
``cell_out_valid`` at most 12 core cycles after its frame's last word pair
leaves deskew. Measured from the lane inputs, the front end adds at most 2
``rx_clk`` periods and 6 core cycles, so the bound is 2 x 1204.7 ps + 18 core
cycles from the ``rx_clk`` edge that samples the later of the frame's two last
words (w8, w9). This holds for frames that arrive while their link is
aligned. Words that arrive while a link hunts can wait in its elastic buffers,
up to the hold limit of section 7.1.

8. Flow control
===============

8.1 Link credit
---------------

Credit is counted in frames per link. A link holds credit while
(sent - peer consumed) mod 256 is below ``LINK_CREDIT``, where peer consumed
is the consumed field of the last checked frame on the same link. Only cell
frames need credit, and idle frames and markers are always sent.

8.2 Stream tokens
-----------------

The receiver's freed count of a stream is the number of its releases and
skips since the restart, modulo 32. A token record carries a stream and its
freed count. Each link has its own rotation and its own changed flag per
stream, set at every release or skip of the stream and cleared when that
link's framer takes a record of it. The framer that forms a control word takes
the record of the next stream in its link's rotation whose flag is set, or,
when none is, of the next stream in rotation. Every count is therefore
offered on both links, whichever takes it first. The sender replaces its
copy of the stream's freed count with the record's when the record's count
lies from the copy up to the stream's stamped count, modulo 32, and ignores it
otherwise. A lost or repeated record is thus corrected by the next one.

Records of one link arrive in the order they were formed, but a record that
the other link delivers later can lag the copy by 16 or more counts, and
modulo 32 it then reads as ahead. For each stream the sender therefore keeps
the link of the record that last set the copy and a lag count, by how much
the copy lies ahead of the other link's last record, saturating at 16. A take
by the link that set the copy adds its move to the lag count, and a take by
the other link makes that link the one that set the copy and starts the count
from the take's move. A record of the other link that is ignored while the
count is below 16 lies behind the copy by a known amount, which becomes the
count. A record of the other link is never older than that link's last
record, so it lags the copy by no more than the lag count. The sender also
keeps two move counts: how far the copy moved since the last tick of a guard
timer, and how far in the tick period before, each saturating at 7. The tick
comes every 10 x ``MARKER_INTERVAL`` + 65 core cycles, which is longer than a
marker interval (8.9 x ``MARKER_INTERVAL`` + 1.8 core cycles) and the receive
path together. Section 9 requires each lane's path to be shorter than one
marker interval, so every record then reaches the sender within one tick
period of being formed, and a record of either link lags the copy by no more
than the two move counts together.

A record of the link that set the copy is judged by the range test alone, and
one of the other link while the lag count is below 16 or neither move count
has saturated. It is ignored otherwise. A record overtaken on the other link thus never moves the copy back, at any
difference between the links' delays that section 9 allows. While the two
links' paths are close, each link's records come within a few counts of the
copy, and a stream takes the newer record of either link. A stream whose copy
moves 16 or more ahead of one link's records, as when that link's path is much
the longer, uses the records of the other link only, and the count
of an ignored record also goes out on that link, within one token rotation of
it. If that link stops forming control words, the stream can wait up to two
tick periods for its count, with the input held behind it (section 4.1).

8.3 Position records
--------------------

An idle frame carries a position record for the next stream in rotation that
has cells in flight, giving the sequence that follows the stream's last cell
handed to a framer. A cell still waiting for a link is never covered. The
record carries all 21 bits, so a record overtaken on the other link by any
number of the stream's cells never reads as a gap ahead of the head. With no
stream in flight, ``present`` is 0. It is also 0 while a framer holds a cell
after a reset of its lane FIFOs (section 4.3), since a record would show the
peer a gap at that cell, whose loss timer could skip it before either link
can take it.

8.4 Round trip and the single-stream rate
-----------------------------------------

One stream alone is limited to 16 cells per round trip of its tokens. The
round trip runs from the stamp of a cell, its admission by the stamper, to the
stamp of the stream's cell 16 later, which waits for the first freed count
that covers the first cell. The table gives its stages with the block looped
back to itself, so that the far end is of its own kind, at the reset values
and with no delay outside the block. They were measured in run R66, over 256
trials with the lane clock at a new phase against the core clock in each.

.. table:: Round trip of one stream, core cycles

   ================================================================== ====== ============
   Stage                                                              Mean   Range
   ================================================================== ====== ============
   stamp to the first word of the cell's frame                        22.8   21.5 to 32.9
   first to last word of the cell's frame                             7.1    7.1 to 8.9
   last word to ``cell_out_valid`` (the release)                      20.3   18.8 to 23.5
   release to the first word of a control word with the freed count   17.1   10.2 to 22.0
   that frame and its check to the stamp of the cell 16 later         21.9   20.9 to 24.7
   round trip                                                         89.2   82.0 to 99.0
   ================================================================== ====== ============

One stream therefore reaches 5.52 to 5.60 core cycles per cell against a far
end of its own kind, and the line alone allows 4.44. A far end that sends the
freed count sooner shortens the round trip. The throughput goals are measured
with traffic over all streams.

9. Restart
==========

Each end holds an epoch (8 bits), a restarting flag and an open flag. A core
reset clears all three.

1. An end leaving reset is restarting with epoch 0. It clears its sequence
   memory with 64 writes and sends markers with restarting 1.
2. A restarting end that has chosen an epoch leaves restarting when a link's
   view shows the peer with that same epoch, restarting or not.
3. Otherwise a restarting end that sees, in a link's view, a peer that is not
   restarting with epoch P takes epoch P + 1 (255 is followed by 1, since 0
   means none), and one that sees a restarting
   peer takes epoch 1, whatever it chose before.
4. An end that is not restarting and sees the peer restarting closes its input
   and stops sending cell frames. When it then sees the peer's epoch one step
   ahead of its own, it clears its stream state, sequence numbers, freed counts
   and in-flight counts, clears its sequence memory and takes that epoch. A
   restarting peer with an epoch other than 0, its own or its own plus one
   sends the end into restarting itself (step 1 without the reset), unless
   another counted link shows the end's own epoch, because the two links'
   views change at different marker slots. Cells taken on ``cell_in`` and not
   yet in a frame are discarded then.
5. An end sets accept in its markers once it is not restarting and its
   sequence memory is cleared. It opens (``cell_in_ready`` may rise) when every
   aligned link whose view shows aligned 1 also shows its epoch with accept 1,
   at least one link does, and no link's view shows the peer restarting. An
   open end stays open while its links are down, and its cells then wait in
   the sprayer.

The handshake assumes that a marker never overtakes a word that its sender
put on the other link earlier, and that no marker stays on its way for longer
than a link needs to lock and qualify a view after a reset. Both hold when the
whole path of every lane, from one block's framer to the other's deskew,
takes less than one marker interval, (5 x ``MARKER_INTERVAL`` + 1) x
1204.7 ps, since a marker is written once per interval. Inside the two blocks
the path takes at most 15 ns: up to 8 words (9.6 ns) in the transmit lane
FIFO, and the receive synchronizer and deskew read, a few core cycles. A
stale restarting marker could otherwise lead a restarting end to the epoch
that the other end already runs with its old counts. The system's longest
lane delay D outside the blocks thus sets the smallest usable interval, the
least M with (5M + 1) x 1204.7 ps above D + 15 ns.

.. table:: Smallest usable marker interval

   ================ ============================== ==============
   Lane delay D     Smallest ``MARKER_INTERVAL``   Interval
   ================ ============================== ==============
   10 ns            4                              25.3 ns
   25 ns            7                              43.4 ns
   50 ns            11                             67.5 ns
   100 ns           19                             115.7 ns
   150 ns           28                             169.9 ns
   300 ns           53                             320.5 ns
   370 ns           64 (reset value)               386.7 ns
   ================ ============================== ==============

Values below the smallest usable one are accepted by the register but leave
the restart handshake without this bound.

Only aligned links count, so the trunk restarts and runs on one link while the
other is down. For steps 2 to 4 a link counts while the end is aligned on it.
An end may also require that the link's view shows aligned 1, and this block's
restart unit does so: a link that runs in one direction only then counts at
neither end. The two rules work together, one at each end or the same at both
(Ottawa-STK protocol model, sections 1.3 and 3). The restart unit has kept
this rule since release 1.0, and the text states it from release 1.1 (finding
D1 of the Ottawa-STK design review record). A link that aligns later carries
cells only once its view shows the current epoch with accept. Cell frames are
sent only while open, and cell frames received while the end does not accept
are discarded. An end accepts before it opens, so the first cells of the peer
are kept.

A link whose words stop in one direction hunts at the receiving end by item 5
of section 7.1. That end's link is then not aligned and its view is cleared
(section 7.2), so the link counts for none of its restart steps and not for
opening. The peer sees aligned 0 in that end's markers on the link within two
marker slots. From then on the link does not count for the peer's opening and
is out of service there. A peer that counts a link by its own alignment alone
still reads the markers on it for its steps 2 to 4, since they stay current
while that direction runs; this block's restart unit no longer counts it. The
link carries cells again only after it aligns and its view shows the current
epoch with accept.

The hunt also bounds how long an end keeps a view from before a core reset of
the peer when the peer's words toward it stop. The last good marker slot then
lies at most one lane delay after the reset, so the end hunts within 868 + 387
= 1255 ns of the reset, unless words resume first. Words that resume off the
old slots make the link hunt by item 4 of section 7.1. Words that resume with
the peer's new markers on the old slots clear the view at their first good
slot (section 7.2), since those markers show the peer restarting with an epoch
other than the old view's. The clear comes at the first good slot after the
resume, which is the second slot at the latest, since only a slot right after
the stop follows a pause, so within three marker intervals and one lane delay
of the reset (1547 ns at the reset value with the largest lane delay), and a
bit error at that slot moves it to the next one. The first step that the peer
takes after the reset shows in a view on another link no earlier than four
marker intervals (1547 ns) after the reset. Without the hunt the old view
would last as long as the stop, and a failure of the other link could then
leave the two ends on different epochs with the trunk closed until another
reset.

10. Registers
=============

10.1 Register port
------------------

The port is a four-phase handshake from an asynchronous domain. The manager
holds ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable while ``reg_req`` is
high and for 2 ns before it rises. The block synchronizes ``reg_req`` into
``core_clk``, samples the request two core cycles after the synchronized
``reg_req`` first rises, performs the access, loads ``reg_rdata`` and raises
``reg_ack`` four core cycles after ``reg_rdata`` is stable. ``reg_ack`` and
``reg_rdata`` stay until the synchronized ``reg_req`` falls, and ``reg_ack``
then falls.

The handshake state is cleared only while the synchronized ``reg_req`` is low,
never by ``core_rst_n``. A request whose ``reg_ack`` rises within four core
cycles of the assertion of ``core_rst_n`` may have acted in the state before
the reset. One not yet acknowledged by then is issued again after the core
domain leaves reset and then acknowledged, so it takes effect once, in the
state after the reset.
A request already acknowledged keeps ``reg_ack`` and ``reg_rdata`` until
``reg_req`` falls. Every request is acknowledged exactly once. A write returns
0 on ``reg_rdata``.

10.2 Register map
-----------------

Addresses are byte addresses of 32-bit registers. Only the addresses of the
table are mapped, so an address that is not a multiple of 4 is unmapped. The
stream counters exist for s below ``NUM_STREAMS``, and other addresses in their
ranges are unmapped. Reads of unmapped addresses return 0 and writes to them or
to read-only registers are ignored, and all are acknowledged. Bits not listed
read 0. Every register returns to its reset value on ``core_rst_n``. Counters
wrap.

.. table:: Register map

   ========== =================== ====== ============ =============================================
   Address    Name                Access Reset        Content
   ========== =================== ====== ============ =============================================
   0x0000     ``ID``              RO     see content  31:16 0x0571, 15:8 revision, 7:0 ``NUM_STREAMS``
   0x0004     ``MARKER_INTERVAL`` RW     64           7:0 frames per marker; below 4 acts as 4
   0x0008     ``LINK_CREDIT``     RW     24           6:0 credit per link in frames
   0x000C     ``LOSS_TIMEOUT``    RW     64           7:0 loss time in 16-cycle ticks; 0 acts as 1
   0x0010     ``STATUS``          RO     0            0 link 0 aligned, 1 link 1 aligned,
                                                      2 link 0 in service, 3 link 1 in service,
                                                      4 restarting, 5 open, 6 accept,
                                                      15:8 epoch
   0x0020     ``CRC_ERRORS0``     RO     0            frames of link 0 dropped by the check
   0x0024     ``CRC_ERRORS1``     RO     0            frames of link 1 dropped by the check
   0x0028     ``LATE_DROPS``      RO     0            cells dropped as late or repeated
   0x002C     ``OVERRUN_DROPS``   RO     0            cells dropped beyond the window
   0x0030     ``DISCARDS``        RO     0            cell frames discarded while not accepting
   0x1000+8s  ``DELIVERED[s]``    RO     0            bits 31:0 of stream s's delivered cells
   0x1004+8s                                          bits 63:32, from the hold register
   0x2000+8s  ``SKIPPED[s]``      RO     0            bits 31:0 of stream s's skipped cells
   0x2004+8s                                          bits 63:32, from the hold register
   ========== =================== ====== ============ =============================================

The revision field of ``ID`` reads 0x01 in release 1.0 and 0x02 from
release 1.1 on.

A read of a low word of ``DELIVERED`` or ``SKIPPED`` returns bits 31:0 and
loads bits 63:32 of the same counter into a hold register, which a read of any
high word returns. The hold register reads 0 after ``core_rst_n``. The
per-stream counters are cleared by 64 writes after each ``core_rst_n``. A
counter read in that time waits for the whole clear, and other accesses do not
wait. A stream counter read is served in a core cycle without a release or
skip, so it waits while they come back to back, as when a full reorder buffer
drains.

11. Requests that meet
======================

The table gives the outcome wherever two requests can meet on one address or
resource.

.. table:: Outcomes of simultaneous requests

   =============================================== =========================================================
   Requests                                        Outcome
   =============================================== =========================================================
   register read of a stream counter and a         the read returns the count before or after it; the
   release or skip of that stream                  order is free
   write of ``MARKER_INTERVAL``, ``LINK_CREDIT``   used from the next frame, credit decision or timer
   or ``LOSS_TIMEOUT`` while in use                tick; a frame being sent keeps its marker count
   cells of both links checked in one cycle        both are written, one per cycle, in a free order
   arrival and release or skip of one stream in    the arrival is checked against the moved head
   one cycle
   write and read of one reorder-buffer bank in    the write goes first and the read waits
   one cycle
   two framers forming control words in one cycle  they may carry the same token record
   an accepted cell and a restart in one cycle     the cell is discarded by the restart
   a checked cell and a restart clear in one       the cell is discarded and counted in ``DISCARDS``;
   cycle                                           cells already released are delivered
   =============================================== =========================================================
