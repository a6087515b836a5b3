Specification
=============

Pitohui-ROB (``rob_top``) is the hit reorder buffer and trigger matcher of a
hybrid pixel readout chip. One instance serves the whole pixel matrix. It takes
region hits from the end-of-column logic of the matrix to its north, stores
them by bunch crossing, and on a trigger sends the hits of a window of up to
four crossings as one frame to the data aggregator and serializers to its
south. The 192-bit fast-OR bus of the matrix passes through the block on its
way to the self-trigger block. Control and status registers are reached over
AXI4-Lite.

The crossing-indexed buffering, the expiry of crossings that no trigger
selects, the queue for late triggers and the frame layout (event and crossing
counters in the header, longitudinal parity in the trailer) follow the
front-end module described in FVTX Readout Electronics Design Details, section
FEM Design Implementation. Where that module keeps one FIFO per crossing, this
block keeps the hits of a crossing as linked chains in four SRAM banks, so the
memory follows the number of hits rather than the number of crossings.

The block is built in ASAP7 for a 920 MHz core clock. It is implemented flat as
one level with ten ``fakeram7_128x64`` macros and about 48,000 placed cells.
The bank tiles are placement regions, not hardened partitions, so the link
chase and the frame merge are timed by the same flat run that signs off the
block. Everything seen at the ports and registers is fixed by the Interface
chapter, which this chapter does not repeat.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Ingress FIFO (8)
     - ``ingress_fifo``
     - boundary register, age check, ``FIFO_DEPTH`` places of 64 bits (the
       56-bit hit and the crossing count at arrival) in clock-gated
       flip-flops, one of them the head register
   * - Bank (4)
     - ``hit_bank``
     - round-robin choice between the FIFOs of its port pair, open-window
       descriptors, free list with fresh-slot counter and a prefetch set of
       16 slots, two SRAM halves, chase engine with a 4-word output FIFO,
       splice
   * - Crossing ring
     - ``crossing_ring``
     - ring SRAMs for banks 0 and 1 and for banks 2 and 3, a close slot per
       bank, 128 valid flags, expiry scheduler
   * - Trigger matcher
     - ``trigger_matcher``
     - boundary registers of the trigger and strobe, crossing counter,
       latency and window in force, eight-entry trigger queue, event counter
   * - Readout sequencer
     - ``readout_sequencer``, inside the trigger matcher
     - five-slot window buffer, ring fetches, chase requests
   * - Frame builder
     - ``frame_builder``
     - front buffers of two words per bank, merge of the four chase streams,
       header, trailer, longitudinal parity, cut of crossings expired by
       force, output register and skid buffer
   * - Register file
     - ``axi_regs``
     - AXI4-Lite slave, configuration registers, read path of the status
       counters
   * - Status counters (6)
     - ``status_counter``
     - 32-bit counters in the clk domain, which add all the events of a
       cycle. ``TRIGGERS_ACCEPTED`` reads the event counter of the trigger
       matcher.
   * - Fast-OR stages
     - ``fastor_pipe``
     - two stages of 192 flip-flops without reset
   * - Wrappers
     - ``sram_128x64``, ``clock_gate``, ``reset_sync``
     - the SRAM macro, the ICG cell and the two-stage reset synchronizer

``FIFO_DEPTH`` is the sizing parameter of the block. It was planned at 8 and
is accepted from 6 to 12. The rates of the block hold at any depth in that
range, and only the burst that the FIFOs absorb changes (see `Bank intake and
FIFO depth`_). The first full synthesis at depth 8, on the RTL of the
integration period, gave 49,612 cells, among them 12,100 flip-flops and 168
clock gates, and 10,580 um\ :sup:`2` with the macros. No run record holds
that synthesis. The flow placed 50,000 cells at depth 8 (run 002a) and 46,919
at depth 6 (run 002c), so one step of depth costs about 1,500 placed cells.
Depth 7 places 48,700 cells (run 002), nearest the planned 48,000, and is the
depth of the block.

The status counters are kept in the clk domain, so that events on consecutive
clk edges are all counted, and the register file reads them as synchronous
data.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Registers
   * - ``clk``
     - 920 MHz
     - 1.087 ns
     - everything except the AXI4-Lite slave and the register file
   * - ``axi_clk``
     - 460 MHz
     - 2.174 ns
     - AXI4-Lite slave and register file

``axi_clk`` is divided from ``clk`` outside the block, and each of its rising
edges coincides with a rising edge of ``clk``. Both clocks are created on their
ports with a common origin, so the paths between the domains are timed as
synchronous within one ``clk`` period. There are no synchronizers and no false
paths between the two domains. The two clock trees are balanced against each
other, and both insertion delays are reported with the hand-off so that the
top level can align the roots.

Each SRAM has a clock buffer of its own beside its nearest leaf buffer (run
007). The clock pins of early clk port registers are delayed by buffers until
each lies within 20 ps of the clk mean at SS (run 005), because sign-off holds
every port register within 5% of the period of the mean clock arrival.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``clk``
     - ``axi_clk``
     - Timed paths
   * - func
     - 0
     - 1.087 ns
     - 2.174 ns
     - functional paths and port budgets
   * - shift
     - 1
     - 10 ns
     - 10 ns
     - scan shift at 100 MHz

Setup is timed at the SS corner (0.63 V, 100 C) with 5% on-chip variation, and
hold at SS and FF. The clock uncertainty is 33 ps for setup and 8 ps for hold.
LVT cells are used without restriction and SLVT cells for at most 25% of the
cells.

``rst_n`` and ``axi_rst_n`` are active low and asynchronous at the pins. Each
passes a two-stage ``reset_sync`` in its own domain, and the synchronized reset
drives synchronous resets, because no ASAP7 scan flip-flop has an asynchronous
reset. The handshake outputs of each domain are gated by its synchronized
reset, so no port completes a transfer while the logic behind it is in reset.
The edge-by-edge behaviour, and what each reset alone clears, are given in the
Interface chapter. After a reset of the clk domain the block waits for a strobe
with ``bx_sync``. From that strobe on the banks take hits at once, because each
free list starts from its fresh-slot counter and needs no initialization pass.

A flush after a misplaced ``bx_sync`` empties the FIFOs, the banks, the ring
and the trigger queue as a reset does. It keeps the status counters, the event
counter and the configuration, and the block stays synchronized. A link error
in the hit store or the ring causes the same flush at the next wrap of the
crossing count (see `Crossing ring and expiry`_).

Column-drain ingress
--------------------

Each port has an ``ingress_fifo``. The hit and ``cd_valid`` pass a
boundary register. In the cycle after the edge that takes a hit, the FIFO
checks its age against the crossing count, which at that time is still the
count from before the taking edge, because the strobe also passes a boundary
register. A hit of age 0 to 16 is written at the next edge together with that
count, its arrival count. Any other hit is dropped, and ``HITS_DROPPED`` counts
it.

``cd_ready`` is high exactly when the trigger matcher accepts hits (out of
reset and synchronized, or at the strobe that synchronizes) and a hit taken at
the coming edge would find room, counting the hit that may still wait in the
boundary register. ``cd_ready`` is not a register output. It is formed from
registered room flags, the boundary register and the accept signal, and is
gated by the synchronized reset at the top.

Each FIFO also gives its bank the current crossing count as
``arrival_count``. A hit taken at an edge is in the FIFO one edge later, which
is when a strobe taken at the same edge changes the count. Once
``arrival_count`` differs from a bank's count, no hit of the bank's count can
still arrive.

Hit store
---------

Each of the four banks holds 256 entries in two 128x64 SRAM halves. Ports
2\ *b* and 2\ *b* + 1 feed bank *b*. The hits of one crossing in one bank form a
chain through their links, and the free entries of a bank form one free list.

.. list-table:: Bank entry
   :header-rows: 1

   * - Bits
     - Field
   * - 47:0
     - region hit
   * - 48
     - port of the pair (0 for port 2\ *b*, 1 for port 2\ *b* + 1)
   * - 56:49
     - link to the next entry, bit 56 (link[7]) selects the half
   * - 57
     - even parity over bits 56:0
   * - 63:58
     - 0

A bank takes the head of one of its two FIFOs when the head's arrival count
equals the bank's count and stage 1 has room, choosing round robin. The hit
passes two stages. Stage 1 writes it to a slot from the prefetch set, linked to
the head of its crossing's chain, so each hit costs one SRAM write and the tail
of a chain, written first, never changes. Stage 2 updates the descriptor. When
stage 2 holds a hit of the same crossing, stage 1 takes the head from stage 2.
The descriptor of a chain is its head (8 bits), tail (8 bits) and count (9
bits).

Allocation takes the next free slot from a prefetch set of 16 slots in
flip-flops. Until all 256 slots have been used once, the set is filled from the
fresh-slot counter, whose bit 0 drives link[7], so fresh slots alternate
between the halves. After that a refill reads the link of the free-list head
and makes it the new head when the data return. Expiry returns a whole chain
in one splice write, which sets the link of the tail to the free-list head and
makes the head of the chain the new free-list head. No refill starts while a
splice waits, and the splice write waits until the refill in flight has
returned its link. The free-list head therefore changes at most once per
cycle, and no slot is lost or given out twice.

Each half is single-ported and takes one access per cycle, in this priority:

1. chase read
2. splice write
3. refill read and hit write. The refill read goes ahead of the hit write,
   so that the prefetch set keeps slots of both halves, except during a chase
   while no FIFO head is at the bank's count, when the hit write goes first
   so that the bank can advance at a strobe.

The hit write takes the half that the others leave free. The details of the
arbitration and of the one-cycle link chase are given in :doc:`hit_store`.

A chase reads one entry per cycle while its output FIFO of 4 words has room.
A bank runs one chase and holds one more waiting. A chase accepted at edge *e*
into an idle bank reads its head at edge *e* + 1, and its first word can be
transferred to the frame builder at edge *e* + 3. Parity is checked on every
chased word. A failed word is replaced by an error token that ends its chain,
and the outcome at the port is given in the Interface chapter.

Every refill read also checks parity. A refill word that fails is a link
error, and its link is not used. It never becomes the free-list head, and the
bank starts no further refill until the store is cleared. The slot of the
failed word came from a checked link, so it still enters the prefetch set. The
bank goes on storing hits while its prefetch set holds slots. After that it has
no slot, so its heads are held and discarded as for a full bank (below). A hit
that the bank had already taken when its prefetch set ran out is discarded
from stage 1 and counted in ``HITS_DROPPED``, so that the bank's count can
still advance. Each failed refill word counts one in ``PARITY_ERRORS``. The
store is flushed at the next wrap of the crossing count (see `Crossing ring and
expiry`_).

A bank is offered hits only while it has a slot for one more beyond the hits
it has taken and not yet stored. This check sits in ``rob_top`` between the
FIFOs and the bank. After a link error in the bank only the slots of its
prefetch set count. While a bank has no such slot, the heads of its FIFOs are
held back, the FIFOs fill and ``cd_ready`` falls. A held head keeps the bank's
count from passing its arrival, so its crossing stays open. Once the crossing
count has advanced twice since the head's arrival count, the head is discarded
and counted in ``HITS_DROPPED``, one head per FIFO and cycle. Without this a
bank whose open crossings hold every slot could neither close nor expire a
crossing, and would stop until a flush or reset. A discard stops as soon as the
bank has a slot again, so when a splice returns slots among the discards, the
heads not yet discarded are stored. Which heads those are depends on the cycle
of the splice, and the Interface chapter leaves it free. At the rated load no
hit is discarded for want of a slot.

Crossing ring and expiry
------------------------

The crossing counter of the trigger matcher is eight bits and advances at each
``bx_strobe``. Each bank keeps a separate count, which follows the global count.
It advances when neither FIFO of its pair can still deliver a hit that arrived
at it (``arrival_count`` differs on both), no head is eligible, both stages are
empty and the close register is free. Because the advance waits for the stages
to drain, it does not meet a descriptor update, and each strobe costs the bank a
few cycles of intake.

A bank keeps the descriptors of ages 0 to 16 in an age-indexed register array.
At the advance the array moves up one age, age 0 opens empty, and the age-16
descriptor goes to the close register with ``close_tag`` set to the count
before the advance minus 16. After a reset or flush the count starts at 0, so
a bank first closes the empty crossings 240 to 255.

.. list-table:: Ring word (one per bank pair and crossing)
   :header-rows: 1

   * - Bits
     - Field
   * - 24:0
     - descriptor of the even bank: count 24:16, tail 15:8, head 7:0
   * - 49:25
     - descriptor of the odd bank, in the same layout
   * - 57:50
     - crossing tag
   * - 58
     - even parity over bits 57:0
   * - 63:59
     - 0

The ring holds the closed crossings of ages 17 to 144 at entry tag mod 128.
The ring takes the closes of each bank through a separate close slot, and
each bank writes its half of its pair's word. The first bank of a pair to close
a crossing writes the word with an empty half for its partner. The second
reads the word back and writes it again with its half merged in. When both
close slots hold the same crossing, one write carries both halves. A bank that
has no free slots, and so stops advancing, does not hold back its partner. An
entry is written only once the crossing 128 before it has expired.

Each ring SRAM takes one access per cycle, in this priority:

1. readout fetch
2. expiry read
3. close writes, then the read of a merge

Beside the ring, 128 valid flags in flip-flops are cleared by reset and flush.
A flag is set when all four banks have written the crossing and cleared when
expiry reads it. A read finds a crossing empty when its flag is clear or its
stored tag differs. Parity is kept per word. A word that fails its parity
empties the crossing for its pair of banks only, flags the frame that uses
it, and counts one in ``PARITY_ERRORS`` for each frame that uses it and for the
expiry read. A merge keeps a parity error that the first half was written
with. While ``PARITY_INJECT`` bit 4 is in force, every write stores wrong
parity, a merge included, whatever the first half carried. A word that fails
at its expiry read is treated as empty, so nothing is spliced and the slots
of its chains are not returned. This is a link error for the pair.

A closed crossing *t* is due when the count reaches *t* + *L* + 8. The expiry
scheduler then reads its ring word, clears its valid flag and splices the chain
of each bank onto that bank's free list, one crossing at a time. Expiry waits
while a queued or started trigger selects the crossing, up to the forced age
of 144. Expiry treats a chase as running from its request until its last
word, so no chain is spliced while it is chased. The one exception is a chain
cut from the frame being sent (below), whose slots are kept from allocation
instead.

Because a queued frame starts only once the trailers of all earlier frames
have left, a forced expiry meets at most one started frame, the frame being
sent. If that frame selects the crossing and its readout is still being set
up, the expiry waits. Once its chases are requested, the frame builder cuts
the crossing from it. The cut removes the crossing from the frame's map of
non-empty chains, and the rest of each of its chains is read from the bank and
dropped, words already in the front buffers included. The expiry goes on as
soon as every chain of the crossing is marked for dropping, and does not wait
for the drop, which takes one cycle per word whatever ``fr_ready`` does.
Neither a frame held by ``fr_ready`` nor a long drop can therefore hold the
ring entry that the next close needs, and every bank goes on closing and
storing. Frames queued behind the frame being sent that select the crossing
lose it. While a forced expiry is pending, no readout starts, so a backlog of expiries drains
first.

A chain that is being dropped is still read, so none of its slots may be
allocated before its last word has been read. The frame builder shows each
bank whether a cut chain of that bank still has words to drop
(``cut_draining``), and the expiry marks the splices of a cut crossing
(``splice_cut``). A bank holds the splice of one cut chain in a register of
its own until ``cut_draining`` has fallen, and then splices it like any
other. Its slots count as free from the expiry, so hits that wait for a slot
meanwhile are held, not discarded. If a second cut chain reaches a bank that
already holds one, it is spliced at once, and the bank starts no refill until
``cut_draining`` has fallen, because its free list then leads into that
chain. That splice writes only the link of the chain's last word, which the
drop reads as the end of the chain and does not send. The bank goes on
storing hits in the slots of its prefetch set and its fresh slots.

Let edge *S* sample the strobe that takes a crossing to the forced age. The
hold on readout starts (``force_pending``) ends at edge *S* + 9 when no
started frame selects the crossing, and at *S* + 10, or *S* + 11 when chains
of the crossing are left to drop, when the frame being sent selects it and
has requested its chases. A frame that is still being set up is released at
*S* + 8 + *W* at the latest, and the hold then ends 8 edges after its
release, at *S* + 16 + *W* at the latest. Only in that case can the next
strobe find the following crossing unexpired at the forced age, and the hold
then ends at *S* + 25 + *W* at the latest. No further crossing can follow,
and neither bound depends on ``fr_ready`` or on the length of a drop (see
`Forced expiry and a queued frame`_).

The outcome at the port, a prefix of each port's hits of the crossing with the
truncation flag set when a hit is missing, is given in the Interface chapter,
section Expiry. The flag is set for a cut of the frame being sent when a chain
of the crossing had words left to send, and for a queued frame whenever it
loses a crossing, even an empty one.

The first ``bx_sync`` after a reset sets the count to 0. A later ``bx_sync``
that does not fall where the count wraps to 0 means that the stored tags no
longer match the count. The clk domain then flushes the store, keeps the
counters and the configuration, and counts a sync error.

A link error, from a refill read or from an expiry read, leaves a free list
that may run into live chains or slots that are never returned. The trigger
matcher keeps a request for it and flushes the store at the next strobe that
takes the count from 255 to 0. The flush is the same as for a misplaced
``bx_sync``, but no sync error is counted. It waits for the wrap because a
flush restarts every bank's count at 0, which must agree with the crossing
count. Until then only the bank or pair whose links are in doubt loses
service. A ``bx_sync`` at that strobe is a correct sync and needs no second
flush. The request is registered one edge after the error is reported and is
cleared by every flush, so an error reported in the cycle in which the matcher
takes the wrap strobe waits for the following wrap.

Trigger matcher and readout
---------------------------

``trig_valid``, ``trig_tag``, ``bx_strobe`` and ``bx_sync`` pass boundary
registers. The configuration from the register file is sampled at every edge
and taken at each strobe, with a latency below *W* + 17 raised to *W* + 17. A
trigger sampled at count *c* selects the crossings *c* - *L* to *c* - *L* +
*W* - 1, so the youngest selected crossing closed at least one strobe interval
before the trigger.

The trigger queue holds eight entries, each with the trigger tag, *c*, *c* -
*L* and *W*, and flags for a started readout, truncation and a count of
leading crossings that have expired already. Three pointers mark the frame
being sent, the next readout to start and the next free entry. ``STATUS``
shows the entries from the frame being sent to the last taken. An entry leaves
the queue one edge after its trailer has been transferred.

The readout sequencer keeps a window buffer of five slots, where slot *k* holds
the ring answer for crossing *base* + *k*. While no readout is being set up,
the buffer tracks the window that a trigger sampled now would select, together
with the crossing that joins it at the next strobe. At each strobe the slots
move down by one and only the new top slot is fetched. When a write has
changed the effective latency, the buffer prefetches the window that the
pending latency will select instead, so that it is ready soon after the next
strobe.
Fetches go to the ring one per cycle, oldest slot first, and only for
crossings that all four banks have written. A slot that expiry reads is marked
for fetching again.

A trigger starts its readout at once when the queue is empty, the frame
builder has room, no forced expiry is pending and its window is ready in the
buffer. It is then written to the queue as started, and its chases start from
the buffer two edges after the edge that samples ``trig_valid``. For each bank
the sequencer requests the chains of the window in crossing order, skipping
empty ones, and gives the frame builder the header fields and the map of
non-empty chains.

Any other trigger is queued. A queued frame starts only once the trailers of
all earlier frames have left, so the frame being sent is the only started one.
The sequencer then aligns the buffer with the frame's window, fetching what it
does not hold, and releases the frame when the window is ready. Leading
crossings that have expired already, after a rise of *L* or by a forced
expiry, are neither fetched nor chased.

The queue does not hold the event number. When a frame is released to the
frame builder, its event number is formed as the count of triggers taken less
those not yet read out.

A trigger that finds its window ready starts at once, and its header and
first hit are transferred at edges 6 and 7. Any other trigger takes the slow
path through the queue. The buffer is away from the current window after a
queued frame has been set up, and after a write that changes the effective
latency. The Interface chapter gives the resulting conditions and bounds, which
are derived in `Trigger to header and first hit`_. A write that leaves the
effective latency unchanged does not slow triggers.

Frame builder
-------------

The frame builder holds the description of one waiting frame beside the frame
being sent. Each bank's hit stream enters a front buffer of two words. The
builder takes the hits by crossing, oldest first, then by bank 0 to 3, and
within a chain in chain order, which is newest first. The chain being sent is
always the first chain left in its bank, so its next word is the first word of
that bank's front buffer. The header is released when that word is in the
front buffer or about to enter it from the bank's output FIFO, or at once for a
frame with no hit left to send, so that the first hit follows the header in the
next cycle. The rule reads the map of non-empty chains as a cut has left it, so
a frame whose only chains were cut still sends its header. A header not yet
released also waits until the chains dropped by a cut have ended, so that the
frame keeps no gap. The trailer follows the last hit, and the trailer of a cut
frame also waits until every dropped chain has ended. The next frame's chase
requests then never queue behind a draining chase, and its words never follow
dropped words in the same hit stream.

An error token never enters the front buffer. The builder takes it in the
cycle in which the bank offers it, also when the front buffer is full, and sets
the frame's parity-error flag. The token belongs to the chain after those that
end in the front buffer. When the word ahead of it is still in the front buffer
and belongs to that chain, the word is marked as the last of its chain.
Otherwise nothing of the chain is left to send, and the chain is passed over in
the same cycle, so that neither a hit nor the header waits for a token.

A token still takes a read of its bank, and a token that ends a chain with
further words takes two, because the bank discards the read behind it. The
next word of that bank arrives one or two cycles later. Ahead of the frame's
first hit word this delays the header by as much (see `Trigger to header and
first hit`_). Between two hits that follow each other in the frame and come
from the same bank, it leaves a pause of one or two cycles unless that bank
had read ahead while hits of other banks were sent. The frame then takes more
than *n* + 2 cycles, at most one more for each read that a token takes, as the
Interface allows (Frames).

The output register drives ``fr_data``, ``fr_valid`` and ``fr_last``. A skid
buffer behind it holds the word in flight when ``fr_ready`` falls.
``fr_ready`` drives the load enables of both directly. It is the one input of
the clk domain without a boundary register, because it is the flow control of
the stream.

A forced expiry can cut a crossing from the frame being sent, before or after
its header is released (see `Crossing ring and expiry`_). A flush ends a frame
whose header is out at once with a truncated trailer. The header, hit and
trailer words are defined in the Interface chapter.

Memories
--------

The ten macros are ``fakeram7_128x64``, 16.72 by 21.6 um, with all signal pins
on the west edge in M4. Each sits behind the ``sram_128x64`` wrapper, whose
macro instance is ``u_ram``.

.. list-table::
   :header-rows: 1

   * - Instance
     - Role
   * - ``u_bankN/u_half0/u_ram``
     - hit-store half 0 of bank N (N = 0 to 3)
   * - ``u_bankN/u_half1/u_ram``
     - hit-store half 1 of bank N (N = 0 to 3)
   * - ``u_ring/u_ram01/u_ram``
     - crossing ring for banks 0 and 1
   * - ``u_ring/u_ram23/u_ram``
     - crossing ring for banks 2 and 3

The memory release on which the chip must qualify withdraws the single-port
256x64 that the banks were first planned on. Each bank therefore becomes two
128x64 halves with the same latencies and rates, and link[7] selects the half.
The split puts the half select inside the one-cycle link chase, but it also
gives a bank two accesses per cycle, which a bank needs to store one hit per
cycle once the fresh slots are used. The kit step copies the ASAP7 platform
views into the build folder without any 256x64 view, and the flow reads only
that copy, so no instance or view of the withdrawn macro can appear.

The macro samples its address, enable and write data at the rising edge and
drives the read data 218 ps later (typical). Setup and hold are 50 ps on every
input. The kit ships only an empty stub, so the simulation model of the project
is ``model/fakeram7_128x64.sv``. The Liberty view exists for the typical corner
alone (0.7 V, 25 C), so sign-off derates its delays by 10% either way and
lengthens its own setup and hold checks by 10%. Every figure that rests on it,
the link-chase budget among them, is an estimate.

The hold time of 50 ps is longer than the clock-to-output of a flip-flop at
the FF corner (about 36 ps for SDFHx1), so the paths from flip-flops to the
SRAM inputs are given hold buffers.

Floorplan
---------

The core is a rectangle of about 2.5 to 1 with the long edges north and south,
about 226 by 90 um at 52% starting utilization (see `Area and outline`_). The
layout follows the data flow in four bands from north to south.

.. list-table::
   :header-rows: 1

   * - Band
     - Contents
     - Height (estimate)
   * - 1
     - boundary registers of the column drains and fast-OR stage 1, under
       their pins
     - 3 um
   * - 2
     - the eight FIFOs in port order, ports 2\ *b* and 2\ *b* + 1 above bank
       *b*
     - 20 um
   * - 3
     - four bank tiles west to east and the two ring SRAMs at the centre
       between banks 1 and 2
     - 45 um
   * - 4
     - trigger matcher and frame builder at the centre under the ring, the
       register file beside them, fast-OR stage 2 along the south edge
     - 20 um

In band 3 the ring takes a central column about 20 um wide, which leaves each
bank tile about 50 um wide. A tile holds its two halves stacked (43.2 um) with
their pin edges facing the tile's logic, which takes the rest of the tile. The
two ring SRAMs are stacked in the central column, unturned, with the pins of
the pair for banks 0 and 1 facing west and those of the pair for banks 2 and 3
facing east, and the trigger matcher below them. A fakeram7_128x64 turned by
90 degrees leaves its M4 pins inside its own M4 blockage, where the router
finds no access point, so no macro is turned. A script computes the macro positions from this tile plan.
The macros block M1 to M4 only, so the fast-OR bus and the data from the banks
to the frame builder cross the macro band on M5 to M7. Signals are routed on M2
to M7.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Order
   * - North
     - ``cd_valid``, ``cd_data``, ``cd_ready``, ``fo_in``
     - 656
     - by port from west to east, each port above its FIFO, with the
       ``fo_in`` bits spread in bit order across the edge
   * - South
     - ``fo_out``, ``fr_*``, ``trig_*``, ``bx_*``, ``s_axi_*``, ``clk``,
       ``rst_n``, ``axi_clk``, ``axi_rst_n``
     - 380
     - ``fo_out`` bit *i* directly below ``fo_in`` bit *i*, all other pins at
       the centre
   * - West
     - ``scan_en``, ``scan_in``
     - 17
     -
   * - East
     - ``scan_out``
     - 16
     -

With ``fo_out`` bit *i* under ``fo_in`` bit *i* each fast-OR bit runs straight
down. The north edge carries 656 pins on 226 um, an average pitch of 0.34 um.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop. A script swaps the flip-flops after the
floorplan and stitches 16 chains by location after global placement, 15 in
the clk domain and one in the axi_clk domain, so no chain mixes clocks and no
lockup latch is needed. The chains run from ``scan_in`` on the west edge to
``scan_out`` on the east edge. In the RTL ``scan_out`` is 0.

After the clock tree each chain is reordered to visit the leaves in
nearest-neighbour order, keeping its members and its ends. This took the shift
paths between leaves from 8,364 to 2,076 and the hold buffers from 7,465 to
1,292 (runs 003 and 004).

The clock gates are RTL instances of the ``clock_gate`` wrapper around the
ASAP7 ICG cells, with the test enable driven by ``scan_en``. The FIFO entries,
the open-window descriptors, the window-buffer slots, the queue entries, the
configuration and the counters are gated.

Power grid
----------

The power mesh is on M8 and M9 and reaches the M1 and M2 rails of the standard
cells and the M4 supply pins of the SRAMs through via stacks. Over the macros
the stacks pass through the M5 to M7 tracks that the fast-OR bus uses, so they
are placed only where the mesh straps cross the SRAM supply pins. The static
drop must stay within 3% per rail, taking 2.5 mW for each SRAM (25 mW for the
ten).

The grid as built has the M9 half of the mesh only. The M9 straps run north
to south over the whole core, 0.32 um wide, with one strap of each net in
every 5.4 um, and they are the block's supply pins. A via stack joins each M9
strap to every rail of its own net that it crosses, and to the M4 supply bars
of each SRAM that it crosses. M8 carries only the pads of these stacks.

The M8 straps are not built. Rule M8.S.8 of the layout deck asks 1 um of
space from any M8 polygon with an edge of 1 um or more. A long M8 strap
therefore cannot come within 1 um of the M8 pads of the via stacks that feed
the rails at every M9 crossing, and those pads lie on every rail. A strap
that keeps the rule must drop the stacks of the four rails on either side of
it, which leaves those eight rails, about seven rows of cells, without a feed
along the whole strap. An M8 strap between the rails runs into the same pads.
The layer rule of the requirements (signals on M1 to M7, power on M8 and M9)
is met, and the floorplan check holds it. A full M8 and M9 mesh would need
M7 straps under M8 to carry the rails past the M8 spacing, which would put
power on a signal layer. The drop is judged on the M9 grid.

Strap at the edge of the bank 1 SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank 1 SRAMs (``u_bank1.u_half0.u_ram`` and ``u_bank1.u_half1.u_ram``)
are placed six sites (0.324 um) east of their tile's west edge
(BANK1_EAST_SITES). At the tile edge they would span 50.436 to 67.156 um, and
their VSS bars, which stop 48 nm inside the macro edge, would end at
67.108 um, under the first 38 nm of the core-grid VSS strap from x = 67.07
to 67.39 um. A stack from M4 to M9 begins with a via from M4 to M5, and
neither the generated vias nor VIA45, whose M4 pad is 46 nm wide, fit into an
overlap of 38 by 96 nm, so the grid generator leaves out the stack with a
PDN-0110 warning, 28 for each SRAM. Moved, the bars end at 67.432 um, the
strap lies wholly on them, and the grid stage logs no PDN-0110 warning. The
SRAM grid has no straps of its own and only joins the M4 bars to the core
straps.

Every SRAM has three straps of each net wholly on its bars and 28 stacks on
each of them, 84 per net, except the bank 1 pair, whose VSS bars carry a
fourth strap and 112 stacks. A stack has three cuts on V4, V6, V7 and V8 and
one on V5. Bank 0 needs no move because its next VSS strap begins 0.67 um
east of the macro.

.. list-table::
   :header-rows: 1

   * - SRAMs
     - Net
     - M9 straps on the bars (west edge, um)
     - Stacks per SRAM
   * - bank 1
     - VSS
     - 50.87, 56.27, 61.67 and 67.07
     - 112
   * - bank 1
     - VDD
     - 53.57, 58.97 and 64.37
     - 84
   * - bank 0
     - VSS
     - 2.27, 7.67 and 13.07
     - 84
   * - bank 0
     - VDD
     - 4.97, 10.37 and 15.77
     - 84

The analysis holds the M9 straps at the supply and reports each SRAM at one
point near its centre, and on both nets the ten SRAMs rank by drop as they
rank by the distance from that point to the nearest stack. With the pair at
the tile edge (release 1.0) the worst drop was 4.23 mV (0.60%) on VSS at
``u_bank1.u_half1.u_ram``. With the pair moved, the worst VSS drop is 4.17 mV
(0.60%) at ``u_bank3.u_half1.u_ram`` (run 012).

RTL freeze
----------

The RTL is frozen at commit b81f464, after the forced-cut change that review
finding R12 called for. A later change to ``rtl/`` needs a reason from a
report, a review finding or a failing test, and the commit that makes it
gives that reason.

Since the freeze, ``hit_bank``, ``trigger_matcher`` and ``rob_top`` check the
parity of every refill read and flush the store at the next wrap after a link
error, for review finding R22 (see :doc:`design_review`). The ``link_upset``
probe run failed on the frozen RTL.

For review finding R24 (see `Expiry across a latency raise`_),
``crossing_ring`` decides expiry against a raised latency from the edge after
its write, because the ``latency_raise_expiry`` probe run lost hits on the RTL
before that change. The ``expiry_recheck`` test of the ``window`` run repeats
three of its rounds in the sign-off bench. In one of them the expiry of the
oldest crossing is no longer due at its read and the scheduler goes back to
waiting, and the next frame must carry every hit of the crossing after it.

ECO 1
-----

Release 1.0 (commit d471fbb) is the block that chip integration holds, so
the fix for F9 (see :doc:`design_review`) is made by ECO on its finished
database, and the frozen RTL, testbench and flow still rebuild that database
exactly. The changes to the RTL and the testbench are patches in ``eco/``,
which ``make eco-source`` applies to a copy under ``build/eco1/src``. The
copy is the RTL that ships, and CI's function checks run on it.

At a strobe that changes no latency, the sequencer used to shift its window
buffer only when the base was on the window, and a base left elsewhere, on
the window of a latency written back before the strobe or of a queued frame,
was moved two edges later by the retarget. The patch moves such a base to the
next window at the strobe, as a latency change does, so the settling time of
a write that leaves the effective latency unchanged is that of a real change.
The same patch covers a lowering written back. The testbench patch makes the
model follow the Interface's expiry rule for a raise that meets a backlog of
due crossings (F10, F11), adds ``latency_writeback`` to the ``window`` run and
adds the ``latency_sweep`` test (see `Latency changes near a strobe`_).

``make eco1`` is the scripted stage on ``build/rob_top/8_final.odb``:

#. The patched copy is synthesized with the frozen synthesis script.
#. Both netlists are cut at every register, clock gate and SRAM, and each
   next-state function is simulated on 16,384 random vectors. Of 13,033
   functions 14 differ, all in the sequencer: ``base[7:0]``,
   ``base_moved``, ``pending[3]``, ``pending[4]``, ``ready[0]``, ``ready[1]``
   and ``ready[4]``. The simulation only selects the cones. The equivalence
   check of sign-off proves the finished netlist against the new one.
#. The fan-in cones of those registers are copied into the database, 80
   gates with 18 to 25 for each register, since a net of the new netlist that
   matches a net the database still holds is taken from the database. The
   gates of the old cones that nothing else reads, 58 of them, are removed.
#. Every path between ``clk`` and ``axi_clk`` that holds less than 15 ps of
   hold slack at FF or SS gets one delay cell at its capture pin, so that the
   block tolerates an offset of at least 10 ps between the two clock roots
   (see :doc:`integration`). In release 1.0 these are 25 pins of
   ``s_axi_rdata``.
#. The new cells are placed in free sites with every other cell locked, and
   the nets of the new, removed and delay cells get an incremental global
   route.
#. Every signal net is routed again from its guides, as in the route stage
   of release 1.0.

Routing only the touched nets was tried first (run 011). The router ripped up
untouched nets around the new wires and stopped with DRT-1231, a pin without
access point, on a register that the fix does not touch
(``u_matcher.entry_count[11]`` SE). With the wires of the nets around that pin
taken off as well, it stopped again later in the same way on two other pins
(``u_bank0.desc_tail[49]`` SE and ``answer_tag[7]`` SI). The stage therefore
routes every signal net again, which keeps the placement and the clock tree
but not the release's wires.

A metal-only fix was not possible, because the block
has no spare cells. It would have needed about 80 spare gates near the
sequencer, mostly AO21, OA211, NAND2 and XNOR2, and 25 delay cells beside the
read-data registers, all placed and tied off before release 1.0 was routed.

Verification
------------

Every run of the testbench checks each frame word and each register read
against the reference model. The twelve runs below make up the sign-off bench,
each selected by ``+test=NAME``, and the findings that each covers are those
of :doc:`design_review`. Probe runs reach into the design and are built by
``make -f tb/review.mk``, outside the sign-off bench. ``make ci`` runs the
``link_upset`` and ``latency_raise_expiry`` probe runs, and the twelve runs
again with hierarchical probes, which assert that every hit a bank takes
arrived at the bank's count. The ``intake_rate`` probe run fails (review finding R23) and is
left out of CI. The protocol models of the hit store are described in
:doc:`hit_store`, section Protocol models.

At the sign-off of run 008 the bench covered 99.2% of the lines and 99.0% of
the branches, and the mutant check caught all 30 mutants and 19 of the 20 in
control logic. The survivor is mutant 94 (see `Fetch tag of slot 0`_).

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 15 70 15

   * - Run
     - Traffic and checks
     - Findings
   * - ``workload``
     - 0.75 hits per port and crossing and a trigger about every 20 crossings
       for 1,000 crossings at the default latency, printing the figures that
       the sign-off limits hold
     - R2
   * - ``burst``
     - for each bank, both ports at peak offer into the idle bank with
       ``cd_ready`` checked high, then during its own 40-hit readout with
       ``fr_ready`` high half the time, no hit lost and the cycles with
       ``cd_ready`` low reported. The chase then holds a half in about half
       the cycles, and no intake rate is checked.
     - R9
   * - ``ages``
     - hits at ages 16 and 17 and from the future around strobes while the
       bank is read out, and back-to-back hits of one crossing from both ports
       of a pair across a strobe. Then the tests of the second review,
       ``strobe_order``, ``empty_window``, ``late_bank`` and ``bank_behind``.
     - R2, R5, R19, R20, R21
   * - ``window``
     - *L* = 127 at *W* = 4, then *L* = *W* + 17 for each *W* with triggers one
       or two edges after a strobe and the latency limits checked on frames
       without contention, *L* raised to 127 and *L* written below its floor.
       Then the tests ``latency_settle`` (see `Latency write near a strobe`_),
       ``after_queue`` (see `Trigger after a queued frame`_),
       ``expiry_refetch``, ``expiry_before_raise`` and ``expiry_recheck`` (see
       `Expiry across a latency raise`_), and with the ECO patches
       ``latency_writeback`` (see `Latency changes near a strobe`_).
       ``expiry_refetch`` raises *L* so that the oldest crossing of a frame
       held by ``fr_ready`` becomes the oldest crossing of the next window,
       in nine rounds of ``fr_ready`` and trigger timing
       around the strobe. Since the change for R24 the expiry of that crossing
       no longer reads it after the next frame has fetched it, so the test
       checks only that the next frame arrives and matches the model.
     - R1, R4, R11, R13, R24
   * - ``queue``
     - a ninth and tenth trigger with the queue full, then a frame being sent
       and three queued frames held by ``fr_ready`` until a forced expiry
       reaches them, and a frame cut from the queue in every queue entry,
       with ``FRAMES_TRUNCATED`` read past its low byte. Then
       ``trigger_rate`` (see `Trigger rate`_). Since commit 8cb4bd6 the run
       checks 876 queued headers against the bound of 13 + *W*, up from 697.
     - R14, R16, R20
   * - ``forced_cut``
     - at *W* = 1 and *L* = 127, three short frames held by ``fr_ready``,
       which rises 1 to 16 edges before the strobe that forces their
       crossing, so that the cut falls before and after a header, then a
       complete frame after the cut. Then the tests ``forced_drain``,
       ``queued_loss``, ``forced_empty``, ``overdue_behind_cut``,
       ``overdue_selected`` and ``overdue_dense`` (see `Forced expiry and a
       queued frame`_), and ``cut_intake``, in which bank 2 is offered a hit
       in every cycle while a cut drops about 170 words of bank 0 and must
       take at least 20 hits in every 40 edges and send all of them later.
       Only ``forced_drain`` and ``cut_intake`` place a cut on purpose while
       words wait in the front buffers.
     - R12, R14
   * - ``store_full``
     - bank 0 filled until ``cd_ready`` falls, a burst into the full bank,
       then bank 2 filled at peak offer, checked to discard hits for want of
       a slot and to recover. Banks 0 and 2 discard 24 hits, counted in
       ``HITS_DROPPED``, show 256 free slots once the burst has expired, and
       send exact frames of banks 0 and 1 after it.
     - R3, R15, R17, R18
   * - ``sync``
     - ``bx_sync`` without a strobe, at the wrap, misplaced during a frame
       with hits at the flush edge, and misplaced while idle. Then
       ``flush_queue``, a frame truncated by a flush while ``fr_ready`` is
       low with two frames queued behind it, whose next header is held to
       13 + *W*.
     - R1, R8
   * - ``axi``
     - unmapped and read-only addresses, byte strobes, address and data in
       either order, a write and a read at one edge, a write at a strobe,
       ``HITS_DROPPED`` and ``TRIGGERS_ACCEPTED`` driven on consecutive edges,
       then three resets of the axi_clk domain in mid-traffic, each with a
       write just before it and a read right after it, with no handshake
       output high during a reset. The other counters are checked against the
       model wherever they are read.
     - R7, R10
   * - ``clk_reset``
     - resets of the clk domain during a frame, with hits, triggers and
       register reads around them, and *L* raised from 30 to 60 in between.
       Triggers follow from the first strobe after each reset. A hit is
       offered as a reset ends and held until the strobe with ``bx_sync``, and
       a reset is followed by strobes without ``bx_sync``. After a clk reset
       the first access is the strobe with ``bx_sync``, because the ports
       stay closed until then.
     - R1, R6, R7
   * - ``parity``
     - wrong hit parity in banks 0 and 2, then 1 and 3, then wrong ring
       parity, an injected hit word refilled after expiry, and injected ring
       words at expiry, each followed by the flush at the wrap. Then
       ``parity_pair`` (two failed hit words ahead of a good one in one bank,
       with the good hit sent alone, both failures counted, and the header
       held to 7 edges and one for each of the two reads),
       ``parity_gap`` (a failed word ahead of a good one, held to the
       contention-free bounds and *n* + 2 cycles with one more for its read,
       then injection changed amid random traffic with triggers in bursts) and
       ``inject_merge`` (ring words stored with wrong parity through a merged
       close, read as empty and flagged, their slots kept until the flush at
       the wrap).
     - R22
   * - ``occupancy``
     - *L* = 127, *W* = 4 and 16-cycle strobes for 2,500 crossings with
       continual expiry, with the free slots read every 20 crossings and all
       slots free at the end
     - R3

In the ``ages`` run, ``strobe_order`` checks crossings 5 and 6 exact (R19),
``empty_window`` has its header 4 edges after the trigger at *L* = 100 (R20),
``late_bank`` makes frames wait for a bank two crossings behind at *L* = 18 and
carry its hits (R20), and in ``bank_behind`` bank 0 closes *x* 13 edges after
bank 1 closes *x* + 1, with both crossings exact (R21). The probe runs
are ``link_upset`` (R22, an upset link of a free slot in bank 0),
``intake_rate`` (R23, 59 of the first 60 free slots in one half),
``latency_raise_expiry`` (R24) and ``latency_writeback``. The last lowers *L*
to 21 at *W* = 4, raises it by 8 to 12 and writes it back 6 or 10 edges later,
with the next strobe 0 to 6 edges after the write-back and one trigger a
round from *S* + 1 to *S* + 13. It fails on the frozen RTL, where a trigger at
*S* + 5 + *W* or *S* + 6 + *W* after a write-back one or two edges before the
strobe has its header 9 edges after it, against 7, because the strobe takes
the place of the sequencer's move back from the window that the raise
selected (F9). With the ECO patches it passes and joins the ``window`` run.
With the strobe on the write-back's edge and a raise of 9 or more, a crossing
that reached *L* + 8 at the lowering strobe is still carried by the next
frame, which the Interface now allows (F10, see `Latency changes near a
strobe`_).

No failing case of R1 to R10 recurs with the changes made after the first
review. The latency checks of the ``window`` run follow the settling time of
R13, and ``after_queue`` checks each trigger of R11 against the rule that
applies to it.

Reference model
~~~~~~~~~~~~~~~

The model treats a due crossing as expired once the last frame that holds it
has left (see `Expiry across a latency raise`_). A crossing that falls due
while older ones still wait for their expiry, after *L* is lowered or a frame
that held them has left, is taken as surely expired only once 10 edges have
passed for it and for each crossing ahead of it, twice the 5 edges that one
expiry takes. Until then a frame after a raise may hold it whole or miss it
in full. A raise written meanwhile holds that time back until it is written
back, and a raise that a strobe takes leaves the crossing unsure. Every
crossing of unsure expiry is checked to be whole or missing in full, never in
part. The model counts every strobe that forces a crossing, empty crossings included, and exempts a queued header from
the bound only after a frame that was cut after its header with hits missing
(commit 8cb4bd6). The ``forced_empty`` and ``queued_loss`` tests show both, with
22 edges (20 + *W*) at a strobe one edge before the trailer, and a header after
a crossing lost in the queue held to the bound. The ``queue`` and
``forced_cut`` runs check every forced expiry by the rule of the Interface, a
prefix per port with the flag set when a hit is missing.

The window around a forcing strobe in which a queued header may be late was
first set at 19 edges from a measurement at *W* = 1 and *L* = 127. It is now
derived in `Forced expiry and a queued frame`_. A cut that drops words of the
frame before can end after that frame's trailer however early its strobe
came, which the 19-edge rule missed, and the Interface now exempts the header
after such a frame.

Behind a cut of the frame before, the model lets a forced expiry run
max(2 + 5\ *j*, 6\ *j* - 2) + 2\ *m* edges past that frame's trailer, for
*j* crossings that come overdue behind it, *m* of them selected by a queued
frame, as derived in `Forced expiry and a queued frame`_. It first allowed 16
edges, which was too few, because the ``overdue_behind_cut`` test saw the RTL
force such a crossing with a strobe 27 edges after the trailer. The
allowance of 1 + 6\ *j* that followed took its sixth edge from a trace.

When a bank has run out of slots, the model cannot tell which waiting hits of
a crossing were stored, so it counts every unsent hit of a cut crossing that
the bank may hold as one that the cut may drop, with one idle cycle each. This
can allow more idle cycles in a cut frame than the bank stored hits.

The model and the runs leave these cases open:

* The allowance behind a cut assumes that the window buffer of the cut frame
  was complete at the forcing strobe. If that frame goes back to tracking
  after the strobe, up to four more fetches could come ahead of the expiry
  reads. No run builds that case, and none builds a trailer 5 or more edges
  after the last dropped word, so the 6\ *j* - 2 term is derived but not
  simulated. A selected crossing that is reached before the trailer is not
  treated apart.
* After a rise of the latency, an empty crossing that expired before the rise
  is still taken as forced at the forced age, which allows a truncation flag
  and exempts the next header there.
* The formal check of mutant 94 is undecided (see `Fetch tag of slot 0`_).

Derivations
-----------

Link chase
~~~~~~~~~~

The chase loop starts at the clock edge that reads an entry and ends at the
address pins of both halves of the bank one cycle later. The half that was
read is known from a register, so the read data are selected early. Link[7] of
the selected word then picks one of two arbitration outcomes, both worked out
from registers, and link[6:0] passes one 2:1 multiplexer
to the address pins. The loop therefore holds the SRAM clock to output, one
select between the halves, one 2:1 select of the enables and addresses, the
buffering to both halves and the SRAM setup.

The synthesis estimate of this loop, and of the parity check that ends a
chase, is given in :doc:`hit_store`, section Timing estimate. It rests on the
typical SRAM view and has no wires, so the placed run must confirm it.

Port budgets
~~~~~~~~~~~~

Every data input and output passes one register at the boundary, so each
budget covers a wire and one flip-flop. The input and output delays leave the
following part of the period inside the block, after the 33 ps setup
uncertainty. The flip-flop takes 30 ps of setup on inputs and 90 ps of clock to
output on outputs.

.. list-table::
   :header-rows: 1

   * - Interface
     - Period
     - Delay outside
     - Inside
     - Wire and buffers, inputs
     - Wire and buffers, outputs
   * - column drain (``cd_*``)
     - 1087
     - 450
     - 604
     - 574
     - 514
   * - fast-OR (``fo_in``, ``fo_out``)
     - 1087
     - 500
     - 554
     - 524
     - 464
   * - frame stream (``fr_*``)
     - 1087
     - 390
     - 664
     - 634
     - 574
   * - trigger and strobe (``trig_*``, ``bx_*``)
     - 1087
     - 555
     - 499
     - 469
     -
   * - AXI4-Lite (``s_axi_*``)
     - 2174
     - 1000
     - 1141
     - 1111
     - 1051

All figures are in ps. The flip-flop figures are for SDFHx1 (ASAP7 LVT, SS,
73 ps clock to output and 30 ps setup at 2.9 fF), which the scan step puts in
place of the DFFHQNx1 of synthesis. Into 5.8 fF its clock to output rises to
90 ps, which is the figure taken for the boundary registers that drive ports.

Once the clock tree is built, its insertion delay adds to the input figures
and comes off the output figures, so the outputs are the ones to watch. The
boundary registers sit under their pins, so the wire itself is short. The
tight part is the fast-OR, whose stage 1 must stay in band 1 and stage 2 along
the south edge.

Some ports carry logic inside their share. ``cd_ready`` is formed from
registers and passes the reset gate (see `Column-drain ingress`_).
``fr_ready`` drives the load enables of the output register and the skid
buffer, about 130 flip-flops, so its 634 ps cover a buffer tree. The AXI4-Lite
inputs reach their registers through the address decode of the slave.

Hit-store occupancy
~~~~~~~~~~~~~~~~~~~

Each port averages 0.75 hits per crossing, so a bank receives 2 x 0.75 = 1.5
hits per crossing. A hit stays in the store from its arrival until its
crossing expires at age *L* + 8, so on average a bank holds about 1.5 x (*L* +
8) entries.

.. list-table::
   :header-rows: 1

   * - Case
     - Crossings held
     - Entries held
     - Free of 256
   * - *L* = 64 (default)
     - 72
     - 108
     - 148
   * - *L* = 127
     - 135
     - 203
     - 53
   * - each crossing held to the forced age
     - 144
     - 216
     - 40

If hits arrive independently, the number held at *L* = 127 has a standard
deviation of about 14.2 entries, so the 53 free entries are about 3.7 standard
deviations. A full bank first holds its FIFOs until ``cd_ready`` falls, and
discards a waiting hit only after two strobes (see `Hit store`_).

The forced age follows from the ring. Ages 0 to 16 are open and held in
flip-flops, and the 128 ring entries hold ages 17 to 144. Crossing *t* + 128
closes when the count reaches *t* + 145 and is written to entry *t* mod 128,
so the chains of crossing *t* must be returned by count *t* + 144. At the
largest latency a crossing is due at age 135, which leaves 9 crossing
intervals (at least 144 cycles) for the triggers that still select it.

Bank intake and FIFO depth
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port offers at most one hit every two cycles, so both ports of a pair at
their peak offer one hit per cycle to the bank. Once the fresh slots are used,
each stored hit takes two accesses (a write and a refill read). A bank that is
not being read out has two halves and can store one hit per cycle, which
matches the peak offer. While the bank is being read out, the chase holds one
half in each cycle, and the target is one hit every two cycles.

A readout of *n* hits of one bank holds the chase for *n* cycles. With both
ports at their peak and the intake at its target, the backlog grows by half a
hit per cycle, to *n* / 2 hits shared by the two FIFOs of the pair, or *n* / 4
per FIFO. The FIFOs absorb it without ``cd_ready`` falling while *n* is at
most 4 x ``FIFO_DEPTH``.

.. list-table::
   :header-rows: 1

   * - ``FIFO_DEPTH``
     - Readout absorbed at peak offer
     - Flip-flops in the FIFO places
   * - 6
     - 24 hits
     - 3,072
   * - 8
     - 32 hits
     - 4,096
   * - 12
     - 48 hits
     - 6,144

An average readout at *W* = 4 is 4 x 1.5 = 6 hits per bank, so the planned
depth covers more than five times the average. A longer readout at peak offer
holds the excess back in the column-drain logic with ``cd_ready`` low, and no
hit is lost. At peak offer the idle intake only matches the offer, so the
backlog drains when the offer falls below the peak, which at the average load
of 0.75 hits per port per crossing is almost at once. An expiry splice takes
one access of a half per crossing interval, and each strobe stops the intake
for the few cycles in which the bank's stages drain before its count advances.
The FIFOs absorb both like any other stall.

**Open item.** During a chase a refill can start only when the free-list head
lies in the half that the chase leaves free, and not in the cycle in which the
previous refill returns, because the link path then serves the chase. That
allows about one refill every three cycles, so a long readout of the bank's
own chains tends to about 0.33 hits per cycle. The bank's unit simulation,
with both FIFO heads offering a hit in every cycle, measured 0.67 to 0.76 hits
per cycle during a 20-hit readout, 0.61 to 0.71 at 40 hits, 0.52 to 0.57 at
80 hits and 0.42 at 160 hits, so the target of one hit every two cycles is met
only for readouts up to about 80 hits. Each strobe also stops the intake for
about four cycles while the bank's stages drain, where the Interface chapter
allows one cycle for a splice. Raising the rate needs a second followed link
on the path from the SRAM output to the next address, which is the bank's
critical path. The targets stay as the Interface chapter gives them.

The idle rate of one hit per cycle also fails when the free list starts with a
long run of slots of one half. The fresh-slot counter alternates halves in the
order in which hits arrive, so when two crossings arrive alternately, each
crossing's chain lies in one half, and its splice puts a run of that half at
the head of the free list. Each refill then reads the half that the next hit
must also write, once the prefetch set has no slot of the other half left. The
``intake_rate`` probe run measured 0.5 hits per cycle from such a list with no
readout, and 0.36 during a readout of 150 hits. Keeping both halves in the
prefetch set would need a free list for each half, or chains that alternate
halves. A trial with two free lists reached 0.95 and 0.38 on the same run and
added 233 ps to the bank's path from the SRAM output to the next address, so
it was not taken (see `Two free lists per bank`_). The rate is bounded by the
halves of the free slots themselves. While a live chain lies in one half, the
bank's free slots lie mostly in the other, and each hit then costs two
accesses of that half. The targets stay as the Interface chapter gives them,
and this case stands as an open item. The shortfall fills the pair's FIFOs,
and a port whose FIFO is full holds ``cd_ready`` low.

A forced cut adds a further case of the same kind. A dropped chain is read at
one entry per cycle whatever ``fr_ready`` does, so it holds a half for as long
as a readout of the same length. Its slots return to the free list only when
the drop has ended (see `Crossing ring and expiry`_), so meanwhile the bank
stores in its other free slots, and after a second cut chain of the same bank
only in its prefetch set and its fresh slots. The other banks are not held.

Two free lists per bank
~~~~~~~~~~~~~~~~~~~~~~~

A trial gave each bank a second free-list head register and length. A splice
joined the list named by the half of the chain's head, and a refill read the
head register of either list, or the link returned by the refill in flight,
preferring a source whose half left the hit write a slot of the other half.
On the ``intake_rate`` probe run it raised the rate with no readout from 0.5
to 0.95 hits per cycle, and during the readout of 150 hits from 0.36 to 0.38,
so the run still failed. At the start of that readout one list held 3 slots
and the other 87, most of them in one half. A chain that lies in one half and
stays live leaves the bank's free slots in the other half, so no order of the
free lists restores the balance.

A synthesis of the bank alone (ASAP7 LVT at SS, no wires, as for the estimate
in :doc:`hit_store`, section Timing estimate) put the path from the SRAM read
data to the SRAM address at 1,008 ps over 24 cells, against 775 ps over 16
cells without the trial. That is a slack of -4 ps against +229 ps, because the
refill choice joined the late half select of the followed link. The trial was
therefore not merged, and the bank keeps one free list. The twelve bench runs
and the ``link_upset`` and ``latency_raise_expiry`` probe runs passed on it.
The trial is recorded with commit 6f4ca79.

Counter and slot timing
~~~~~~~~~~~~~~~~~~~~~~~

A status counter registers the events of a cycle before it adds them, so an
event raised in the cycle after edge *k* is counted at edge *k* + 2, and a read
returns what was counted before the edge that takes it. A hit discarded for its
age is flagged in the cycle after the FIFO's check, so a hit taken at edge *e*
is counted at *e* + 3. Triggers and sync errors are counted earlier. A trailer
is counted one edge after the frame builder puts it out, which is no later
than the edge that transfers it.

A hit taken at edge *e* is in its FIFO at *e* + 1. A bank at the hit's count
with room in stage 1 takes it at *e* + 2 and writes it to the SRAM at *e* + 3.
Stage 2 then takes its slot out of ``FREE_SLOTS`` at *e* + 4, and
``HITS_STORED`` counts it at *e* + 5. Every hit that the bank takes first from
its pair's FIFOs delays it by the cycle or two that the intake rate gives. The
strobe stall of `Bank intake and FIFO depth`_ comes on top of this whenever
hits of the crossing before still wait at a strobe, and was 3 cycles in a
directed simulation with both ports of bank 0 offering in every cycle.

A crossing that falls due at the strobe sampled at edge *s* is flagged due at
*s* + 2. The expiry scheduler reads its ring word at *s* + 4 and requests the
splices at *s* + 5, and each bank takes its splice at *s* + 6. The splice
write, and the return of the slots to ``FREE_SLOTS``, follow at *s* + 7, or at
*s* + 8 when a refill is in flight, since no further refill starts while a
splice waits. A readout fetch takes the ring port ahead of an expiry read and
delays it by one edge. With no trigger waiting, the window buffer makes one
fetch after each strobe and at most five after a change of the effective
latency. When the fetch after the strobe takes the ring port at *s* + 4, the
ring word is read at *s* + 5, the bank takes its splice at *s* + 7, and the
slots return at *s* + 8, or at *s* + 9 with a refill in flight. A read
returns the value from before the edge that takes it, so the slots show in a
``FREE_SLOTS`` read taken at *s* + 10, which is the Interface's bound (Expiry).
The scheduler settles for one cycle after each crossing, so a backlog expires
one crossing every 5 edges. In a directed simulation, 137
crossings that fell due singly with refills running returned their slots at
*s* + 7 or *s* + 8, and 43 that fell due at once after ``LATENCY`` was lowered
from 60 to 18 stayed within these figures.

A trigger sampled at count *c* with *L* = *W* + 17 selects crossing *c* - 18
last, which a bank closes when its count passes *c* - 2, after it has stored
every hit taken up to the strobe that ended crossing *c* - 2. A bank that is
the second of its pair to close the crossing reads the ring word back and
merges its half, which takes 4 edges. The crossing counts as written one edge
later, and the tracking fetch fills its slot 5 edges after that, unless the
strobe before the trigger shifts the buffer first, after which no fetch is
made for two cycles. In a directed simulation bank 0 took 1 to 16 hits of
crossing *c* - 2 up to that strobe, strobes came 16 edges apart, and one
trigger a round was sampled 1 to 14 edges after the next strobe *S*. When
the last of those hits was counted 9 or more edges before *S*, every header
came 6 edges after its trigger. When it was counted 8 edges before *S*, the
trigger 1 edge after *S* had its header at 9 edges. At 7 edges, triggers up to
2 edges after *S* had it at 9 edges, and at 5 or 6 edges, triggers up to 5
edges after *S* had it at 9 to 11 edges. The Interface adds one edge for an
expiry read that takes the ring port ahead of the merge, and 5 edges for each
further crossing that the bank must close first, 4 for its merge and one for
an expiry read.

Trigger to header and first hit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Edge 0 is the edge that samples ``trig_valid``. The table follows a trigger
that starts at once, with its window ready in the buffer and ``fr_ready``
high.

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Action
   * - 0
     - trigger matcher
     - ``trig_valid`` and ``trig_tag`` enter the boundary register
   * - 1
     - trigger matcher
     - the trigger enters the queue as started, the frame description enters
       the frame builder's waiting register, and the descriptor of each
       bank's first chain enters its chase request register
   * - 2
     - bank
     - the chase is accepted, and the frame builder takes the frame
   * - 3
     - bank
     - the SRAM half reads the head of the chain
   * - 4
     - bank
     - the checked word enters the output FIFO
   * - 5
     - frame builder
     - the word enters the front buffer, and the header enters the output
       register
   * - 6
     - frame builder
     - the header is transferred, and the first hit word enters the output
       register
   * - 7
     - frame builder
     - the first hit word is transferred

The testbench measures 6 and 7 edges in the workload run, against limits of 7
and 10. The header of a frame with no hit enters the output register at edge 3
and is transferred at edge 4.

An error token read ahead of the first hit word in the same bank takes that
bank's read at edge 3. It enters the output FIFO at edge 4 and is dropped at
edge 5, when the hit word read behind it enters the FIFO, so the header and the
first hit are transferred at edges 7 and 8. Every further token in that bank
adds one edge, and a token that ends a chain with further words adds two. Two
tokens therefore give edges 8 and 9. The Interface adds one edge to its bounds
for each read that a failed word takes ahead of the first hit word of its bank,
or in a bank that sends no hit word (Triggers), which allows 9 and 12 for two
tokens. A single token in another bank delays nothing, because its chain is
passed over in the cycle in which it is dropped. Each further token of that
bank ahead of the first hit word adds at most one edge. A frame whose chains
all end in tokens sends its header in the cycle in which the last token is
dropped, so *k* single-word chains in one bank give the header at edge 5 + *k*.

A frame is released when its description enters the frame builder's waiting
register, which is edge 1 in the table. With the banks idle and ``fr_ready``
high, its header is transferred 5 edges after the release and its first hit
word 6 edges after it. The header of a frame with no hit follows 3 edges after
the release.

A trigger that does not start at once is written to the queue at edge 1 and
selected at edge 2. If the buffer does not hold its window, the buffer moves at
edge 3. No fetch is requested in the cycle after a move, so the *W* fetches are
registered at edges 5 to 4 + *W*, one per cycle. A fetch is read by the ring
SRAMs at the edge after it is registered, and its answer reaches the slot two
edges later. The last slot is filled at edge 7 + *W*, the frame is released at
edge 8 + *W*, and its header and first hit are transferred at edges 13 + *W*
and 14 + *W*. No strobe or tracking fetch can delay this path, because the
buffer does not move while a frame is being set up. Only a pending forced
expiry holds it. This is the bound that the
Interface chapter gives for triggers outside the contention-free case.

A queued frame starts in the cycle after the queue head has moved past the
frame before it, which is one edge after that frame's trailer is transferred,
and then takes the same path. With its window still in the buffer it is
released 4 edges after that trailer, so its header follows after 8 idle cycles
(6 for a frame with no hit). When the buffer must fetch *f* of its slots first,
the idle time is 12 + *f* cycles, at most 12 + *W*. Error tokens ahead of the
first hit word add to the idle time as they add to the header delay above, so
a frame that needs all *W* fetches and has one such token sends its header 14
+ *W* edges after the trailer before it, which is the Interface's 13 + *W* and
one edge for the token's read.

.. list-table:: Window buffer away from the current window
   :header-rows: 1
   :widths: 30 70

   * - Cause
     - Triggers that can find their window incomplete
   * - a queued frame set up before this trigger (its trailer transferred at
       edge *E*)
     - sampled at edges *E* + 1 to *E* + 5 + *W*
   * - a write that changes the effective latency, taken by the strobe sampled
       at edge *S*
     - sampled from the write to edge *S* + 4 + *W*

After a queued frame the sequencer goes back to tracking once the frame's last
chase request is made, which is 3 edges before the trailer at the latest (an
empty frame, edge *E* - 3). It moves the buffer to the current window two edges
later, at *E* - 1, and registers the fetches at edges *E* + 1 to *E* + *W*, so
the window is complete at edge *E* + 3 + *W*. A strobe sampled while these
fetches run moves the buffer down one slot, drops the fetch of the slot that
leaves it and stops requests for two cycles, which delays the last answer to
edge *E* + 6 + *W* at most. A trigger sampled from edge *E* + 6 + *W* on
therefore finds its window ready. Strobes at least 16 edges apart allow only
one such strobe. With the patch of `ECO 1`_ a strobe sampled before the move
takes its place and moves the buffer to the next window at once. The review of
the patch swept the ``fr_ready`` phases and triggers from *E* to *E* + 15 at
*W* = 1 and 4, and found the same worst headers as on the frozen RTL.

After a write that changes the effective latency, the sequencer sees the
pending value two edges later and moves the buffer to the window that the next
strobe will select in the cycle after. When the write is taken one or two
edges before the strobe at *S*, the move coincides with the strobe and happens
at *S* + 1. The fetches are then registered at *S* + 3 to *S* + 2 + *W*, and
the window is complete at *S* + 5 + *W*. An earlier write completes the window
earlier. A trigger sampled between the write and the strobe finds the buffer on
the pending window and takes the slow path back to its own window. A write
back to the effective value one or two edges before the strobe left the buffer
on the pending window on the frozen RTL, and the retarget two edges after the
strobe was late for a trigger at *S* + 5 + *W* (F9). With the patch of
`ECO 1`_ the strobe moves the buffer to the next window, as after a change.

A simulation of the RTL outside the testbench confirmed both rows edge by edge
for *W* = 1 to 4: after a frame queued across 1 to 6 strobes, with a strobe at
each offset from *E* - 17 to *E* + 17 and triggers at *E* + 1 to *E* + 14, and
after writes that raise and lower *L* taken one to four edges before the
strobe, with triggers from six edges before to twelve edges after it. The
largest header delays seen were 13 + *W* edges for frames with hits and 11 +
*W* for empty frames.

Trigger after a queued frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Frame F1 at *W* = 4 has no hit and was queued across two strobes, so the
sequencer aligned the buffer back to F1's window before releasing it. F1 is
released at edge *R*, its header is transferred at *R* + 3 and its trailer at
*R* + 4, and its entry leaves the queue at *R* + 5. The buffer tracks the
current window again only once F1 is no longer being set up. It moves at
*R* + 1 at the earliest, and the first fetch, for slot 3 of the current
window, is registered at *R* + 3, read at *R* + 4 and lands at *R* + 6.

Trigger F2 is sampled at *R* + 5. At its edge 1 (*R* + 6) the queue is empty,
``fr_ready`` is high, the banks are current and the latency has not changed,
but slot 3 is not yet valid. F2 is queued, aligns at *R* + 7, checks at
*R* + 8 and is released at *R* + 9, so its header is transferred at edge 9 and
its first hit at edge 10. When F1's window lies five or more crossings back,
four fetches are needed, and the header moves to edge 11 and the first hit to
edge 12. The position of the buffer is not visible at the ports.

Setting up a queued frame in *W* slots of its own, or holding its descriptors
in the chase request logic, would keep the five tracking slots on the current
window. The buffer was left as it is. The Interface instead requires the
trailer of every earlier frame to have been transferred at least 6 + *W*
edges before a contention-free trigger, and the last edge that can find the
window incomplete is derived in `Trigger to header and first hit`_.

The ``after_queue`` test of the ``window`` run builds this case. F1 is queued
across two or five strobes, ``fr_ready`` rises at three phases of the strobes,
and F2 is sampled 0 to 15 edges after F1's trailer at *E*. For the 60 triggers
from *E* to *E* + 9 the header came at most 17 edges and the first hit at most
18 edges after the trigger, which are the bounds of 13 + *W* and 14 + *W*. The
header reached 17 edges when F2 was sampled at *E* + 3 with a strobe at the
same edge. The 36 triggers from *E* + 10 on had their header and first hit at
edges 6 and 7. The first F2 with its header at edge 6 fell between *E* + 6 and
*E* + 10, depending on the strobes.

Latency write near a strobe
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``LATENCY`` is changed from 64 to 21 at *W* = 4 by a write taken at the
``axi_clk`` edge one ``clk`` edge before a strobe sampled at edge *S*. Only a
write at the strobe edge itself is deferred, so the new value is taken at *S*.
The configuration is sampled at every edge, so the buffer can move at *S* + 1
at the earliest. Its first fetch is registered at *S* + 3 and lands at *S* + 6,
and the four slots of the new window are complete at *S* + 9. A trigger
sampled at *S* + 1 to *S* + 8 therefore finds its window incomplete and is
queued. A trigger at *S* + 1 is released at *S* + 11, and its header is
transferred at edge 15.

The Interface therefore exempts triggers from the write to edge *S* + 4 + *W*,
with *S* the strobe that takes the new value, since a write at a strobe edge
is taken at the following strobe. Exempt triggers have their header within
13 + *W* edges and their first hit within 14 + *W* (17 and 18 at *W* = 4). The
slow path is derived in `Trigger to header and first hit`_, and no strobe or
fetch in flight lengthens it.

The ``latency_settle`` test of the ``window`` run takes writes zero to four
edges before a strobe, moving *L* up and down between 30 and 36 at *W* = 1 and
4 and between 21 and 64 at *W* = 4, with one trigger at each edge from the
write to *S* + 8 + *W*. The 330 triggers in the settling time had their header
within 13 + *W* edges (14 at *W* = 1, 17 at *W* = 4) and their first hit within
14 + *W*, and both bounds were reached. The 120 triggers after it had them at
most 6 and 7 edges after the trigger.

Forced cut before the header
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At *W* = 1 and *L* = 127 a crossing is forced 17 crossing intervals after the
trigger that selects it, so a few frames held by ``fr_ready`` are enough to
reach the forced age. F0 is held, and F1 waits in the queue with its only hits
in crossing *t*, two of them in bank 0. ``fr_ready`` rises, F0's trailer
leaves and F1 starts. During F1's set-up the count reaches *t* + 144. The
forced expiry waits for the set-up, and at F1's release, with the map of
non-empty chains showing bank 0, the frame builder cuts *t*. Bank 0's two
words are read and dropped.

F1 was released as a frame with hits, and no hit word of it will reach the
front buffer. A header rule that read the map from before the cut would never
release the header, so the trailer would never be sent, the queue head would
never leave, and every later trigger would be queued until the queue was full
and then dropped. The cut therefore clears the crossing from the map, and the
header rule reads the updated map (see `Frame builder`_). The RTL already did
this when the case was found, so the stream did not stop. The trailer of a cut
frame waits until every dropped chain has ended, to avoid the next frame's
chase requests queuing behind a draining chase and its words following
dropped words in the same hit stream. The frozen RTL also holds the header of
a frame cut before its header until the dropped chains have ended, so that
the frame keeps its *n* + 2 consecutive cycles. The ``forced_cut`` run places
the cut before and after the header is released.

Forced expiry and a queued frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A forced expiry delays the header of a queued frame in two ways. While it is
pending, no readout starts, so it can hold the start of the frame. When the
frame itself selects the forced crossing and has started, the expiry waits
for its chases and then cuts the crossing, and the header waits for the cut.
Edge *S* samples the strobe that takes a crossing to the forced age, and edge
*E* transfers the trailer of the frame before. Without the expiry the queued
frame starts at *E* + 2 and is released at *R* = *E* + 8 + *f* after *f*
fetches (see `Trigger to header and first hit`_).

.. list-table:: Forced expiry of a crossing that no started frame selects
   :header-rows: 1

   * - Edge
     - Unit
     - Action
   * - *S*
     - trigger matcher
     - ``bx_strobe`` enters the boundary register
   * - *S* + 1
     - trigger matcher
     - the count advances, and the oldest crossing reaches age 144
   * - *S* + 2
     - crossing ring
     - the overdue flag is registered, and ``force_pending`` holds every
       readout start from this cycle on
   * - *S* + 3
     - crossing ring
     - the expiry scheduler enters its force state
   * - *S* + 5
     - crossing ring
     - after one cycle to settle, the scheduler goes to the read
   * - *S* + 6
     - crossing ring
     - the ring word is read
   * - *S* + 7
     - crossing ring
     - the splices are requested, and a queued frame that selects the
       crossing loses it
   * - *S* + 8
     - crossing ring
     - the banks take the splices, and the next crossing becomes the oldest
   * - *S* + 9
     - crossing ring
     - the overdue flag falls, so a readout can start at *S* + 10

The queued frame decides its start in the cycle after *E* + 1. It is held when
that cycle falls from *S* + 2 to *S* + 8, which is a strobe sampled from
*E* - 7 to *E* - 1, and it then starts at *S* + 10, which is *S* - *E* + 8
edges late. A strobe at *E* - 1 therefore puts the header 20 + *W* edges after
the trailer. Two cases change when the expiry ends.

* The frame being sent selects the crossing and has issued its chases. The
  scheduler then passes one cycle in its cut state when the frame has no
  chain of the crossing left, and two when it has, because the frame builder
  shows the cut as taken one edge after it marks the chains. The expiry ends
  one or two edges later. The queue entry of that frame holds the crossing
  until *E* + 1, so one edge applies to strobes up to *E* - 3 and moves the
  early end to *E* - 8. Words of the crossing that are left at the cut are
  dropped from *S* + 7 on, and the trailer follows the last of them, so *E*
  is then *S* + 8 or later, and the two edges move the early end to *E* - 9.
* The frame before selects the crossing and is still being set up at
  *S* + 5. The expiry then waits for its chases. That frame started at
  *S* + 2 at the latest, so its release *R*\ :sub:`0` is at most *S* + 8 +
  *W*. The cut state begins at *R*\ :sub:`0` + 2 and the overdue flag falls at
  *R*\ :sub:`0` + 7, or at *R*\ :sub:`0` + 8 when the frame has chains of the
  crossing. A frame before with no hit sends its trailer at
  *R*\ :sub:`0` + 4, so the queued frame starts two edges late, and this sets
  the early end at *E* - 12 - *W*, with *W* the window of the frame before. A
  frame before with a hit sends its trailer at *R*\ :sub:`0` + 7 or later and
  holds nothing.

The drop itself does not hold the expiry. It goes on after the expiry has
ended, and the trailer of the frame before waits for it, so a long drop only
moves *E*.

When the queued frame itself selects the crossing and starts before
``force_pending`` rises (*S* from *E* on), the expiry waits for its chases,
and the cut state begins at the later of *S* + 5 and *R* + 2. The header of a
frame with hits enters the output register at *R* + 4, so a cut that begins at
*R* + 3 or earlier holds it. It then waits until every chain of the crossing
has been dropped, which takes *m* + 1 edges for *m* words of the crossing in
one bank, and one edge when the crossing is empty and the cut begins at
*R* + 3. This sets the late end at *S* = *R* - 2, which is 7 edges before the
undelayed header and at least 8 edges before the delayed one.

.. list-table:: Strobes that delay the header of a queued frame
   :header-rows: 1

   * - Strobe sampled at *S*
     - Case
     - Header delay
   * - *E* - 12 - *W* to *E* - 7
     - the frame before selects the crossing, has no hit, and is set up across
       *S* + 5
     - 2 edges
   * - *E* - 9 to *E* - 1
     - any forced crossing, held by the frame before up to *E* - 3
     - *S* - *E* + 8, one more while the frame before holds it and two more
       when it had words of the crossing left, at most 7 edges
   * - *E* to *R* - 2
     - the queued frame selects the crossing
     - *m* + 1 edges

A forcing strobe therefore delays a queued header only when it is sampled
from 12 + *W* edges before the trailer, *W* being the window of the frame
before, to 8 edges before the header. For *W* = 1 to 4 that is 13 to 16 edges
before the trailer. Outside a cut of the queued frame, one such strobe puts
the header at most 20 + *W* edges after the trailer (21 to 24 edges). This is
the window that the Interface chapter gives. A second strobe 16 edges after
the first can fall in the same window, and the delays then add.

A simulation of the RTL outside the testbench swept *S* from *E* - 25 to
*E* + 15 for *W* = 1 to 4 at *L* = 127 and 64. The forced crossing was held by
an empty frame before, by a later queued frame, or by the queued frame itself
with at most three hits of it in one bank, and in a fourth set the frame
before was set up across the strobe. Late headers appeared only in the rows of
the table, with the delays given there. In the first three rows the latest
header was 20 + *W* edges after the trailer, at *S* = *E* - 1. The frame that
held its own crossing was 4 edges late for *S* from *E* to *E* + 6 + *W*, and
the frame before set up across the strobe gave 2 edges from *E* - 13, *E* - 14
and *E* - 15 at *W* = 1 to 3.

A further simulation at *W* = 1 and *L* = 127 cut a frame before with 6 and
with 20 hits of the crossing in bank 3, ``fr_ready`` rising from 8 edges
before the strobe to 8 edges after it, and a frame on a later crossing queued
behind it. ``force_pending`` fell at *S* + 11 in every round, whatever was
left to drop. With words left at the cut the trailer came at *S* + 8 to
*S* + 27, and the queued header was 2 and 1 edges late for trailers at *S* + 8
and *S* + 9 and at the bound of 13 + *W* for every later trailer.

The ``forced_drain`` test of the ``forced_cut`` run cuts a frame with 30 hits
of the crossing in bank 3, with the next strobe 60 edges away. Its trailer
came 30 edges after the strobe and the next header 14 edges after the
trailer, at the bound of 13 + *W*. The ``queued_loss`` test of the same run
lets a queued frame at *W* = 2 lose a crossing with four hits. The header
after its truncated trailer came 15 edges after that trailer, at the bound of
13 + *W*. The ``flush_queue`` test of the ``sync`` run truncates a frame by a
flush while ``fr_ready`` is low, with two frames sampled after the flush
queued behind its trailer. The header after that trailer came 1 edge after
the trailer in each of three rounds.

A crossing is forced whether or not it holds hits, so the rows apply to an
empty crossing as well. Crossings expire in order, so a crossing that no
frame selects reaches the forced age unexpired only when the expiry before it
has not ended by the time the next strobe, sampled at *S* + 16 or later, has
registered it as overdue, which is at *S* + 18. Of the cases above, this
happens only when the frame being sent was set up across *S* + 5 and
released after *S* + 9. The cut crossing then expires at *X* = *R*\ :sub:`0` + 7 at the
latest, and the next crossing follows the table below.

.. list-table:: Expiry of the next crossing behind a cut, no frame selecting it
   :header-rows: 1

   * - Edge
     - Unit
     - Action
   * - *X*
     - crossing ring
     - the cut crossing expires, the next crossing becomes the oldest, and
       the scheduler settles for one cycle
   * - *X* + 1
     - crossing ring
     - the due and overdue flags are registered for the new oldest crossing
   * - *X* + 2
     - crossing ring
     - the scheduler goes to the read, with ``forcing`` low
   * - *X* + 3
     - crossing ring
     - the ring word is read
   * - *X* + 4
     - crossing ring
     - the splices are requested
   * - *X* + 5
     - crossing ring
     - the crossing expires
   * - *X* + 6
     - crossing ring
     - the overdue flag falls

A queued frame that selects the next crossing sends the scheduler to its
force state at *X* + 2 and to the read at *X* + 4, so the crossing expires at
*X* + 7 and the queued frame loses it. When the frame being sent selects it
as well, the scheduler cuts it, which takes two more edges, and the overdue
flag falls at *X* + 10 at the latest. With *R*\ :sub:`0` at most *S* + 8 +
*W*, ``force_pending`` falls by *S* + 25 + *W*. The strobe after that one comes
at *S* + 32 or later, after the flag has fallen, so no third crossing follows
and no backlog of forced crossings builds up. Readout fetches cannot delay
these reads, because the tracking window fetches only while ``force_pending``
is low and a frame is set up only after a start.

A simulation of the RTL outside the testbench set up a queued frame of *W* = 1
to 4 crossings with three hits each in bank 1 across the strobe that forces
its first crossing, behind a frame held by ``fr_ready``, which rose from 24
edges before the strobe to 8 edges after it, one edge a round.

.. list-table:: ``force_pending`` behind a frame set up across the forcing strobe
   :header-rows: 1

   * - *W*
     - Last high, forced crossing alone
     - Last high, next crossing forced behind it
   * - 1
     - *S* + 16
     - none behind it, *S* + 21 for the next strobe's own expiry
   * - 2
     - *S* + 16
     - *S* + 26
   * - 3
     - *S* + 16
     - *S* + 27
   * - 4
     - *S* + 16
     - *S* + 28

The last high edges at *W* = 2 to 4 are one edge before *S* + 25 + *W*. The
latest queued header, 27 edges after the trailer at *W* = 4 with the strobe
one edge before the trailer, combines that strobe with the next one, which
forces the second crossing of the queued frame while it is being set up.

The ``overdue_behind_cut``, ``overdue_selected`` and ``overdue_dense`` tests
of the ``forced_cut`` run cut a frame with 60 hits of the forced crossing in
bank 3, with its trailer 60 edges after *S* and the strobes after *S* 16
edges apart, and queue two frames behind it on crossings 12 and 13 after the
forced one, or at *W* = 3 on crossings 4 to 6 after it. A build with the
hierarchical probes records the last strobe that forced a crossing and the
last edge at which ``force_pending`` was high.

.. list-table:: Forced crossings behind a cut of 60 words
   :header-rows: 1

   * - Test
     - Rounds
     - Last forcing strobe after the cut frame's trailer
     - ``force_pending`` last high after that trailer
     - Next two headers after their trailers
   * - ``overdue_behind_cut``, *W* = 1
     - 20
     - -60 edges, the strobe at *S* alone
     - -49 edges, *S* + 11
     - 12 and 12 edges
   * - ``overdue_selected``, *W* = 3
     - 28
     - -28 to 21 edges
     - -18 to 24 edges
     - 14, and 14 to 20 edges
   * - ``overdue_dense``, *W* = 3
     - 28
     - -28 to 21 edges
     - -18 to 24 edges
     - 14 to 19, and 14 to 20 edges

In ``overdue_behind_cut`` no crossing behind the cut reached the forced age.
In the other two tests every strobe after *S* that forced a crossing forced
one that the first queued frame selects, after that frame had started, and
every header later than 13 + *W* edges after its trailer had a forcing strobe
in the window given above. ``overdue_dense`` repeats the rounds
28 crossings apart, so bank 3 runs out of slots, discards 410 of the 1,680
hits for want of a slot, and holds only part of the 60 hits of a planted
crossing. The cut frame's trailer then came 16 to 60 edges after *S*, and
the longest pause within a cut frame was 52 cycles, for 52 dropped hits.

The testbench lets a forced expiry run up to max(2 + 5\ *j*, 6\ *j* - 2) +
2\ *m* edges past the trailer of a cut frame, for *j* crossings that come
overdue behind it, *m* of them selected by a queued frame. That allowance
covers an expiry that waits for the whole drop. The RTL ends the expiry of the
cut crossing before the trailer, and lets at most one crossing follow it, so
it stays inside the allowance.

The ``forced_empty`` test of the ``forced_cut`` run
forces an empty crossing held by the frame before, which also sends 30 hits
of its second crossing, with the queued frame at *W* = 2. Its 19 rounds move
the trailer of the frame before from 9 edges before the strobe to 9 edges
after it.

.. list-table:: Forced empty crossing held by the frame before, *W* = 2
   :header-rows: 1

   * - Strobe sampled at *S*
     - Header after the trailer
   * - *E* to *E* + 9
     - 15 edges
   * - *E* - 1
     - 22 edges
   * - *E* - 2 and *E* - 3
     - 21 edges
   * - *E* - 4 to *E* - 8
     - 20 down to 16 edges
   * - *E* - 9
     - 15 edges

The latest header, at *S* = *E* - 1, is the 20 + *W* edges of the window.

Expiry across a latency raise
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At *W* = 4 and *L* = 30, frame F0 selects crossings *x* to *x* + 3 and is held
by ``fr_ready`` across twelve strobes, so all four crossings are due and held.
Crossing *x* + 1 holds three hits in bank 0 and one in bank 1. A write taken
three edges before the strobe sampled at edge *S* raises *L* so that *x*
becomes the oldest crossing of the next window. ``fr_ready`` rises *f* edges
before *S*, and F1 is sampled at *S* + 1 and selects *x* to *x* + 3, where
*x* + 1 has age *L* - 1. Once F0 has left the queue, the scheduler expires *x*
and then *x* + 1. On the RTL before commit 0b87298, which made the change for
review finding R24, the ``latency_raise_expiry`` probe run gave the following.

.. list-table:: Expiry across a raise before commit 0b87298
   :header-rows: 1

   * - *f*
     - Expiry of *x* + 1 decided
     - Ring read of *x* + 1
     - Hits of *x* + 1 in F1
   * - 2 to 11
     - not before F1's trailer
     - not before F1's trailer
     - 4 of 4
   * - 12
     - *S* + 2, with 43 in the ring's ``latency``
     - *S* + 5
     - 0 of 4
   * - 13
     - *S* + 1
     - *S* + 2
     - 0 of 4
   * - 14
     - *S*
     - *S* + 1
     - 0 of 4

None of these expiries is forced, so F1's trailer had the truncation flag
clear. F1's entry counts one leading expired crossing (*x*), since *x* + 1 is
still the crossing being expired when the entry is written at *S* + 2. The
expiry read then marks the slot of *x* + 1 for fetching again, and the second
fetch finds it empty.

The Interface promises these hits. A trigger sampled after the strobe uses
the raised *L*, under which *x* + 1 is not due, and expiry waits while a
queued trigger selects the crossing. The exception in the Interface, section
Frames, covers
only a crossing that had expired before a rise of *L* made the trigger select
it, and in each of the three rounds the ring word of *x* + 1 was read at or
after the edge that sampled F1.

The crossing ring registered ``due`` against ``latency``, which takes the new
value at *S* + 1, so ``due`` followed at *S* + 2 and a decision at that edge
still compared the age with the old latency. Earlier decisions (*f* of 13 and
14) used the old latency because the ring did not see the pending value at
all.

The ring therefore registers ``due`` against both ``latency`` and the value that the
next strobe will take (``latency_raised`` from the trigger matcher), which the
register file drives from the edge that takes the write. That alone would
still let a write taken one edge before the strobe meet a decision at *S* made
with the old latency and a ring read at *S* + 1, the edge that can sample F1.
The expiry read therefore checks ``due`` again at its own edge, and an expiry
that is no longer due goes back to waiting. Every expiry read from the second
edge after the write sees the raise, so a read made under the old latency
takes place at *S* at the latest, before any trigger that selects with the
raised *L*. A forced expiry is not rechecked, since its frames are flagged.

The ``latency_raise_expiry`` probe run (``make -f tb/review.mk
latency-raise``) builds this case. It is not part of the sign-off bench. It
failed in the three rounds above before the fix and now passes, with all 8
hits of *x* + 1 sent in each of the 13 rounds. In its round with *f* of 7
before the fix, the expiry of *x* was also decided at *S* + 2 with the old
``due``, but *x* holds no hits, so nothing was missing. The ``expiry_refetch``
test of the ``window`` run plants no hits in its window and cannot show a lost
crossing.

The reference model treats a due crossing as expired once the last frame
that holds it has left, under the latency in force after the edge of that
frame's trailer. A trigger that selects the crossing after a raise of *L* may
then omit its hits, as the exception in the Interface allows, and any other
loss is still a miss. The ``expiry_before_raise`` test of the ``window`` run
repeats the rounds above with *f* of 15 to 22, so that F0 leaves after the
strobe before *S*. With *f* of 15 and 16, the expiry read of *x* + 1 waits
for the raised latency and F1 carries its 4 hits. From *f* of 17, the ring
word of *x* + 1 is read under *L* = 30 at *S* - 2 or earlier, F1's entry
counts two or three leading expired crossings, and F1 omits all 4 hits with
the truncation flag clear. With the new rule removed from a scratch copy of
the model, the run reports the missing hits as a miss in each of the six
rounds from *f* of 17.

Latency changes near a strobe
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``latency_sweep`` test changes ``LATENCY`` shortly before a strobe *S*,
one point a run, with one trigger a round sampled 1 to 9 + *W* edges after
*S*. At the floor *W* + 17 the latency is first lowered to the floor by 4 at
the strobe before *S*, so five crossings fall due at once and expire one at a
time. It is then raised by 8, 9 or 12, raised and written back 6 or 10 edges
later, or written below the floor. From 127 it is lowered by the same steps,
or lowered and written back. The last write is taken 0 to 3 edges before *S*
(0 being the edge of *S*, so that *S* leaves it to the next strobe), and *S*
comes 16 to 42 edges after the strobe before it. Each of the 40 points has 42
rounds, and ``make latency-sweep`` runs them on the patched sources. The table
gives the latest header, in edges after the trigger, for the last write 0, 1,
2 and 3 edges before *S*, with the frozen RTL run on the same bench. The last
column counts, over the four positions of the last write, the frames that
selected a crossing due behind the backlog.

.. list-table:: Latency sweep, 1,680 rounds
   :header-rows: 1
   :widths: 5 21 17 15 22 20

   * - *W*
     - Change
     - Settling time (bound 13 + *W*)
     - Without contention (bound 7)
     - Frozen RTL
     - Backlog crossing whole and missing
   * - 1
     - 18 written below the floor
     - none
     - 6, 6, 6, 6
     - same
     - none
   * - 1
     - 18 raised
     - 14, 11, 11, 10
     - none, 6, 6, 6
     - same
     - 16 and 26
   * - 1
     - 18 raised and written back
     - 14, 11, 11, 11
     - none, 6, 6, 6
     - 9 edges in 8 rounds at 1 and at 2
     - 9 and 5
   * - 1
     - 127 lowered
     - 14, 11, 11, 10
     - none, 6, 6, 6
     - same
     - none
   * - 1
     - 127 lowered and written back
     - 14, 11, 11, 11
     - none, 6, 6, 6
     - 9 edges in 6 rounds at 1 and at 2
     - none
   * - 4
     - 21 written below the floor
     - none
     - 6, 6, 6, 6
     - same
     - none
   * - 4
     - 21 raised
     - 17, 15, 15, 14
     - none, 6, 6, 6
     - same
     - 31 and 52
   * - 4
     - 21 raised and written back
     - 17, 15, 15, 15
     - none, 6, 6, 6
     - 9 edges in 6 rounds at 1 and at 2
     - 18 and 9
   * - 4
     - 127 lowered
     - 17, 15, 15, 14
     - none, 6, 6, 6
     - same
     - none
   * - 4
     - 127 lowered and written back
     - 17, 15, 15, 15
     - none, 6, 6, 6
     - 9 edges in 6 rounds at 1 and at 2
     - none

Every point passes on the patched sources. On the frozen RTL the eight points
with a write-back one or two edges before *S* fail, 52 rounds in all, each
with the header of a trigger at *S* + 5 + *W* or *S* + 6 + *W* 9 edges after
it (F9). A lowering written back fails in the same way as a raise. There the
settling time also reaches 13 and 16 edges where the patched sequencer gives
11 and 15.

A crossing that fell due behind the backlog was selected by 166 frames, after
a raise taken at *S*. It was sent whole in 74 and missing in full in 92, and
never in part. The frozen RTL
gave the same outcomes, since the sequencer patch does not touch expiry. The
``latency_writeback`` test, now part of the ``window`` run, has 30 such
frames in its 280 rounds, all sent whole, where the model before the change
counted the hits as unexpected (F10). With the ECO patches every run of the
sign-off bench passes in 7.7 s of simulation, and the bench covers 99.2% of
the lines and 99.0% of the branches of the patched RTL. The mutant check
catches all 30 mutants and 19 of the 20 in control logic, and mutant 94 still
survives.

Fetch tag of slot 0
~~~~~~~~~~~~~~~~~~~

The mutant check leaves one survivor in the sequencer, in which ``request[0]``
is inverted as the condition of the ``fetch_tag`` load. It stays listed as a
survivor. The reasoning below finds no stimulus at the ports that reaches it.

The mutant loads ``base`` when no slot requests and keeps ``fetch_tag`` when
slot 0 requests alone. The two differ only when slot 0 requests in the cycle
after a request of a higher slot at the same base, because a moved base blocks
requests for two cycles. Requests take the lowest wanted slot, the span of
slots is fixed within tracking and within a fetch, and a higher slot is
written only if slot 0 is. Slot 0 can therefore become wanted only by an
expiry claim on it (``claim_hit[0]``) while fetches are allowed in that cycle
and the next. In tracking the claim must also be unforced, since a forced
claim sets ``force_pending``.

* In a fetch the base is the selected window, which its queue entry holds
  from the second edge after the trigger. An unforced expiry of its oldest
  crossing would have to be decided before that, when the crossing has the
  age of the latency the trigger used, while ``due`` asks for 8 crossings
  more against both ``latency`` and ``latency_raised``, and again at the read.
  A forced expiry waits while ``expire_block`` shows a started frame holding
  its crossing.
* In tracking the base is the current window or the one a pending latency
  selects. An expiry read needs ``due`` in its own cycle and in the one before,
  and covers every latency from which the base can have been set by then.
  The base stays longest on an old window after a write back to the present
  latency followed by a strobe at the next edge. Fetches on that base end two
  cycles after the write, so a read in time for them would need ``due`` while
  the higher pending latency was still in force. Strobes at least 16 edges
  apart give no further delay.
* After a frame the sequencer returns to tracking on the frame's own window
  before its trailer, so its entry still holds the crossing at base.

A cover monitor was added to a scratch copy of the RTL, outside the sign-off
sources. It counted expiry claims on slot 0 in every mode and slot 0 requests
with a stale ``fetch_tag``. Over the twelve sign-off runs and the
``latency_raise_expiry`` and ``link_upset`` probe runs at seed 1, it saw
neither. A random test of latency and window writes was also tried, but it
stopped early on its own write timing and is not counted.

A formal check of the question is kept under ``formal/`` and run by ``make
formal`` (SymbiYosys with yices, about 3 minutes). On the sequencer alone,
k-induction at depth 4 proves that a slot 0 request with a tag that would be
stale under the mutant needs an expiry claim on ``base`` in the cycle before.
That proof takes a clear at the start, scan off, and a ``written_tag`` that
moves by at most one per cycle outside a clear, which a second proof on the
crossing ring gives. The claim that no expiry claim on ``base`` comes at that
cycle was checked on the trigger matcher, crossing ring and frame builder,
with each clock gate turned into an enable, the ring words and the valid flag
of a fetch left free, and strobes at least 16 edges apart. Forty-five
invariants of these units (queue pointers, frames in flight, the selected
window and base, window and expiry ages against the crossing count, and the
expiry handshake) are proved by k-induction. With them asserted beside the
claim, k-induction at depth 12 leaves the claim undecided, because the
induction step starts from a state in which the expiry age has been held at
511 and the 8-bit expiry tag no longer follows the count. Whether the ports
can hold the expiry back that long was not checked, and PDR gave no result in
50 minutes, so the question is undecided and ``make formal`` fails.

Scratch runs with further assumptions (hits only for chased chains, register
writes at least three cycles apart, banks that close in order) ended on one
more step trace, which may be a gap in the tracking case above. A pending
higher latency moves the base to an older window, the register is written
back to the present latency, and a strobe three edges later takes the place
of the move. Fetches on the old base then run three and four cycles after the
write-back while an unforced expiry, due under the lower latency, claims the
base. This trace was not reached from reset. A bounded search from reset over
194 cycles, with triggers off, the latency written between 18 and 27 at most
every third cycle, strobes every 16 cycles and ``fr_ready`` high, found no
stale slot 0 fetch.

A directed sweep from the ports then built that trace: *W* = 1 and 4, *L*
from *W* + 17 to 30, up to 11 crossings due at the raise, the raise matched
to the oldest unexpired crossing, write-backs 6 to 12 edges after it and
strobes 0 to 6 edges after the write-back. It found no stale slot 0 fetch in
30,240 rounds (105,156 slot 0 requests), and the mutant passed the same runs.
An unforced expiry claimed the base in tracking 578 times, always three edges
after the write-back with the strobe one or two edges after it, and never in
a cycle in which a higher slot requested. The fetches on the old window run
without a gap from the second edge after the move, and an expiry read needs a
cycle in which the ring takes no fetch, so a claim that finds slot 0 fetched
comes after the last of those requests. The sweep found two other cases,
which the ``latency-writeback`` probe target keeps (see `Verification`_). A planted
fault that drops the hold-off after a moved base
(``formal/faults/stale_slot0_fetch.patch``) fails both checks at step 2.

Trigger rate
~~~~~~~~~~~~

The requirements give no trigger rate, so the rate that the readout sustains
is derived here. While frames wait in the queue, the stream carries one frame
every *n* + 2 + *G* cycles, where *n* is its hit count and *G* the idle time
before the next header, 8 cycles when the next window is in the buffer and
12 + *W* when it must be fetched after a jump (see `Trigger to header and first
hit`_). At 0.75 hits per port and crossing a frame holds 6 *W* hits on
average. The sustained rate is the crossing interval of 23 cycles divided by
the cycles per frame.

.. list-table::
   :header-rows: 1

   * - *W*
     - Hits per frame
     - Cycles per frame
     - Triggers per crossing
   * - 1
     - 6
     - 16 to 21
     - 1.10 to 1.44
   * - 2
     - 12
     - 22 to 28
     - 0.82 to 1.05
   * - 3
     - 18
     - 28 to 35
     - 0.66 to 0.82
   * - 4
     - 24
     - 34 to 42
     - 0.55 to 0.68

The lower figure of each row is the rate that the block guarantees at average
occupancy. A higher rate fills the eight-entry queue, after which triggers are
dropped and counted. One trigger per crossing is therefore carried at *W* of 1
only. A higher rate at larger windows would need the next queued window to be
fetched while the current frame sends its last hits, which the sequencer does
not do.

The ``trigger_rate`` test of the ``queue`` run offers 0.75 hits per port and
crossing, with six triggers that fill the queue followed by evenly spaced
ones. At 95% of the lower figure, one trigger every 22 edges (1.045 per
crossing) at *W* = 1 and every 44 edges (0.523) at *W* = 4, none of 406 and
none of 306 triggers was dropped, with at most 6 and 7 waiting. At 1.15 and
0.575 triggers per crossing, 5% over the lower figure, 13 of 306 and 8 of 206
were dropped. Of 681 queued headers, 674 followed the trailer before them
after 12 + *W* idle cycles, which is the bound, and none later, so the stream
runs at the lower figure of each row. The testbench counts a frame whose
trailer is transferred at the edge that samples a trigger as still waiting,
as the RTL does. The Interface does not state this case.

Ring and SRAM bandwidth
~~~~~~~~~~~~~~~~~~~~~~~

A crossing interval is 23 cycles nominal and at least 16. In each interval a
ring SRAM takes the close of one crossing for its pair, which is one write
when both banks close it together and otherwise a write, a read and a write,
one expiry read, and one fetch while the buffer tracks the window. That is at
most 5 of 16 cycles. The rest serves the fetches of queued frames and of the
slow path, at most five for each jump of the buffer, so the ring ports do not
limit the readout.

A bank half serves one access per cycle, 32 per bank in a minimum interval. An
average interval asks for 1.5 hit writes, 1.5 refill reads and one splice write
per bank, plus one chase read for each hit that the stream sends from the bank.
The stream sends at most one hit per cycle, and at the highest sustained rate
of `Trigger rate`_ (1.44 triggers per crossing at *W* = 1, 0.68 at *W* = 4) it
sends 8.6 to 16.2 hits per nominal interval, or 2.2 to 4.1 per bank. That is at
most 8.1 of 32 accesses, about 25%. Even a stream that sent a hit from one bank
in every cycle of a minimum interval would take 16 chase reads, 20 of 32
accesses with the rest. At the peak offer the two halves are fully used by the
writes and refills, as derived above.

The read-modify-write of a merged close was worked against a readout fetch of
the same entry, and the refill priority against a splice, without a fault. A
fetch waits until all four banks have written the crossing, so it cannot fall
between a first write and its merge. The splice blocks new refills and waits
for the one in flight whichever of the refill read and the hit write goes
first.

Area and outline
~~~~~~~~~~~~~~~~

The first full synthesis (see `Units`_) gave 10,580 um\ :sup:`2` with the
macros. The ten SRAMs take 10 x 16.72 x 21.6 = 3,610 um\ :sup:`2`, which
leaves about 6,970 um\ :sup:`2` of cells. At 52% utilization the core needs about
20,350 um\ :sup:`2`, which at 2.5 to 1 is about 226 by 90 um. The floorplan
step computes the core in the same way from the synthesized netlist. The FIFO
places hold 4,096 of the 12,100 flip-flops at the planned depth, and each step
of ``FIFO_DEPTH`` adds or removes 512 flip-flops with their read
multiplexers, which is why ``FIFO_DEPTH`` moves the size most.

Since commit e12e441 the core is fixed at the outline of run 008, 227.826 by
90.720 um, which 52% starting utilization at 2.5 to 1 gave for the frozen RTL
(7,137 um\ :sup:`2` of cells and 3,612 um\ :sup:`2` of SRAMs). A later RTL
change therefore cannot move it, and utilization and aspect are only
reported. With its margin of 1.08 um the die is 229.986 by 92.880 um, or
21,361 um\ :sup:`2` in run 008, against an outline goal of at most
21,400 um\ :sup:`2` in the sign-off limits.

The size setting of the locked sign-off limits is ``cells = 48000``, and the
size check allows 1.5 times that number of synthesized cells. The 49,580
synthesized cells of run 010 are within that limit.
