Interface
=========

rob_top takes region hits from eight column-group ports, stores them by bunch
crossing, and sends the hits of a window of crossings as one frame when a
trigger arrives. This chapter gives everything that can be seen at the ports
and registers. A testbench that follows it needs nothing else.

Clocks and cycles
-----------------

Every port except the AXI4-Lite slave is sampled and driven on the rising edge
of ``clk`` (1.087 ns). The AXI4-Lite slave uses ``axi_clk`` (2.174 ns), which is
``clk`` divided by two outside the block, and each rising edge of ``axi_clk``
coincides with a rising edge of ``clk``. In this chapter an *edge* is a rising
edge of ``clk`` unless ``axi_clk`` is named. A transfer on a valid/ready
interface completes at an edge at which both valid and ready are high.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Function
   * - ``clk``
     - 1
     - in
     -
     - core clock, 920 MHz
   * - ``rst_n``
     - 1
     - in
     -
     - reset of the clk domain, active low, asynchronous at the pin
   * - ``axi_clk``
     - 1
     - in
     -
     - AXI4-Lite clock, 460 MHz, divided from ``clk``
   * - ``axi_rst_n``
     - 1
     - in
     -
     - reset of the axi_clk domain, active low, asynchronous at the pin
   * - ``cd_valid``
     - 8
     - in
     - clk
     - a hit is offered on column-drain port p (bit p)
   * - ``cd_data``
     - 448
     - in
     - clk
     - port p uses bits 56p+55 to 56p: crossing tag in 55:48, region hit in 47:0
   * - ``cd_ready``
     - 8
     - out
     - clk
     - port p can take a hit
   * - ``fo_in``
     - 192
     - in
     - clk
     - fast-OR bus from the matrix
   * - ``fo_out``
     - 192
     - out
     - clk
     - ``fo_in`` delayed by exactly two edges
   * - ``fr_data``
     - 64
     - out
     - clk
     - frame word
   * - ``fr_valid``
     - 1
     - out
     - clk
     - ``fr_data`` holds a word
   * - ``fr_last``
     - 1
     - out
     - clk
     - the word is a trailer
   * - ``fr_ready``
     - 1
     - in
     - clk
     - the aggregator takes the word
   * - ``trig_valid``
     - 1
     - in
     - clk
     - a trigger
   * - ``trig_tag``
     - 8
     - in
     - clk
     - trigger tag, copied into the frame header
   * - ``bx_strobe``
     - 1
     - in
     - clk
     - a bunch crossing starts
   * - ``bx_sync``
     - 1
     - in
     - clk
     - with ``bx_strobe``, the new crossing is number 0
   * - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``
     - 12, 1, 1
     - in, in, out
     - axi_clk
     - write address channel
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - 32, 4, 1, 1
     - in, in, in, out
     - axi_clk
     - write data channel
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - 2, 1, 1
     - out, out, in
     - axi_clk
     - write response channel
   * - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``
     - 12, 1, 1
     - in, in, out
     - axi_clk
     - read address channel
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - 32, 2, 1, 1
     - out, out, out, in
     - axi_clk
     - read data channel
   * - ``scan_en``
     - 1
     - in
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - 16
     - in
     -
     - scan chain inputs, unused in functional operation
   * - ``scan_out``
     - 16
     - out
     -
     - scan chain outputs, 0 in the RTL; the chains are stitched in the layout

Every data input and output passes one register at the boundary. The
handshake outputs (``cd_ready``, ``fr_valid``, ``s_axi_awready``,
``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``, ``s_axi_rvalid``) are
additionally gated by the synchronized reset of their domain.

Resets
------

``rst_n`` and ``axi_rst_n`` each pass a two-stage synchronizer in their own
domain. Let edge *f* be the first edge of the domain's clock at which the
first stage samples the pin low. The synchronized reset is asserted after edge
*f* + 1, the domain's logic is cleared at every edge from *f* + 2 on, and its
handshake outputs are low from edge *f* + 1 until the reset ends. A transfer
that completes at edge *f* or *f* + 1 is discarded by the reset with the rest
of the domain's state.

Let edge *r* be the first edge at which the first stage samples the pin high.
The logic is still cleared at edge *r* + 1, and the domain works normally from
edge *r* + 2 on, so a transfer offered in the cycle after edge *r* + 1 is
taken at edge *r* + 2 when its ready is high.

A reset of the clk domain alone empties the ingress FIFOs, the hit store, the
crossing ring, the trigger queue and the frame builder, and clears the status
counters and the crossing count. A frame that is being sent is cut without a
trailer. The register file keeps its contents. After the reset the block is
*unsynchronized*: ``cd_ready`` stays low, triggers are ignored and the
crossing count does not advance until a strobe with ``bx_sync``.

A reset of the axi_clk domain alone returns the registers to their defaults
and holds ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
``s_axi_bvalid`` and ``s_axi_rvalid`` low. The clk domain keeps running. As
with any change of configuration, the defaults take effect at the next
strobe.

Fast-OR path
------------

``fo_out`` at the cycle after edge *e* + 1 equals ``fo_in`` sampled at edge
*e*, for every bit, in functional operation (``scan_en`` low) and during
either reset, so each bit passes exactly two registers. The two
register stages have no reset.

Crossing count
--------------

The crossing count is eight bits. Every input sampled at an edge *e* sees the
count as it stood before edge *e*, so a hit, a trigger or a register change
sampled at the same edge as a strobe belongs to the crossing before the
strobe.

* While unsynchronized, ``bx_strobe`` without ``bx_sync`` has no effect.
  ``bx_strobe`` with ``bx_sync`` sets the count to 0 and the block becomes
  synchronized; ``cd_ready`` can rise in the cycle after that edge, and a
  trigger at the next edge is taken.
* While synchronized, ``bx_strobe`` adds one to the count, modulo 256.
  ``bx_sync`` with a strobe that takes the count from 255 to 0 changes
  nothing else, apart from the flush for a link error that is due at that
  strobe (see Flush). ``bx_sync`` with any other strobe sets the count to 0,
  adds one to ``SYNC_ERRORS`` and flushes the store, as described under Flush.
* ``bx_sync`` without ``bx_strobe`` is ignored.

Strobes are at least 16 edges apart. The nominal spacing is 23 edges.

Column-drain ports
------------------

Port *p* offers a hit with ``cd_valid[p]``. The hit is taken at an edge at
which ``cd_valid[p]`` and ``cd_ready[p]`` are both high. ``cd_ready[p]`` is
low while the clk domain is in reset or unsynchronized, and while the port's
FIFO has no room. A port may offer a hit in every cycle, although the
column-drain logic delivers at most one every two cycles.

The *age* of a taken hit is the crossing count at the edge that takes it
minus its tag, modulo 256. A hit of age 0 to 16 is stored under the crossing
whose count equals its tag. A hit of any other age (later than 16, or from the
future) is discarded and counted in ``HITS_DROPPED``. Waiting in the FIFO
never changes a hit's age, so a hit taken at age 16 is never dropped for its
age.

Ports 2\ *b* and 2\ *b* + 1 share hit-store bank *b*. A bank stores one hit
per cycle while it is not being read out, and at least one every two cycles
while it is, apart from one cycle in each crossing interval that an expiry
splice takes. While its bank has a free slot, a hit of age 0 to 16 taken at
edge *e* is included in ``HITS_STORED`` and ``FREE_SLOTS`` read from edge
*e* + 6 on, later by the cycles that these rates give to a splice and to the
hits of its pair that the bank stores first. A bank with no free slot stores
nothing, and its FIFOs fill until ``cd_ready`` falls.

Let *c* be the count that a hit sees when it is taken, so that a strobe sampled
at the taking edge is the first to advance the count past it. A hit that is
still waiting for a slot once the count has reached *c* + 2 is discarded and
counted in ``HITS_DROPPED``. While such a hit waits, the bank's own count
cannot pass *c*, so the bank can neither close a crossing nor free slots by
expiry. When an expiry returns slots to
a bank while its hits wait, which of the waiting hits are stored and which are
discarded is free, within these limits:

* no hit is discarded for want of a slot before the count reaches *c* + 2, or
  while its bank has a free slot for it
* a hit that is not discarded is stored under its own crossing like any other
* outside a flush, every hit taken is counted exactly once, in
  ``HITS_STORED`` or in ``HITS_DROPPED``

At average occupancy no hit is discarded for want of a slot.

Triggers
--------

A trigger is sampled at an edge with ``trig_valid`` high while synchronized
and out of reset. Let *c* be the crossing count at that edge, *L* the latency
and *W* the window in force. The trigger selects the *W* crossings *c* - *L*
to *c* - *L* + *W* - 1 (modulo 256), oldest first. Up to eight triggers wait
in the queue, the one being read out included. A trigger that finds eight
already waiting is discarded and counted in ``TRIGGERS_DROPPED``. Every
trigger that is taken adds one to ``TRIGGERS_ACCEPTED`` and to the event
counter, and gives exactly one frame unless a flush discards it (see Flush).
Frames leave in trigger order.

A readout starts once every selected crossing has closed in all four banks,
which with *L* of at least *W* + 17 has happened before the trigger unless
the banks are behind. Edges are counted from the edge that samples
``trig_valid``, which is edge 0. A trigger is *contention-free* when all of the
following hold:

* the trailer of every earlier frame was transferred at edge -(6 + *W*) or
  before, with *W* the window of this trigger
* the banks are not behind
* ``fr_ready`` is high from edge 0 until the first hit word is transferred
* the trigger is outside the settling time of a latency change, which runs
  from the edge at which a write (or a reset of the axi_clk domain) changes
  the effective latency to edge *S* + 4 + *W*, where *S* is the edge that
  samples the strobe that takes the new value

A bank is behind when, by the bound under Column-drain ports, a hit of age 0
to 16 that its ports took by the strobe before the last one sampled before
edge 0 may be missing from a ``HITS_STORED`` read taken 9 edges before that
last strobe, or 5 edges earlier for each strobe sampled between the hit and
the one before the last.

The header of a contention-free trigger is transferred at edge 7 at the
latest, and the first hit word of a non-empty frame at edge 10 at the latest.
A trigger that fails only the first or the last condition, with no earlier
frame left in the queue, has its header transferred at edge 13 + *W* at the
latest and its first hit word at edge 14 + *W*. A hit word that fails its
parity (section Parity) takes its bank's read, and two when more words of its
chain follow. Each such read ahead of the first hit word of its bank, or in a
bank that sends no hit word, adds one edge to the bounds of this section.

A strobe that forces a crossing (section Expiry) holds back the readout of
triggers sampled after it. Let edge *S* sample such a strobe, and let *W'* be
the window of the first frame whose trailer is transferred after edge *S*. A
trigger sampled in the range that the table below gives, with no earlier
frame left in the queue, is neither contention-free nor held to 13 + *W*.
With ``fr_ready`` high from edge 0 on and the banks not behind, its header is
transferred by the edge that the table gives, and its first hit word one
edge later. When hits of the forced crossing are missing from the frame with
the window *W'*, the range ends 2 edges after that frame's trailer at the
latest, or 9 edges in the last row, and the header also comes at most
15 + *W* edges after that trailer, or 22 + *W* edges in the last row.

.. list-table:: Triggers held by a forced expiry
   :header-rows: 1
   :widths: 50 25 25

   * - Forced crossing
     - Trigger sampled
     - Header by edge
   * - not selected by the frame with the window *W'*, or no such frame
     - *S* + 1 to *S* + 8
     - *S* + 21 + *W*
   * - selected by that frame, and the next strobe forces no crossing
     - *S* + 1 to *S* + 15 + *W'*
     - *S* + 28 + *W'* + *W*
   * - selected by that frame, and the next strobe forces a crossing as well
     - *S* + 1 to *S* + 24 + *W'*
     - *S* + 37 + *W'* + *W*

A trigger sampled in the 6 + *W* edges after that range can still find its
window being fetched. It is not contention-free either, but it is held to
13 + *W*. The hold and the path from a readout start to the header are
derived in :doc:`specification`, sections Crossing ring and expiry and
Trigger to header and first hit.

While frames wait in the queue, ``fr_ready`` stays high and the banks are not
behind, the header of each frame is transferred at most 13 + *W* edges after
the trailer of the frame before it, with *W* the window of the queued frame,
so the stream carries a frame of *n* hits in at most *n* + 14 + *W* cycles.
The bound does not apply to a header when a strobe that forces a crossing (section
Expiry) is sampled from 12 + *W* edges before that trailer, where *W* is the
window of the frame before, to 8 edges before the header. Nor does it apply
when a crossing of the frame before was forced by a strobe sampled 7 edges
before the header of that frame or later, and hits of that crossing are
missing from it, because the expiry then drops the rest of them and can end
after the trailer. Any other trailer with the
truncation flag set, such as that of a frame that lost a crossing while it was
queued, is held to the bound.
Triggers that arrive faster than that fill the queue and are then counted in
``TRIGGERS_DROPPED`` (see :doc:`specification`, section Trigger rate).

Frames
------

A frame is one header word, its *n* hit words and one trailer word, with
``fr_last`` high on the trailer alone. While ``fr_ready`` stays high the frame
takes exactly *n* + 2 consecutive cycles, except a frame cut by a forced
expiry after its header (section Expiry), ended by a flush, or holding a hit
word that fails its parity, which can pause the frame one cycle for each read
that such a word takes (section Triggers). While
``fr_valid`` is high and ``fr_ready`` is low, ``fr_data`` and ``fr_last`` hold.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - ``trig_tag`` of the trigger
   * - 15:8
     - crossing count *c* at the trigger
   * - 23:16
     - oldest selected crossing, *c* - *L*
   * - 25:24
     - *W* - 1
   * - 31:26
     - 0
   * - 63:32
     - event counter: triggers taken since the clk domain's reset, before this
       one

.. list-table:: Hit word
   :header-rows: 1

   * - Bits
     - Field
   * - 47:0
     - region hit, as received
   * - 50:48
     - port number *p*
   * - 55:51
     - 0
   * - 63:56
     - crossing tag

.. list-table:: Trailer word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - hit count *n*
   * - 16
     - truncated: a selected crossing had been expired by force, or a flush
       ended the frame
   * - 17
     - parity error: a stored word read for this frame failed its parity
   * - 31:18
     - 0
   * - 63:32
     - longitudinal parity: the XOR, over the frame's hit words, of bits 63:32
       and 31:0 of each word

The hits are ordered by crossing, oldest first, then by bank, 0 to 3. Within
one crossing and one bank the hits of each port appear newest first, in the
reverse of the order in which the port delivered them. How the hits of the
two ports of a bank interleave within one crossing is free.

Every hit taken at age 0 to 16 appears in every frame that selects its
crossing, with these exceptions:

* the store was flushed or reset between the hit and the frame's trailer
* the crossing was expired by force (see Expiry)
* the hit was discarded for want of a slot (see Column-drain ports)
* the crossing had expired before a rise of *L* made the trigger select it
* a parity error ended the readout of its crossing and bank (see Parity)

A crossing selected by no trigger leaves no trace at the output.

Expiry
------

Crossing *t* expires when the count reaches *t* + *L* + 8, returning its
hits' slots to the free lists. Expiry waits while a queued or active trigger
selects the crossing, but no longer than the count *t* + 144, at which it is
forced, because its ring entry is reused at the next strobe. A crossing is
forced whether or not it holds hits. Crossings expire in order, so a crossing
that no trigger selects can also reach *t* + 144 unexpired while the forced
expiry of the crossing before it waits for the frame being sent, and it is
then forced as well.

A crossing expires only while it is due both under the *L* in force and under
the latency that the next strobe will take, which is the value written to
``LATENCY``, used as *W* + 17 when below it with *W* from ``WINDOW``. A write
counts for expiry from the second ``clk`` edge after it reaches the clk
domain, so that no crossing whose expiry starts later can be selected by a
trigger after that strobe. A crossing whose expiry starts at the first edge
after the write counts among those that had expired before it. Crossings expire one at a
time and in order, so a crossing that becomes due while older ones still wait,
as after *L* is lowered or after a frame that held them has left, expires only
after them.

If a write that raises ``LATENCY`` reaches the clk domain while such a backlog
of due crossings waits, every crossing that the backlog has not reached and
that is not due under the raised value is kept until it falls due again. Each
of them appears in full in every frame that selects it meanwhile. A crossing
that had expired before the raise is missing in full, as listed under
Frames. The edge at which the backlog reaches a crossing is not specified, so
a frame after the raise may hold a crossing of the backlog whole or miss it in
full, but never holds part of it.

While no trigger waits, a crossing that falls due at the strobe sampled at
edge *s* has returned its slots in time for a ``FREE_SLOTS`` read taken at edge
*s* + 10 + 5\ *j*, where *j* counts the older crossings still to expire at that
strobe. Each later strobe sampled before then adds at most one edge, and a
write that changes the effective latency at most five.

A frame that selects a crossing expired by force, whether the frame is being
sent or still queued, holds for each port a prefix of that port's hits of the
crossing in newest-first order. The prefix can be empty or complete, and which
prefix is sent is free. The frame still holds the hits of its other crossings
and ends with its trailer. Its truncation flag is set whenever a hit of a
selected crossing is missing, and may also be set when none is missing. Each
frame with the flag adds one to ``FRAMES_TRUNCATED``.

A frame counts as cut after its header once its header has reached
``fr_data``. A frame that is cut before its header leaves in *n* + 2
consecutive cycles like any other. A frame that is cut after its header may
hold ``fr_valid`` low
between its words for at most one cycle for each hit that the cut drops,
because the trailer waits until the dropped chains have ended.

Parity
------

Every stored hit and every ring word carries even parity, checked on every
read. A failed hit word is not sent; the readout of that crossing and bank
ends there, the frame's parity-error flag is set, and ``PARITY_ERRORS`` counts
one. A failed ring word is treated as an empty crossing by readout and expiry
(its slots are not returned), flags the frame that reads it, and is counted.

A bank also checks the word of every slot that it takes back from its free
list. A failed word there, or a ring word that fails at its expiry read, is a
*link error*. ``PARITY_ERRORS`` counts one for each failed free-list word, and
the ring word as above. After a link error in a bank, the bank takes no more
slots from its free list and stores hits only in the at most 16 slots it has
already taken. It then has no free slot in the sense of Column-drain ports, so
its hits wait and are discarded as described there, while ``FREE_SLOTS`` goes
on counting the slots in no crossing's chain. Up to two hits that the bank
had already taken when it ran out may be discarded at once, before the count
reaches *c* + 2. Every link error leads to a flush at the next strobe that
takes the count from 255 to 0 (see Flush).

``PARITY_INJECT`` lets a test store wrong parity on purpose. A hit word stored
with wrong parity fails again when its slot is taken back from the free list
after its crossing has expired, unless it is the oldest hit of its crossing in
its bank, whose word the expiry rewrites. That is a link error, followed by a
flush at the next wrap. A bank takes slots from its free list only after it
has used all 256 slots once. A ring word stored with wrong parity leads to a
link error at its expiry read.

Flush
-----

A misplaced ``bx_sync`` flushes the clk domain: the FIFOs, the hit store, the
ring and the trigger queue are emptied, as a reset would, but the status
counters, the event counter and the configuration are kept and the block stays
synchronized, with count 0 after that strobe. Hits taken at the flush edge are
discarded.

A frame whose header has reached ``fr_data`` by the edge that samples the
flushing strobe ends with its trailer, which counts the hits already sent and
is transferred by the third edge after that strobe while ``fr_ready`` is high.
The trailer has the truncation flag set, although a frame that had already
sent every hit may keep it clear. Every other frame, including one being set
up, is discarded. The one exception is a frame set up behind a trailer that an
earlier flush left on ``fr_data`` with ``fr_ready`` low, which may also be
sent, ending with a truncated trailer. A trigger sampled at the edge of the
flushing strobe is counted in ``TRIGGERS_ACCEPTED`` and the event counter and
gives no frame.

A link error (see Parity) flushes the clk domain in the same way at the next
strobe that takes the count from 255 to 0, except that ``SYNC_ERRORS`` does
not count it. A ``bx_sync`` with that strobe is a correct sync and causes no
second flush. A link error that arises at the edge that samples that strobe,
or at the edge before, may instead be flushed at the following wrap.

Registers
---------

Addresses are byte addresses; bits 1:0 are ignored. A write changes only the
bytes whose ``s_axi_wstrb`` bit is set. Mapped addresses answer ``OKAY``
(``2'b00``). Writes to read-only registers are ignored and answer ``OKAY``.
Any other address answers ``SLVERR`` (``2'b10``), and a read of it returns 0.
Bits that the table does not list read as 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Default
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x524F4201
     - block identifier
   * - 0x004
     - ``LATENCY``
     - RW
     - 64
     - 6:0 trigger latency *L*
   * - 0x008
     - ``WINDOW``
     - RW
     - 0
     - 1:0 window *W* - 1
   * - 0x00C
     - ``PARITY_INJECT``
     - RW
     - 0
     - 3:0 store hits of bank *b* with wrong parity while bit *b* is set; 4
       store ring words with wrong parity
   * - 0x010
     - ``STATUS``
     - RO
     -
     - 7:0 crossing count, 8 synchronized, 12:9 triggers waiting (0 to 8)
   * - 0x014
     - ``FREE_SLOTS_01``
     - RO
     -
     - 8:0 free slots of bank 0, 24:16 of bank 1
   * - 0x018
     - ``FREE_SLOTS_23``
     - RO
     -
     - 8:0 free slots of bank 2, 24:16 of bank 3
   * - 0x020
     - ``HITS_STORED``
     - RO
     - 0
     - hits taken and stored
   * - 0x024
     - ``HITS_DROPPED``
     - RO
     - 0
     - hits taken and discarded for their age or for want of a slot
   * - 0x028
     - ``TRIGGERS_ACCEPTED``
     - RO
     - 0
     - triggers taken
   * - 0x02C
     - ``TRIGGERS_DROPPED``
     - RO
     - 0
     - triggers discarded with a full queue
   * - 0x030
     - ``FRAMES_TRUNCATED``
     - RO
     - 0
     - frames with the truncation flag
   * - 0x034
     - ``PARITY_ERRORS``
     - RO
     - 0
     - failed hit words, read out or taken back from a free list, and failed
       ring words
   * - 0x038
     - ``SYNC_ERRORS``
     - RO
     - 0
     - misplaced ``bx_sync``

The counters are 32 bits, wrap, and are cleared by a reset of the clk domain
alone. They are kept in the clk domain and count every event, including
events on consecutive edges. A read taken at edge *A* includes every trigger,
misplaced ``bx_sync`` and hit discarded for its age that was sampled by edge
*A* - 4, and every trailer transferred by edge *A* - 1. A trailer may be
counted before it is transferred. Stored hits and returned slots are included
as given under Column-drain ports and Expiry.
Free slots count slots in no crossing's chain, so with no hits stored every
bank shows 256.

The clk domain takes ``LATENCY``, ``WINDOW`` and ``PARITY_INJECT`` at every
strobe, so a change takes effect for inputs sampled after the next strobe. A
latency below *W* + 17 is used as *W* + 17. A trigger keeps the *L* and *W*
in force when it was sampled.

AXI4-Lite slave
---------------

A write is taken at an ``axi_clk`` edge at which ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wvalid`` and ``s_axi_wready`` are all high. The
slave raises both readies together, only when both valids are high and no
write response is waiting, so the master may present the address and the
data in either order. The response follows with ``s_axi_bvalid`` in the next
cycle and is held until ``s_axi_bready``.

A read is taken at an ``axi_clk`` edge at which ``s_axi_arvalid`` and
``s_axi_arready`` are high; ``s_axi_arready`` is high while no read response
is waiting. The data follow with ``s_axi_rvalid`` in the next cycle and are
held until ``s_axi_rready``. A read and a write of one register taken at the
same edge return the value from before the write.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - both ports of a pair offer a hit in one cycle
     - both are taken if their FIFOs have room; the bank stores them in
       either order
   * - a hit and a strobe at one edge
     - the hit belongs to the crossing before the strobe
   * - a trigger and a strobe at one edge
     - the trigger sees the count before the strobe
   * - the expiry of a crossing and a trigger that selects it
     - the trigger wins while it is queued or active, until the forced age
   * - a raise of ``LATENCY`` and due crossings that wait to expire in order
     - crossings that the backlog has not reached and that the raise makes
       undue are kept, and a later frame holds each crossing of the backlog
       whole or misses it in full (see Expiry)
   * - a readout and hits arriving for the bank being read
     - the readout keeps one half per cycle; the bank stores at least one hit
       every two cycles
   * - a splice of an expired chain and a free-list refill in one bank
     - both complete; no slot is lost or given out twice
   * - hits waiting for a slot in a full bank, the second strobe after their
       count, and a splice that returns slots to that bank
     - which of the waiting hits are stored and which are discarded is free,
       within the limits given under Column-drain ports
   * - a forced expiry and a frame that is reading the crossing
     - the frame holds a prefix of each port's hits of the crossing (see
       Expiry)
   * - a closing crossing and a trigger that selects it
     - the readout waits until the crossing is closed in all four banks
   * - an AXI4-Lite write and read of one register at one edge
     - the read returns the old value
   * - a trigger and a flushing strobe at one edge
     - the trigger is counted in ``TRIGGERS_ACCEPTED`` and the event counter
       and gives no frame (see Flush)
   * - a register write and a strobe at one edge
     - the new value is taken at the following strobe
   * - a write that changes the effective latency and a trigger
     - a trigger in the settling time takes the slow path (see Triggers)
