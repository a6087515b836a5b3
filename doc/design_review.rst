Design review
=============

The plan of the block was reviewed before design work against its requirements.
Each finding was shown on a concrete case, and the plan was changed before any
RTL was written. The table keeps the result, with the fix as it stands in the
RTL. A cover is a run of the testbench (``+test=NAME``) or a protocol model of
the hit store (``make -C protocol model``, outside CI). Where a cover leaves
part of its case unexercised, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a reset in mid-traffic the ring SRAMs keep their words. Expiry
       splices a pre-reset chain while the fresh-slot counter hands out the
       same slots, and a trigger in the first *L* crossings chases pre-reset
       chains.
     - critical
     - 128 valid flags in flip-flops, cleared by reset and flush, set when
       all four banks have written a crossing and cleared by its expiry read.
       The ring word stores the crossing tag. A clear flag or another tag
       reads as empty.
     - ``clk_reset`` (triggers from the first strobe after a reset in
       mid-traffic, *L* raised from 30 to 60), ``window`` (*L* raised from
       *W* + 17 to 127), ``sync`` (flushes). The simulated SRAMs start
       with zero or unknown words and hold no stale chains at power-up, so
       only resets and flushes are exercised.
   * - R2
     - A hit taken at age 16 just before a strobe loses the round robin or
       waits behind a chase, and the bank sees age 17 and drops it.
     - major
     - The FIFO checks the age at the port and stores the count at arrival.
       Each bank advances its count only when neither FIFO can still deliver
       a hit of that count.
     - ``ages`` (ages 16, 17 and from the future around strobes during a
       readout of the bank), ``workload`` (no lost hit)
   * - R3
     - A splice and a free-list refill set the free-list head in one cycle,
       so a chain leaks or a slot is given out twice.
     - critical
     - No refill starts while a splice waits, and the splice write waits
       until the refill in flight has returned its link, so the head changes
       at most once per cycle.
     - ``hit_store_ops`` and ``bank_pipeline`` models, ``occupancy``
       (2,500 crossings at *L* = 127 and *W* = 4 with continual expiry, all
       slots free at the end), ``store_full``, an assertion in the bank that
       free and held slots add up. The models run at a reduced size (see
       :doc:`hit_store`, section Protocol models). The bench meets a splice
       with a refill only as the traffic brings it and does not count such
       meetings.
   * - R4
     - At *W* = 1 and *L* = 17 a trigger one cycle after a strobe reads the
       ring entry before the close of its crossing lands, and gets a crossing
       128 older.
     - critical
     - *L* starts at *W* + 17, and the window buffer fetches only crossings
       that all four banks have written.
     - ``window`` (*L* = *W* + 17 for *W* = 1 to 4, triggers one or two edges
       after a strobe, latency limits checked on frames without contention),
       and ``latency_settle`` in the same run, which samples triggers between
       a latency write and the strobe that takes it and checks them against
       the settling-time bounds of R13.
   * - R5
     - A hit update at age 16 and the shift of the descriptor array meet at
       one edge, and the update overwrites the next crossing.
     - major
     - The bank advances its count only when its update stages are empty, so
       the shift never meets an update. Back-to-back hits of one crossing take
       the head forwarded from stage 2.
     - ``bank_pipeline`` model, ``ages`` (back-to-back hits of one crossing
       from both ports of a pair across a strobe)
   * - R6
     - After a reset of the clk domain alone the block counts from 0 while the
       matrix goes on, so every hit is dropped for its age.
     - major
     - After the reset ``cd_ready`` stays low and triggers are ignored until a
       strobe with ``bx_sync``, which the integration notes require.
     - ``clk_reset`` (a hit offered as the reset ends and held until the
       strobe with ``bx_sync``, then a reset followed by strobes without
       ``bx_sync``)
   * - R7
     - A port completes a transfer at the edge at which the synchronized reset
       clears its logic, and the transfer is lost.
     - major
     - Every handshake output is gated by the synchronized reset of its
       domain, and the timing of each reset is specified at the ports.
     - ``clk_reset``, ``axi`` (no handshake output high during a reset,
       a frame cut by a reset, a write placed just before each axi_clk reset
       and the first read after it). No write is placed in the first cycle
       after an axi_clk reset. After a clk reset the first access is the
       strobe with ``bx_sync``, because the ports stay closed until then.
   * - R8
     - A ``bx_sync`` in mid-run sets the count to 0, so the ring entries no
       longer match their ages and expiry frees crossings before their
       triggers.
     - major
     - Only the first ``bx_sync`` after a reset loads the count. A misplaced
       one flushes the store, keeps counters and configuration, and counts a
       sync error.
     - ``sync`` (``bx_sync`` alone, at the wrap, misplaced during a frame and
       while idle)
   * - R9
     - Both ports of a pair at peak offer one hit per cycle while a chase
       holds one half, and a 40-hit readout leaves a backlog of about 20 hits
       against 16 FIFO entries.
     - major
     - The bank intake is specified, the fresh-slot counter alternates
       halves, the refill read goes ahead of the hit write while no chase
       runs, the prefetch set holds 16 slots, and ``FIFO_DEPTH`` is sized for
       the backlog.
     - ``burst`` (peak offer into an idle bank with ``cd_ready`` checked high,
       then into a bank during its own 40-hit readout with no hit lost and
       the cycles with ``cd_ready`` low reported). During the readout
       ``fr_ready`` is high half the time, so the chase holds a half in about
       half the cycles, and the run checks no intake rate. The intake
       measured in the bank's unit simulation is below the target and stays
       open (see :doc:`specification`, section Bank intake and FIFO depth).
   * - R10
     - Status counters on ``axi_clk`` count one for drops on two consecutive
       ``clk`` edges.
     - minor
     - The counters are kept in the clk domain and read as synchronous data.
     - ``axi`` (hits dropped and triggers taken on consecutive edges, read
       from ``HITS_DROPPED`` and ``TRIGGERS_ACCEPTED``). Only these two
       counters are driven on consecutive edges on purpose. The others are
       checked against the model wherever they are read.

Every run checks each frame word and each register read against the
reference model.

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
     - for each bank, both ports at peak offer into the idle bank, then
       during its own readout with ``fr_ready`` high half the time
     - R9
   * - ``ages``
     - hits at ages 16 and 17 and from the future around strobes while the
       bank is read out, back-to-back hits of one crossing across a strobe
     - R2, R5
   * - ``window``
     - *L* = 127 at *W* = 4, then *L* = *W* + 17 for each *W*, *L* raised to
       127 and *L* written below its floor. Then ``latency_settle``, writes to
       ``LATENCY`` taken zero to four edges before a strobe with a trigger at
       each edge from the write to 8 + *W* edges after the strobe that takes
       the value, ``after_queue``, triggers 0 to 15 edges after the
       trailer of an empty frame queued across two or five strobes at
       *W* = 4, and ``expiry_refetch``, *L* raised so that the oldest
       crossing of a frame held by ``fr_ready`` becomes the oldest crossing
       of the next window, in nine rounds of ``fr_ready`` and trigger timing
       around the strobe. Since the fix for R24 the expiry of that crossing
       no longer reads it after the next frame has fetched it, so the run
       checks only that the next frame arrives and matches the model. Last,
       ``expiry_before_raise``, the same raise with hits in the crossing
       after the oldest and the held frame released 15 to 22 edges before
       the strobe, so that the crossing can expire before the raise
     - R1, R4, R11, R13, R24
   * - ``queue``
     - a ninth and tenth trigger with the queue full, then a frame being sent
       and three queued frames held by ``fr_ready`` until a forced expiry
       reaches them, and a frame cut from the queue in every queue entry,
       with ``FRAMES_TRUNCATED`` read past its low byte. Then
       ``trigger_rate``, evenly spaced triggers just under and just over the
       derived rate at *W* = 1 and 4
     - R14, R16
   * - ``forced_cut``
     - at *W* = 1 and *L* = 127, three short frames held by ``fr_ready``,
       which rises 1 to 16 edges before the strobe that forces their
       crossing, so that the cut falls before and after a header, then a
       complete frame after the cut
     - R12
   * - ``store_full``
     - bank 0 filled until ``cd_ready`` falls, a burst into the full bank,
       then bank 2 filled at peak offer, checked to discard hits for want of
       a slot and to recover
     - R3, R15, R17
   * - ``sync``
     - ``bx_sync`` without a strobe, at the wrap, misplaced during a frame
       with hits at the flush edge, and misplaced while idle
     - R1, R8
   * - ``axi``
     - unmapped and read-only addresses, byte strobes, address and data in
       either order, a write and a read at one edge, a write at a strobe,
       events on consecutive edges, then three resets of the axi_clk domain
       in mid-traffic, each with a write just before it and a read right
       after it
     - R7, R10
   * - ``clk_reset``
     - resets of the clk domain during a frame, with hits, triggers and
       register reads around them, and *L* raised in between
     - R1, R6, R7
   * - ``parity``
     - wrong hit parity in banks 0 and 2, then 1 and 3, then wrong ring
       parity
     -
   * - ``occupancy``
     - *L* = 127, *W* = 4 and 16-cycle strobes for 2,500 crossings, with the
       free slots read every 20 crossings
     - R3

The ``window`` run covers R11 and R13, and the ``queue`` run covers R16,
through the tests chained to them.


Changes after the first review
------------------------------

The changes made to the plan after the first review were reviewed against the
requirements and against the Specification, Interface and Hit store chapters
as they now stand. The changes are the discard of a hit that waits for a slot
across two strobes, the cut of a frame by a forced expiry, the five-slot window
buffer with queued frames that start only after the previous trailer, the ring
word written by each bank for its own half, the refill read placed ahead of the
hit write while no chase runs, and the exemption from the latency limits of a
trigger between a latency change and the next strobe. Each finding is shown on
a concrete case. Edges are counted as in the Interface chapter, with the edge
that samples ``trig_valid`` as edge 0, and all fetch and frame timing is taken
from the Specification chapter, section Trigger to header and first hit.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - At *W* = 4 an empty frame that waited in the queue across two strobes
       moves the window buffer back to its own window. A trigger sampled as
       that frame leaves the queue meets every contention-free condition of
       the Interface, but the buffer is still fetching, so its header leaves
       at edge 9 against the limit of 7.
     - major
     - The buffer stays as it is. The contention-free case of the Interface
       now requires the trailer of every earlier frame to have been
       transferred at least 6 + *W* edges before the trigger. The
       Specification derives the last edge that can find the window
       incomplete, *E* + 5 + *W* after a trailer at *E*, a strobe during the
       re-alignment included, and bounds the triggers in between at 13 + *W*
       edges to the header and 14 + *W* to the first hit.
     - ``after_queue`` in the ``window`` run. F1 is empty at *W* = 4 and is
       queued across two or five strobes, ``fr_ready`` rises at three phases
       of the strobes, and F2 is sampled 0 to 15 edges after F1's trailer at
       *E*. For the 60 triggers from *E* to *E* + 9 the header came at most
       17 edges and the first hit at most 18 edges after the trigger, which
       are the bounds. The 36 triggers from *E* + 10 on had them at edges 6
       and 7.
   * - R12
     - At *W* = 1 a forced expiry cuts a started frame as its chases are
       requested, before its header is released. The header waits for a
       first hit word that the cut drops, and the frame stream stops.
     - major
     - The Specification and Interface describe the remedy. The cut removes
       the crossing from the frame's map of non-empty chains, the header rule
       reads the updated map, and the trailer of a cut frame waits until
       every dropped chain has ended. The RTL already did this, so the stream
       did not stop. The frame builder now also holds the header of a frame
       cut before its header until the dropped chains have ended, so the
       frame keeps its *n* + 2 consecutive cycles.
     - ``forced_cut`` (a cut before and after the header is released, and the
       frame after the cut).
   * - R13
     - ``LATENCY`` written one edge before a strobe is taken at that strobe,
       but the new window lands in the buffer 6 to 9 edges after it. A
       trigger sampled in those edges takes the slow path, while the
       Interface exempts only triggers sampled before the strobe.
     - minor
     - The exemption is a settling time from the edge at which the effective
       latency changes to edge *S* + 4 + *W*, where *S* samples the strobe
       that takes the new value, so a write at a strobe edge names the
       following strobe. Exempt triggers have their header within 13 + *W*
       edges and their first hit within 14 + *W* (17 and 18 at *W* = 4). The
       Specification derives the slow path, which no strobe or fetch in
       flight lengthens.
     - ``latency_settle`` in the ``window`` run. Writes taken zero to four
       edges before a strobe move *L* up and down between 30 and 36 at
       *W* = 1 and 4 and between 21 and 64 at *W* = 4, with one trigger at
       each edge from the write to *S* + 8 + *W*. The 330 triggers in the
       settling time had their header within 13 + *W* edges and their first
       hit within 14 + *W*, and both bounds were reached. The 120 triggers
       after it had them at most 6 and 7 edges after the trigger.
   * - R14
     - A forced expiry meets a frame whose chains of the crossing have ended
       with their last words still in the front buffers. The Specification
       drops them and sets the truncation flag, and the Interface keeps the
       hits read so far and sets no flag.
     - minor
     - Both chapters state the cut by its outcome. Each port keeps a prefix
       of its newest-first hits of the crossing, which prefix is free, and
       the truncation flag is set whenever a hit is missing. The flag may
       also be set with no hit missing, because a queued frame that loses an
       empty crossing is flagged.
     - ``queue`` (a frame being sent and three queued frames cut or truncated
       by a forced expiry). No run places the cut while words wait in the
       front buffers on purpose.
   * - R15
     - A full bank discards eight held hits at the second strobe while a
       splice returns three slots a few cycles after the same strobe. Which
       hits are stored is neither given nor declared free, and the Interface
       still says that every hit taken at age 0 to 16 appears.
     - minor
     - The Interface counts the two advances from the count that a hit sees
       when it is taken, so a strobe at the taking edge is the first. It
       declares free which waiting hits are stored once a splice returns
       slots, within stated limits, lists the discard and the crossings
       expired before a rise of *L* among the exceptions of section Frames,
       adds the meeting to section Where requests meet, and says that a hit
       taken at age 16 is never dropped for its age.
     - ``store_full`` (discards for want of a slot and the recovery), the
       ``hit_store_ops`` model (a splice among the discards, at reduced
       size). No run places a splice among the discards on purpose.
   * - R16
     - The bank bandwidth is derived for one trigger per crossing at *W* = 4,
       but such frames take 34 to 42 cycles each with the new gaps, against
       a crossing interval of 23. The queue fills and triggers are dropped.
     - minor
     - The Specification derives the trigger rate that the readout sustains
       at average occupancy, from 1.10 triggers per crossing at *W* = 1 to
       0.55 at *W* = 4, and bases the bandwidth case on it (at most 8.1 of 32
       accesses of a bank half). The Interface bounds the idle time between
       a trailer and the next queued header at 12 + *W* cycles.
     - ``trigger_rate`` in the ``queue`` run, at 0.75 hits per port and
       crossing, with six triggers that fill the queue followed by evenly
       spaced ones. None of 406 triggers at 1.045 per crossing and *W* = 1
       and none of 306 at 0.523 and *W* = 4 was dropped, with at most 6 and 7
       waiting. At 1.15 and 0.575 the run reports 13 of 306 and 8 of 206
       dropped. Of 681 queued headers, 674 followed the trailer before them
       after 12 + *W* idle cycles, which is the bound, and none later.
   * - R17
     - The Hit store chapter still says that a bank whose open crossings hold
       every slot stops until a flush or reset, and both protocol models
       exclude that state, so the discard path is not model-checked.
     - minor
     - The decision row describes the discard and names ``store_full``. The
       operations model no longer limits the hits of the open crossings. The
       FIFO sends the discard as a message, and the count may run two
       crossings ahead of a full bank. A seeded fault, after which the bank's
       count cannot pass a discarded hit, ends in a deadlock.
     - ``hit_store_ops`` model (8.2 million states, no error) and its three
       seeded faults, which end in a chase of a chain being spliced, a closed
       chain short of a hit, and a deadlock (``make -C protocol model``), and
       ``store_full``. The pipeline model still holds at most three hits in
       its open window and was not rerun.

R11 Contention-free trigger after a queued frame
------------------------------------------------

Frame F1 at *W* = 4 was queued across two strobes, so the sequencer aligned
the buffer back to F1's window before releasing it. F1 has no hit. It is
released at edge *R*, its header is transferred at *R* + 3 and its trailer at
*R* + 4, and its entry leaves the queue at *R* + 5. The buffer tracks the
current window again only once F1 is no longer being set up. It moves at
*R* + 1 at the earliest, and the first fetch, for slot 3 of the current window,
is registered at *R* + 3, read at *R* + 4 and lands at *R* + 6.

Trigger F2 is sampled at *R* + 5. At its edge 1 (*R* + 6) the queue is empty,
``fr_ready`` is high, the banks are current and the latency has not changed,
but slot 3 is not yet valid. F2 is queued, aligns at *R* + 7, checks at
*R* + 8 and is released at *R* + 9. Its header is transferred at edge 9 and its
first hit at edge 10. When F1's window lies five or more crossings back, four
fetches are needed, and the header moves to edge 11 and the first hit to
edge 12. The position of the buffer is not visible at the ports, so a testbench
that follows the Interface reports these frames as failures.

The fix is to set up a queued frame in *W* slots of its own, or to hold its
descriptors in the chase request logic, so that the five tracking slots never
leave the current window. If the buffer stays as it is, the Interface must add
a condition that the testbench can see, such as a minimum number of edges since
the previous frame left the queue, and the Specification must derive that
number, including the case in which pending chase requests still hold the
buffer.

The buffer stayed as it is, and the Interface took the condition on the
previous trailer. The ``after_queue`` test of the ``window`` run builds this
case with F1 queued across two and five strobes and F2 sampled at *E* to
*E* + 15. The header of F2 reached the bound of 13 + *W* = 17 edges when F2
was sampled at *E* + 3 with a strobe at the same edge, and every F2 from
*E* + 10 on had its header at edge 6. The first F2 with a header at edge 6
fell between *E* + 6 and *E* + 10, depending on the strobes.

R12 Forced cut before the header is released
--------------------------------------------

At *W* = 1 (the default) and *L* = 127, a crossing is forced 17 crossing
intervals after the trigger that selects it, so a few frames held by
``fr_ready`` are enough. F0 is held and F1 waits in the queue with its only
hits in crossing *t*, two of them in bank 0. ``fr_ready`` rises, F0's trailer
leaves and F1 starts. During F1's set-up the count reaches *t* + 144. The
forced expiry waits for the set-up, and at F1's release, with the map of
non-empty chains showing bank 0, the frame builder cuts *t*. Bank 0's two words
are read and dropped.

The Specification, section Frame builder, releases the header when the first
hit word is in the front buffer or about to enter it, or at once for a frame
with no hit. F1 was released as a frame with hits, and no hit word will reach
the front buffer, so neither condition is ever met. The header and trailer are
never sent, the queue head never leaves, and every later trigger is queued
until the queue is full and then dropped.

The cut must clear the crossing from the frame's map of non-empty chains, and
the header rule must be evaluated on the updated map, so that an emptied frame
sends its header and a truncated trailer. The trailer of a cut frame should
also wait until every dropped chain has ended. Otherwise the next frame's chase
requests queue behind a draining chase in the bank, and its words follow
dropped words in the same hit stream.

R13 Latency write close to a strobe
-----------------------------------

``LATENCY`` is changed from 64 to 21 at *W* = 4 by a write taken at the
``axi_clk`` edge one ``clk`` edge before a strobe sampled at edge *S*. Only a
write at the strobe edge itself is deferred, so the new value is taken at *S*.
The configuration is sampled at every edge, so the buffer can move at *S* + 1
at the earliest. Its first fetch is registered at *S* + 3 and lands at *S* + 6,
and the four slots of the new window are complete at *S* + 9. A trigger sampled
at *S* + 1 to *S* + 8 therefore finds its window incomplete and is queued. A
trigger at *S* + 1 is released at *S* + 11 and its header is transferred at
edge 15. The Interface exempts only triggers sampled between the write and the
next strobe, and this trigger is sampled after it.

Three further gaps belong to the same rule. A write at the strobe edge is taken
at the following strobe, and "the next strobe" then names the wrong one. The
exempt triggers have a header figure of 17 but no first-hit figure. The
Specification says that such a trigger "normally" takes 13 + *W* edges, which
leaves a prefetch in flight or two writes in one interval without a bound.

The Interface should exempt triggers sampled from the write to a stated edge
after the strobe that takes the new value (about 10 by the timing above), with
a header at most 17 edges and a first hit at most 18 edges after the trigger.
The Specification should derive that edge and the worst slow path with a
prefetch in flight, and the ``window`` run should place writes zero and one
edge before a strobe with triggers just after it.

The ``latency_settle`` test of the ``window`` run places the writes zero to
four edges before the strobe, raising and lowering *L*, with triggers from the
write to *S* + 8 + *W*. Triggers in the settling time had their header at
most 13 + *W* edges after them (14 at *W* = 1, 17 at *W* = 4), so the bound
was reached but not passed, and triggers after it had their header at most 6
edges after them.

R14 Extent of a forced cut
--------------------------

At *W* = 1 the header of a frame is held in the output register by
``fr_ready``. Banks 0 and 3 each hold two hits of crossing *t*, and both chains
have ended, with their words in the front buffers, when the count reaches
*t* + 144. The Specification, section Crossing ring and expiry, cuts the
crossing and truncates the frame because hits had not been sent, so the four
words are dropped and the flag is set. The Interface, section Expiry, cuts only
a frame that is still reading the crossing and keeps the hits read so far, so
all four hits are sent and no flag is set. A testbench cannot tell which to
expect.

Both chapters should state the outcome at the port. For each port the frame
holds a prefix of that port's newest-first hits of the crossing, which prefix
is free, and the truncation flag is set exactly when a hit of a selected
crossing is missing. The design may then drop or keep words that are already
buffered.

R15 Hits held by a full bank
----------------------------

Bank 0 is full at *L* = 127 and the FIFO of port 0 holds eight hits that
arrived at count *k*. At the strobe to *k* + 2 they become due for discard, one
head per cycle. The same strobe makes crossing *k* + 2 - 135 due, and its
splice returns three slots to bank 0 a few cycles later. Depending on where
the splice falls in the sequence of discards, between none and three of the
eight hits are stored. The Interface gives no outcome for this meeting and
does not say that it is free. Its section Frames still says that every hit
taken at age 0 to 16 appears in every frame that selects its crossing, and its
section Column-drain ports says that a hit taken at age 16 is never dropped.

The two chapters also count the two advances differently. The Specification
counts them from the arrival count, which is the count before the taking edge,
and the Interface counts them from the taking of the hit. For a hit taken at
the same edge as a strobe, the two readings differ by one crossing interval.

The Interface should count from the arrival count, so that a strobe at the
taking edge is the first advance. It should state that which of the hits
waiting for a slot are stored once the bank has slots again is free, and that
``HITS_STORED`` and ``HITS_DROPPED`` together count every hit taken. The
discard should be added to the exceptions in section Frames, together with
crossings that expired before a rise of *L*, and a row for a full bank, a
waiting hit and a splice should be added to section Where requests meet. The
sentence about age 16 should say that such a hit is never dropped for its age.

R16 Trigger rate
----------------

The Specification, section Ring and SRAM bandwidth, counts 1.5 chase reads for
each trigger that selects a crossing, 6 at *W* = 4 with one trigger per
crossing. At 0.75 hits per port and crossing, such a frame holds 24 hits and
takes 26 cycles. A queued frame now starts only after the previous trailer, so
8 idle cycles follow with the window in the buffer and 12 + *W* = 16 after a
strobe. Each frame therefore takes 34 to 42 cycles, against 23 cycles per
crossing, so the readout carries at most 0.55 to 0.68 triggers per crossing
and the queue fills. At *W* = 1 the gap alone doubles the time of an average
frame of 8 cycles.

The requirements give no trigger rate, so the Specification should derive the
rate that the readout sustains for each *W*, state it in the Interface as the
rate above which ``TRIGGERS_DROPPED`` counts, and base the bandwidth case on
it. If a higher rate is needed, the next queued window can be fetched while the
current frame sends its last hits.

The ``trigger_rate`` test of the ``queue`` run dropped no trigger at 95% of
the derived rate, triggers every 22 edges at *W* = 1 and every 44 at *W* = 4.
Nearly every queued header followed 12 + *W* idle cycles after the trailer
before it, so the stream runs at the lower figure of each row of the
Specification's table. At 5% over that figure 13 of 306 triggers were
dropped at *W* = 1 and 8 of 206 at *W* = 4. The testbench counts a frame whose
trailer is transferred at the edge that samples a trigger as still waiting,
as the RTL does. The Interface does not state this case.

R17 Full-bank case in the Hit store chapter and the models
----------------------------------------------------------

The Hit store chapter, section Counterexamples and decisions, still records
that a bank whose open crossings hold every slot stops until a flush or reset.
The Specification now discards the waiting head after two strobes. The
operations model limits the hits of the open crossings to the number of slots,
and the pipeline model allows at most three hits in its open window, so
neither model reaches a head that is held for a slot. The discard, the advance
of the bank's count that follows it and its meeting with a splice are not
checked.

The decision row should describe the discard and name the ``store_full`` run
as its test. The operations model should lift the limit, take the discard as a
message from the FIFO and check that the bank does not deadlock and loses no
slot. A seeded fault, a discard without the later advance of the count, should
show that the model fails.

Earlier findings
----------------

No failing case of R1 to R10 recurs with the changes. The latency check of
R4's ``window`` run now follows the settling time of R13, and the
``after_queue`` test checks the triggers of R11 against the rule that applies
to each. R9 stays open as recorded, and the forced cut
adds a further case of its kind, because a dropped chain is read at one entry
per cycle whatever ``fr_ready`` does and holds a half for as long as a readout
of the same length.

Budgets recomputed
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Budget
     - Specification
     - Recomputed
   * - occupancy at *L* = 64, *L* = 127 and the forced age
     - 108, 203 and 216 entries held of 256
     - the same. The margin at *L* = 127 is 53 / 14.2 = 3.7 standard
       deviations rather than 3.8.
   * - readout absorbed at peak offer
     - 4 x ``FIFO_DEPTH`` = 32 hits, 29 at an intake of 0.45
     - the same
   * - trigger to header and first hit
     - edges 6 and 7, header at edge 4 without hits
     - the same, with the window in the buffer (see R11 and R13)
   * - queued frame after a trailer
     - 8 idle cycles (6 without hits), 12 + *W* after a strobe
     - the same
   * - trigger after a latency change
     - header at edge 13 + *W*
     - the same for a trigger before the strobe
   * - ring SRAM accesses per interval
     - 5 of 16
     - 5 of 16 (write, read and write of a merged close, one expiry read,
       one fetch)
   * - bank half accesses per interval
     - 10 of 32
     - the same, at a trigger rate the stream cannot carry (see R16)

The ring read-modify-write was worked against a readout fetch of the same
entry, and the refill priority against a splice, without a fault. A fetch
waits until all four banks have written the crossing, so it cannot fall
between a first write and its merge. The splice blocks new refills and waits
for the one in flight whichever of the refill read and the hit write goes
first.

Findings R11 to R17 are settled in the documents, R12 also in the frame builder
and R17 in the operations model. The testbench follows the new latency rules,
and its ``forced_cut`` run covers R12. The ``window`` run covers R11 and R13
and reaches the bounds of 13 + *W* and 14 + *W* edges without passing them, and
the ``queue`` run covers R16 with no trigger dropped under the derived rate.
The window around a forcing strobe in the Interface, section Triggers, was
first set at 19 edges from a measurement at *W* = 1 and *L* = 127. It is now
derived in the Specification, section Forced expiry and a queued frame, from
the cycles in which a pending forced expiry holds the start of a queued frame
and in which a cut holds its header, and runs from 12 + *W* edges before the
trailer to 8 edges before the header. A simulation of the RTL outside the
testbench swept the strobe from 25 edges before the trailer to 15 after it for
*W* = 1 to 4 at *L* = 127 and 64, and saw late headers only inside that window
and after a cut that drops words of the frame before, whose strobe can come any
number of edges earlier. Such a cut breaks the 19-edge rule. The
``forced_drain`` test of the ``forced_cut`` run builds it with the strobe 30
edges before the trailer and the next header 3 edges past the bound, and the
Interface now exempts the header after a frame that such a cut left short of
hits. A header after any other truncated trailer is still held to the bound,
which the ``queued_loss`` test of the same run checks after a frame that lost
a crossing while queued. The ``forced_empty`` test forces an empty crossing
inside the window and reaches 20 + *W* edges at the strobe before the trailer.
The ``overdue_behind_cut`` test of the same run places strobes behind a cut of
60 words, and a build with probes saw crossings that no frame selects forced
by a strobe 27 edges after the trailer. The testbench had counted such strobes
only up to 16 edges after it, so the margin is now derived from the length of
the drop.
The ``queue`` and
``forced_cut`` runs check a forced expiry by the same rule, a prefix per port
with the flag set when a hit is missing. Only the ``forced_drain`` test places
a cut on purpose while words wait in the front buffers.

Second review of the plan
-------------------------

A second reading of the plan against the requirements gave six cases. Each was
checked on the design by a directed run of the testbench. Four were already
handled by rules that the Specification had added to the plan, one was a
fault in the RTL and was fixed, and one is an intake rate that the design
does not reach. Runs marked as probe runs reach into the design and are built
by ``make -f tb/review.mk``, outside the sign-off bench, and ``make ci`` runs
``link-upset`` and ``bench-probes`` from it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 12 28 25

   * - ID
     - Case
     - Outcome
     - Rule
     - Covered by
   * - R18
     - Both ports of a bank send current hits at their peak until every slot
       is held by open crossings. The bank's count cannot pass the hits
       waiting in its FIFOs, so nothing closes or expires and the bank, and
       with it the ring words of its pair, stops until a reset.
     - already handled
     - A bank is offered hits only while it has a slot, and a held head is
       discarded once the crossing count has advanced twice past its arrival
       (:doc:`specification`, section Hit store).
     - ``store_full``: banks 0 and 2 filled at the peak, 24 hits discarded
       and counted in ``HITS_DROPPED``, 256 free slots once the burst has
       expired, and exact frames of banks 0 and 1 after it.
   * - R19
     - The bank's count is 5 with three hits of count 5 in one FIFO when a
       strobe brings a hit of count 6 into the other. Round robin takes the
       new hit first and files it under crossing 5.
     - already handled
     - A head is eligible only when its arrival count equals the bank's
       count.
     - ``strobe_order`` (crossings 5 and 6 exact), and in probe runs an
       assertion that every hit a bank takes arrived at the bank's count,
       seen to fire on a bank that ignores the arrival count.
   * - R20
     - A clear valid flag reads both as not yet closed and as empty. A
       trigger that selects a crossing never written after the first
       ``bx_sync`` waits about 170 crossings, and a crossing that a lagging
       bank has not yet closed is sent as empty.
     - already handled
     - The sequencer fetches a crossing only once every bank's count shows it
       closed, and only then reads a clear flag or another tag as empty. A
       queued frame that loses a crossing to a forced expiry is truncated.
     - ``empty_window`` (*L* = 100, header 4 edges after the trigger),
       ``late_bank`` (*L* = 18, frames wait for a bank two crossings behind
       and carry its hits), ``queue`` (queued frames that lose a forced
       crossing are flagged).
   * - R21
     - One bank of a pair drains a FIFO backlog during its own readout and
       closes crossing *x* after its partner has closed *x* + 1. A ring word
       written only when both banks have closed has nowhere to keep the
       early descriptor.
     - already handled
     - Each bank writes its own half of the ring word through its own close
       slot, and the second merges into the word that the first wrote.
     - ``bank_behind`` (bank 0 closed *x* 13 edges after bank 1 closed
       *x* + 1, both crossings exact, every bank at 256 free slots at the
       end).
   * - R22
     - An upset turns the link of a free slot into the number of a live slot.
       Refill reads did not check parity, so the live slot became the
       free-list head, and later frames carried hits of other crossings with
       no flag until a reset.
     - fixed
     - Every refill read checks parity, and a failed link is never used. A
       failed refill word, or a ring word that fails at its expiry read, is
       a link error. It counts in ``PARITY_ERRORS``, and the store is flushed
       at the next wrap of the crossing count (:doc:`specification`, section
       Crossing ring and expiry).
     - ``link_upset`` probe run (an upset link of a free slot in bank 0. It
       failed on the RTL before the fix, with wrong hits in two frames, and
       passes after it), ``parity`` (an injected hit word refilled after
       expiry, and injected ring words at expiry, each followed by the flush
       at the wrap).
   * - R23
     - Hits of two crossings arrive alternately, so one crossing's fresh
       slots all lie in one SRAM half. Once it expires, the free list starts
       with a run of slots of that half, and each hit needs a write and a
       refill read in the same half.
     - still open
     - None built. Three arbitrations were measured: the hit write ahead of
       the refill, the refill ahead of the hit write (the RTL as it stands),
       and two free lists per bank, which was tried and not taken (see below).
       The bank stores one hit every two cycles from such a list with no
       readout, against one per cycle, and fewer during its own readout
       (:doc:`specification`, section Bank intake and FIFO depth).
     - ``intake_rate`` probe run, which fails: 0.51 hits per cycle with no
       readout and 0.36 during a readout of 150 hits, with 59 of the first
       60 free slots in one half.

The trial with two free lists gave each bank a second head register and
length. A splice joined the list named by the half of the chain's head, and a
refill read the head register of either list, or the link returned by the
refill in flight, preferring a source whose half left the hit write a slot of
the other half. On the ``intake_rate`` probe run it raised the rate with no
readout from 0.51 to 0.95 hits per cycle and during the readout of 150 hits
from 0.36 to 0.38, so the run still failed. At the start of that readout one
list held 3 slots and the other 87, most of them in one half. A chain that
lies in one half and stays live leaves the free slots of the bank in the other
half, so no order of the free lists restores the balance. In a synthesis of
the bank alone (ASAP7 LVT at SS, no wires, the estimate of :doc:`hit_store`,
section Timing estimate) the path from the SRAM read data to the SRAM address
grew from 775 ps over 16 cells to 1,008 ps over 24 cells, a slack of -4 ps
against +229 ps, because the refill choice joined the followed link's late
half select. The trial was therefore not merged, and the bank keeps one free
list. The twelve bench runs and the ``link_upset`` and
``latency_raise_expiry`` probe runs passed on it.

R24 Expiry decided across a latency raise
-----------------------------------------

This finding is fixed. At *W* = 4 and *L* = 30, frame F0 selects crossings *x*
to *x* + 3 and is held by ``fr_ready`` across twelve strobes, so all four
crossings are due and held. Crossing *x* + 1 holds three hits in bank 0 and
one in bank 1. A write taken three edges before the strobe sampled at edge *S*
raises *L* so that *x* becomes the oldest crossing of the next window.
``fr_ready`` rises *f* edges before *S*, and F1 is sampled at *S* + 1 and
selects *x* to *x* + 3, where *x* + 1 has age *L* - 1. Once F0 has left the
queue, the scheduler expires *x* and then *x* + 1.

.. list-table::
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

None of these expiries is forced, so F1's trailer has the truncation flag
clear. F1's entry counts one leading expired crossing (*x*), since *x* + 1 is
still the crossing being expired when the entry is written at *S* + 2. The
expiry read then marks the slot of *x* + 1 for fetching again, and the second
fetch finds it empty.

The Interface promises these hits. A trigger sampled after the strobe uses
the raised *L*, under which *x* + 1 is not due, and expiry waits while a
queued trigger selects the crossing. The exception in section Frames covers
only a crossing that had expired before a rise of *L* made the trigger select
it, and in each of the three rounds the ring word of *x* + 1 was read at or
after the edge that sampled F1.

The crossing ring registered ``due`` against ``latency``, which takes the new
value at *S* + 1, so ``due`` followed at *S* + 2 and a decision at that edge
still compared the age with the old latency. Earlier decisions (*f* of 13 and
14) used the old latency because the ring did not see the pending value at
all.

The ring now registers ``due`` against both ``latency`` and the value that the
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

Fetch tag of slot 0
-------------------

The mutant check leaves one survivor in the sequencer, in which ``request[0]``
is inverted as the condition of the ``fetch_tag`` load. It stays listed as a
survivor, and the following reasoning gives why no stimulus at the ports can
remove it.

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
stopped early on its own write timing and is not counted. No formal
reachability run was made.
