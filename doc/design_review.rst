Design review
=============

The plan was reviewed against its requirements before the RTL was written (R1
to R10), the changes made after that review were checked against the chapters
as they then stood (R11 to R17), and a second reading of the plan gave R18 to
R24. Each finding was shown on a concrete case. A finding is critical when
hits are corrupted or lost without a flag or the store stops, major when hits
are lost with a flag or a target is missed, and minor otherwise. The runs
named below are described in :doc:`specification`, section Verification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - After a reset in mid-traffic the ring SRAMs keep their words. Expiry
       splices a pre-reset chain while the fresh-slot counter hands out the
       same slots, and an early trigger chases pre-reset chains.
     - critical
     - 128 valid flags in flip-flops, cleared by reset and flush, set when all
       four banks have written a crossing and cleared by its expiry read. The
       ring word stores the crossing tag, and a clear flag or another tag
       reads as empty.
     - ``clk_reset``, ``window``, ``sync``. The simulated SRAMs hold no stale
       chains at power-up, so only resets and flushes are exercised.
   * - R2
     - A hit taken at age 16 just before a strobe loses the round robin or
       waits behind a chase, and the bank sees age 17 and drops it.
     - major
     - The FIFO checks the age at the port and stores the arrival count. A
       bank advances its count only when neither FIFO can still deliver a hit
       of that count.
     - ``ages``, ``workload`` (no lost hit)
   * - R3
     - A splice and a free-list refill set the free-list head in one cycle,
       so a chain leaks or a slot is given out twice.
     - critical
     - No refill starts while a splice waits, and the splice write waits for
       the refill in flight, so the head changes at most once per cycle.
     - ``hit_store_ops`` and ``bank_pipeline`` models at reduced size,
       ``occupancy``, ``store_full`` and an assertion that free and held
       slots add up. The bench does not count splices that meet a refill.
   * - R4
     - At *W* = 1 and *L* = 17 a trigger one cycle after a strobe reads the
       ring entry before the close of its crossing lands, and gets a crossing
       128 older.
     - critical
     - *L* starts at *W* + 17, and the window buffer fetches only crossings
       that all four banks have written.
     - ``window`` (*L* = *W* + 17 for every *W*, triggers one or two edges
       after a strobe) and its ``latency_settle`` test
   * - R5
     - A hit update at age 16 and the shift of the descriptor array meet at
       one edge, and the update overwrites the next crossing.
     - major
     - The bank advances only when its update stages are empty.
       Back-to-back hits of one crossing take the head forwarded from stage 2.
     - ``bank_pipeline`` model, ``ages``
   * - R6
     - After a reset of the clk domain alone the block counts from 0 while the
       matrix goes on, so every hit is dropped for its age.
     - major
     - ``cd_ready`` stays low and triggers are ignored until a strobe with
       ``bx_sync``, which the integration notes require.
     - ``clk_reset``
   * - R7
     - A port completes a transfer at the edge at which the synchronized
       reset clears its logic, and the transfer is lost.
     - major
     - Every handshake output is gated by the synchronized reset of its
       domain, and the reset timing is specified at the ports.
     - ``clk_reset``, ``axi``. No write is placed in the first cycle after an
       axi_clk reset.
   * - R8
     - A ``bx_sync`` in mid-run sets the count to 0, and expiry frees
       crossings before their triggers.
     - major
     - Only the first ``bx_sync`` after a reset loads the count. A misplaced
       one flushes the store and counts a sync error.
     - ``sync``
   * - R9
     - Both ports of a pair at peak offer while a chase holds one half. A
       40-hit readout leaves a backlog of about 20 hits against 16 FIFO
       entries.
     - major
     - The intake is specified, fresh slots alternate halves, the refill read
       goes first, the prefetch set holds 16 slots and ``FIFO_DEPTH`` is sized
       for the backlog. The intake during long readouts stays below target
       (Specification, section Bank intake and FIFO depth).
     - ``burst`` (no hit lost, ``cd_ready`` low cycles reported). The run
       checks no intake rate.
   * - R10
     - Status counters on ``axi_clk`` count one for drops on two consecutive
       ``clk`` edges.
     - minor
     - The counters are kept in the clk domain and read as synchronous data.
     - ``axi`` (``HITS_DROPPED`` and ``TRIGGERS_ACCEPTED`` on consecutive
       edges)
   * - R11
     - At *W* = 4 an empty frame queued across two strobes moves the window
       buffer away, and a trigger that met every contention-free condition had
       its header at edge 9 against 7.
     - major
     - No change to the buffer. The contention-free case requires every
       earlier trailer at least 6 + *W* edges before the trigger (Specification,
       section Trigger after a queued frame).
     - ``after_queue`` test of ``window``: at most 17 and 18 edges for the 60
       triggers from *E* to *E* + 9, 6 and 7 from *E* + 10 on
   * - R12
     - At *W* = 1 a forced expiry cuts a started frame before its header is
       released. The header waits for a hit word that the cut drops, and the
       stream stops.
     - major
     - The cut clears the crossing from the frame's map of non-empty chains,
       and the header and trailer of a cut frame wait for the dropped chains
       (Specification, section Forced cut before the header).
     - ``forced_cut``
   * - R13
     - ``LATENCY`` written one edge before a strobe is taken at it, but the new
       window lands 6 to 9 edges later, and triggers there took the slow path
       without an exemption.
     - minor
     - A settling time to edge *S* + 4 + *W*, with the header within 13 + *W*
       edges and the first hit within 14 + *W* (Specification, section Latency
       write near a strobe).
     - ``latency_settle`` test of ``window``: 330 triggers in the settling
       time, both bounds reached and not passed
   * - R14
     - A forced expiry meets a frame whose chains of the crossing have ended
       with words still in the front buffers. The Specification dropped them
       with the flag set, and the Interface kept them with no flag.
     - minor
     - Both chapters state the outcome at the port, a free prefix of each
       port's hits with the flag set whenever a hit is missing (Interface,
       section Expiry).
     - ``queue``, and the ``forced_drain`` test of ``forced_cut``, the only one
       that places a cut while words wait in the front buffers
   * - R15
     - A full bank discards eight held hits while a splice returns three
       slots, so none to three are stored, which the Interface neither gave
       nor left free. The chapters also counted the two advances one interval
       apart.
     - minor
     - The Interface counts from the count that a hit sees when taken, leaves
       free which waiting hits are stored within limits, and lists the discard
       among the exceptions (Interface, section Column-drain ports).
     - ``store_full``, ``hit_store_ops`` model at reduced size. No run places
       a splice among the discards on purpose.
   * - R16
     - At one trigger per crossing and *W* = 4, frames take 34 to 42 cycles
       against a crossing interval of 23, so the queue fills and triggers are
       dropped.
     - minor
     - The sustained rate is derived, 1.10 triggers per crossing at *W* = 1
       to 0.55 at *W* = 4, and the bandwidth case rests on it (Specification,
       section Trigger rate).
     - ``trigger_rate`` test of ``queue``: none of 712 triggers dropped at 95%
       of the derived rate, 21 of 512 at 105%
   * - R17
     - The Hit store chapter still said that a bank whose open crossings hold
       every slot stops, and both models excluded that state.
     - minor
     - The decision row describes the discard, and the operations model takes
       it as a message from the FIFO (Hit store, section Protocol models).
     - ``hit_store_ops`` model (8.2 million states) and its three seeded
       faults, ``store_full``
   * - R18
     - Both ports of a bank send current hits at peak until open crossings
       hold every slot. Nothing closes or expires, and the bank and its pair's
       ring words stop until a reset.
     - critical
     - Already handled. Hits are offered only while the bank has a slot, and a
       held head is discarded after two advances of the count (Specification,
       section Hit store).
     - ``store_full``: banks 0 and 2 filled, 24 hits discarded and counted,
       256 free slots after expiry, exact frames after it
   * - R19
     - The bank's count is 5 with hits of count 5 in one FIFO when a strobe
       brings a hit of count 6 into the other. Round robin takes the new hit
       and files it under 5.
     - critical
     - Already handled. A head is eligible only when its arrival count equals
       the bank's count.
     - ``strobe_order``, and the arrival assertion of the probe runs, seen to
       fire on a bank that ignores the arrival count
   * - R20
     - A clear valid flag reads both as not yet closed and as empty. A trigger
       waits about 170 crossings for a crossing never written, or sends a
       crossing that a lagging bank has not closed as empty.
     - critical
     - Already handled. A crossing is fetched only once every bank's count
       shows it closed. A queued frame that loses a crossing to a forced
       expiry is truncated.
     - ``empty_window``, ``late_bank``, ``queue``
   * - R21
     - One bank of a pair closes *x* after its partner has closed *x* + 1, and
       a ring word written only when both have closed has nowhere to keep the
       early descriptor.
     - critical
     - Already handled. Each bank writes its own half of the ring word through
       its own close slot, and the second merges.
     - ``bank_behind`` (every bank at 256 free slots at the end)
   * - R22
     - An upset turns the link of a free slot into a live slot. Refill reads
       did not check parity, so frames carried hits of other crossings with no
       flag until a reset.
     - critical
     - Fixed after the RTL freeze. Every refill read checks parity, a failed
       link is never used, and the store is flushed at the next wrap
       (Specification, section Crossing ring and expiry).
     - ``link_upset`` probe run (wrong hits in two frames before the fix,
       passes after), ``parity``
   * - R23
     - Hits of two crossings arrive alternately, so one crossing's slots lie in
       one SRAM half. Once it expires, each hit needs a write and a refill read
       in that half.
     - major
     - Open. None of three arbitrations reaches the target (Specification,
       sections Bank intake and FIFO depth and Two free lists per bank).
     - ``intake_rate`` probe run, which fails: 0.5 hits per cycle with no
       readout, 0.36 during a readout of 150 hits
   * - R24
     - A ``LATENCY`` raise three edges before a strobe, with a frame held by
       ``fr_ready``. The expiry of a crossing that the next frame selects is
       decided with the old latency, and the frame loses its hits.
     - major
     - Fixed after the RTL freeze. The ring registers ``due`` against the
       pending latency as well, and the expiry read checks it again
       (Specification, section Expiry across a latency raise).
     - ``latency_raise_expiry`` probe run (failed in three rounds before the
       fix, passes after), ``expiry_before_raise`` test of ``window``

Findings after the RTL freeze
-----------------------------

These cases were found by the runs and checks of the block after the freeze,
and are graded on the same scale.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - A forcing strobe 1 to 6 edges outside the measured 19-edge window
       delays a queued header, and a cut that drops words of the frame before
       ends after that frame's trailer however early its strobe came.
     - major
     - The window is derived, 12 + *W* edges before the trailer to 8 before
       the header, and the Interface exempts the header after a frame cut with
       hits missing (Specification, section Forced expiry and a queued frame).
     - ``forced_drain``, ``forced_empty``, ``queued_loss`` of ``forced_cut``
   * - F2
     - Behind a cut of the frame before, the RTL forces an overdue crossing
       27 edges after the trailer, where the testbench allowed 16. The later
       allowance of 1 + 6\ *j* took its sixth edge from a trace and left out
       selected crossings.
     - minor
     - The testbench allowance is derived through the sequencer and the
       expiry scheduler, max(2 + 5\ *j*, 6\ *j* - 2) + 2\ *m* edges. A sweep
       of *W*, *L* and the drop found no strobe past its bound. The case of a
       cut frame that goes back to tracking after the strobe is derived but
       not simulated.
     - ``overdue_behind_cut``, ``overdue_selected`` of ``forced_cut``, the
       ``overdue-sweep`` probe target (48 points)
   * - F3
     - With rounds 28 crossings apart bank 3 fills, and frames cut after their
       header take up to 62 cycles where the testbench expected 10.
     - minor
     - Testbench fault. The RTL pauses one cycle for each stored hit that the
       cut drops, as the Interface allows. The model counted no dropped hit
       when none was surely stored, and now counts every unsent hit that the
       bank may hold.
     - ``overdue_dense`` of ``forced_cut`` (312 hits discarded, pauses up to
       52 cycles for 52 dropped hits)
   * - F4
     - No run checked a queued header after a trailer truncated by a flush.
     - minor
     - A directed test was added.
     - ``flush_queue`` of ``sync`` (header 1 edge after the trailer, bound
       13 + *W*)
   * - F5
     - The expiry read's return to waiting, when a latency raise makes its
       crossing no longer due, ran only in a probe run outside the sign-off
       bench.
     - minor
     - The case of the probe run was brought into the bench.
       ``expiry_before_raise`` already reached the branch in two rounds.
     - ``expiry_recheck`` and ``expiry_before_raise`` of ``window``
   * - F6
     - Mutant 94 (the fetch tag of the sequencer's slot 0) survives the
       bench.
     - minor
     - Open. No stimulus that reaches it was found. A formal check proves
       half of the argument, and the whole-block proof is undecided
       (Specification, section Fetch tag of slot 0).
     - ``make formal``, which fails on the undecided step
   * - F7
     - The floorplan check's grid item passed on the M8 pads of the via
       stacks alone, with no M8 strap built.
     - minor
     - The item tests supply straps of 10 um or more, only on M8 and M9, and
       M9 straps of both nets.
     - fault ``strap_on_m7`` of the sign-off configuration
   * - F8
     - The planned M8 straps over the rows are not built. M8.S.8 asks 1 um
       from any M8 polygon with an edge of 1 um or more, and the via stacks
       carry M8 pads on every rail.
     - major
     - Open. A strap must drop the stacks of four rails on either side and
       leaves about seven rows unfed. The grid is the M9 half of the mesh,
       with a drop of 0.60% (Specification, section Power grid).
     - run 009
   * - F9
     - ``LATENCY`` is raised, which moves the sequencer's base to an older
       window, and written back to the present value one or two edges before
       a strobe. The strobe takes the place of the move back, which comes two
       edges late, and a trigger at *S* + 5 + *W* or *S* + 6 + *W* has its
       header 9 edges after it. The write leaves the effective latency
       unchanged, so the trigger is contention-free and the bound is 7.
     - major
     - Found after the release commit. At a strobe that changes no latency,
       the sequencer now moves a base that is not on the window to the new
       window at once (ECO patch of the sequencer). A lowering written back
       failed in the same way and is fixed with it. The latency sweep gives
       headers at most 6 edges after such triggers, where the frozen RTL gave
       9 in 52 rounds (Specification, section Latency changes near a strobe).
     - ``latency_writeback`` of ``window`` (280 rounds), the
       ``latency-sweep`` target (40 points), and the ``latency-writeback``
       probe target, which pass on the patched sources
   * - F10
     - In the same test, with the strobe on the write-back's edge and a raise
       of 9 or more, the oldest crossing of the window is at age *L* + 8 at
       the strobe that lowered *L*. The testbench expires it there, while the
       ring, still expiring the backlog one crossing about every 5 edges, is
       stopped by the raise before it, and the frame carries its hits.
     - minor
     - Testbench fault. The Interface now says that a crossing expires only
       while due under both the latency in force and the one written, in
       order behind the crossings before it, so a frame after a raise holds a
       crossing of the backlog whole or misses it in full. The model keeps
       such a crossing unsure until the backlog has surely passed it.
     - ``latency_writeback`` of ``window`` (30 frames, all whole), the raise
       points of the ``latency-sweep`` target (166 frames, 74 whole and 92
       missing in full)
   * - F11
     - ``LATENCY`` is raised by a write taken at edge *w*, one to three edges
       before the strobe that takes it, while the crossings of a frame that has
       just left expire in order. The ring reads the next of them at *w* + 1
       with the ``due`` registered at *w*, which still holds the old latency,
       and the first trigger after the strobe selects it under the raised *L*
       and misses its hits in full. The Interface, section Expiry, says that a
       crossing expires only while it is due under the value written for the
       next strobe, so that no trigger after that strobe selects an expired
       crossing.
     - minor
     - Interface corrected, RTL not changed. The Interface, section
       Expiry, now applies the written value to expiry from the second
       ``clk`` edge after the write reaches the clk domain, and counts a
       crossing whose expiry read falls on the edge before among those that
       had expired before the raise. The frame then misses the crossing in
       full with the truncation flag clear, which the model accepts for
       every crossing that falls due behind others.
     - The model's whole-or-missing check of the window run. No bench run
       is known to place the read on the edge after the write. The scratch
       rounds of the failing case did, and are not kept.
