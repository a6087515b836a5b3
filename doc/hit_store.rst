Hit store
=========

Each bank (``hit_bank``) stores the hits of one port pair in two 128x64 SRAM
halves, ``u_half0`` and ``u_half1``, as described in :doc:`specification`,
section Hit store. A slot number is eight bits, with bit 7 selecting the half
and bits 6:0 the word. The bank keeps the descriptors of the open window, the
free list and the allocator in flip-flops, and follows chains for the readout
and for the free-list refill with the same link path.

Interfaces to other units
-------------------------

All signals are in the ``clk`` domain. A transfer on a valid/ready pair
completes at an edge at which both are high.

.. list-table::
   :header-rows: 1

   * - Interface
     - Signals
     - Behaviour
   * - FIFO heads
     - ``in_valid``, ``in_hit``, ``in_tag``, ``in_arrival``, ``in_count``,
       ``in_pop``
     - A head is popped when its arrival equals the bank's count and the
       second place of stage 1 is free. ``in_pop`` is combinational from the
       heads and bank registers. Both heads are served round robin.
   * - Close
     - ``close_valid``, ``close_ready``, ``close_tag``, ``close_desc``,
       ``bank_count``
     - One close per advance of the bank's count, held in an output register.
       ``close_tag`` is the count before the advance minus 16. ``bank_count``
       counts the closes taken, so crossing *t* is closed in the bank once
       ``bank_count`` has passed *t* + 16. After a reset or flush the bank
       also closes the empty crossings 240 to 255 as its count leaves 0 to 16.
   * - Splice
     - ``splice_valid``, ``splice_ready``, ``splice_desc``
     - One splice is held at a time (``splice_ready`` is low while it waits).
       Its write waits while a refill read is in flight and while a chase
       read holds the half of the tail.
   * - Chase
     - ``chase_valid``, ``chase_ready``, ``chase_desc``
     - One chase runs and one more can wait. A chase accepted at edge *e*
       into an idle bank reads its head at edge *e* + 1, and its first word
       can be transferred on the hit stream at edge *e* + 3 at the earliest.
   * - Hit stream
     - ``hit_valid``, ``hit_ready``, ``hit_data``, ``hit_last``,
       ``hit_error``
     - Words of the chases in order, from a 4-entry FIFO. A failed word is
       replaced by a token with ``hit_last`` and ``hit_error`` high and
       ``hit_data`` 0.
   * - Status
     - ``free_slots``, ``usable_slots``, ``stored``, ``dropped``,
       ``parity_error``, ``link_error``
     - ``stored`` pulses one cycle after the write of each hit, when
       ``free_slots`` also drops by one. A splice adds its count to
       ``free_slots`` at its write. ``usable_slots`` equals ``free_slots``
       until a link error, and after it counts the slots of the prefetch set
       in the same way. It is formed from registers, and ``rob_top`` uses it
       for its full check. ``dropped`` pulses one cycle after a hit is
       discarded from stage 1. ``parity_error`` pulses one cycle after a
       failed chased word arrives, and ``link_error`` one cycle after a failed
       refill word arrives.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work in the cycle
   * - pick
     - Round robin between the eligible heads, age = count - tag, parity of
       the hit and port bit. The hit goes to stage 1, or waits behind it.
   * - stage 1
     - Write of the hit into a slot from the prefetch set, with its link set
       to the head of its crossing's descriptor. The head is forwarded from
       stage 2 when stage 2 holds a hit of the same age.
   * - stage 2
     - Update of the descriptor: the new slot becomes the head, the first
       slot of a crossing also becomes its tail, and the count rises by one.
   * - shift
     - The descriptor array moves up one age, the age-16 descriptor goes to
       the close register and the count advances. It happens only in a cycle
       in which neither FIFO has ``in_count`` equal to the bank's count, no
       head is eligible, stage 1, its waiting place and stage 2 are empty and
       the close register is free or being taken.

The shift never meets a descriptor update, so no update lands on an array
that moved under it. Because it waits for the stages to drain, each strobe
costs the bank a few cycles of intake.

Each descriptor entry has its own clock gate, enabled by a shift, a clear or
an update of that age.

Half arbitration
----------------

Each half takes one access per cycle, in this order: a chase read, a splice
write, a refill read and the hit write. A refill can only use the half that
holds the free-list head, while the hit write can use either half for which
the prefetch set holds a slot, so the refill is served first, during a chase
as well. The one exception is a chase while neither head has the bank's count.
The hits left in stage 1 and its waiting place are then written first, so
that the stages drain and the count can advance. The hit write takes the half
that the others leave free, preferring the half opposite the refill (or
opposite its last write when no refill runs), so chains and the free list
keep mixing the halves.

When the previous cycle's read is followed (a chase or a chained refill), its
half is known only from link[7] of the read data. The bank therefore works out
the whole arbitration twice, once for each value of link[7], from registers,
and link[7] selects one result. The address pins see one more 2:1 multiplexer,
which selects link[6:0] for a followed read.

Allocation
----------

A hit takes its slot from a prefetch set of 16 entries in flip-flops. Until
all 256 slots have been used once, the set is filled from the fresh-slot
counter, one slot per cycle, with bit 0 of the counter as link[7]. After that
the set is refilled from the free list. A refill reads the link of the head
and makes it the new head when the data return. While no chase runs, the next
refill reads straight from the returned link, so the refill runs at one slot
per cycle. During a chase the refill starts from the head register.

A splice writes the tail of the returned chain with the free-list head as its
link, and the chain's head becomes the free-list head. No refill is started
while a splice waits, and the splice write waits until the refill in flight
has returned its link to the head register. The head therefore changes at
most once per cycle, and the tail links to the head that the last refill
returned.

Every refill read checks the parity of its word. The result comes too late
for the followed read, so the next refill read is sent to the returned link
before the check is known. When the word fails, the head register keeps its
value and ``link_error`` pulses. The failed word's own slot still enters the
prefetch set, because its number came from a checked link. The word read from
the failed link is dropped in the next cycle, and its count goes back to the
free-list length. No refill starts again until the bank is cleared. Splices
still take place, so that expiry is not held up, but the slots they return are
never used. The check ends at the head register and at the link-error flag,
like the parity check at the end of a chase, and stays out of the
SRAM-to-address path.

Once the prefetch set is empty after a link error, a hit in stage 1 has no
slot and is discarded, and ``dropped`` pulses. This happens only to the hits
that the bank took before the full check in ``rob_top`` saw ``usable_slots``
fall, at most two.

Chase
-----

The chase reads one entry per cycle while the output FIFO has room for the
word in flight and the next one. The next address is the link of the word
read in the previous cycle. When the chase stalls, the link is kept in a
register and the chase resumes from it. A failed word that is not the last
ends its chase. The read already sent for the next entry is then discarded,
and a waiting chase starts in the next cycle.

Intake rates
------------

Figures from unit simulations of the bank, with both heads offering a hit in
every cycle. The fresh and free-list runs last 200 cycles. A readout run
covers the chase of one crossing of *n* hits, from the chase request to its
last word, after six rounds of crossings that were stored with ragged offers
and spliced back in a shuffled order, so that the free list mixes the halves.
Each readout figure is the range over ten seeds.

.. list-table::
   :header-rows: 1

   * - Case
     - Hits per cycle
   * - fresh slots, no readout
     - 1.00
   * - free list, no readout
     - 0.80 to 1.00
   * - free list, during the bank's own readout of 20 hits
     - 0.67 to 0.76
   * - free list, during the bank's own readout of 40 hits
     - 0.61 to 0.71
   * - free list, during the bank's own readout of 80 hits
     - 0.52 to 0.57
   * - free list, during the bank's own readout of 160 hits
     - 0.42

From the free list each hit costs a write and a refill read. During a readout
the chase holds one half in every cycle, so both accesses must use the other
half. A refill can start only in a cycle in which the free-list head lies in
the half that the chase leaves free, and not in the cycle in which the
previous refill returns, because the followed link serves the chase. Refills
then average about one every three cycles, which bounds the intake of a long
readout near 0.33 hits per cycle. The 16 slots of the prefetch set carry a
readout of up to about 80 hits above one hit every two cycles, and a longer
readout falls towards the bound. A higher rate would need a second followed
link in the cycle, for the refill beside the chase, which adds a second late
select to the SRAM-to-address path of the chase.

With the hit write ahead of the refill read during a chase, as the bank was
first built, the same readout runs gave 0.76 to 0.91, 0.54 to 0.61, 0.43 to
0.48 and 0.39 to 0.42. With that order and a prefetch set of 4 entries, the
free-list cases without and with a readout of 40 hits reached only 0.73 to
0.78 and 0.35 to 0.40.

Timing estimate
---------------

A synthesis of the bank alone with the flow's mapping (ASAP7 LVT, SS), no
wires, an ideal clock, 5% late derate, SRAM delays plus 10% and 33 ps
uncertainty gave the slacks below. The SRAM Liberty view is typical only, so
these figures are estimates.

.. list-table::
   :header-rows: 1

   * - Path
     - Arrival (ps)
     - Slack (ps)
   * - SRAM read data to SRAM address (link chase), the worst path to the
       SRAM pins
     - 842
     - 162
   * - SRAM read data to flip-flop (parity check, end of a chase), the worst
       path overall
     - 902
     - 134

The bank maps to about 6,400 cells, 1,082 of them flip-flops, and 17 clock
gates. ABC maps the bank for the clock period alone and does not see the
SRAM's clock-to-output time, so it does not keep the late half select last
in the chase loop. The placed run must show whether wires leave enough of the
margin above.

Protocol models
---------------

Two Murphi models in ``protocol/`` check the hit store. ``make model`` runs
both with rumur, then builds the operations model once for each seeded fault
(the constant ``FAULT``) and requires each to end in an error trace.

.. list-table::
   :header-rows: 1

   * - Model
     - Contents
     - Size and run
   * - ``hit_store_ops.m``
     - Operations as messages: hits with their arrival count, the bank's own
       count and close, allocation from the fresh counter and the free list,
       prepend, chase of a closed chain one entry per step, splice, and the
       discard of a head held by a full bank once the count is two crossings
       past its arrival. The ring, the sequencer and the expiry scheduler
       send only what their rules allow, and a message that the receiver
       does not expect is an error.
     - 4 slots, 2 open ages, crossing numbers modulo 4, prefetch set of 1,
       ingress queue of 2, at most 3 hits per crossing; 8.2 million
       states, 78 s on 6 threads
   * - ``bank_pipeline.m``
     - One bank cycle by cycle: both SRAM halves with one access each and the
       arbitration above, read data one cycle after the read, the followed
       link, the prefetch set, fresh counter, free-list head, refill in
       flight, splice register, stage 1 with its waiting place, stage 2 with
       forwarding, the shift and close register, the chase with its waiting
       chase and the output FIFO.
     - 4 slots in two halves, one open age, crossing numbers modulo 3, at
       most 2 hits in the open window, prefetch set of 2, output FIFO of 2;
       2.1 million states, 23 s on 6 threads

``make model`` passes the flow's thread count (6) to rumur. With at most 3
hits in its open window the pipeline model did not finish within its five
minutes on 3 threads (11.7 million states without error when it stopped), so
it was cut to 2.

Both check that every slot has exactly one holder (fresh, prefetch set,
refill in flight, free list, stage 2 or one chain), that free and held slots
add up to the total, that each closed chain holds every hit of its crossing
that was not discarded,
that a chase returns exactly its chain's hits with the hits of each port
newest first and the last flag on the last word, and that no state is
deadlocked. The pipeline model also checks one access per half per cycle, one
change of the free-list head per cycle, and that a pop never meets a shift.

The models leave out parity and its errors, the reset and flush, and the
counters. The operations model lets the count run ahead of the bank by two
crossings only while the bank is full, which is when a discard needs it. Its
cap of three hits per crossing still fills the bank with hits waiting, and a
splice can fall anywhere among the discards. The pipeline model has one open
age and at most two hits in its window, so it never fills the bank, and late
hits, the discard and the age index of the shift are checked only in the
operations model. Both models keep the prefetch set as a set, so the order of
the RTL's entries is not modelled, and the pipeline model chases each crossing
at most once. The same pipeline model with four hits in the open window, with
the hit write still ahead of the refill read during a chase, ran once to
completion in 537 s on 2 threads (14.1 million states, no error), and was not
run again after that order changed. With two open ages and crossing numbers
modulo 4 it does not finish within five minutes. Without the cap on hits per
crossing the operations model explored 14.4 million states in 290 s on 2
threads without finishing.

Counterexamples and decisions
-----------------------------

.. list-table:: Counterexamples met while developing
   :header-rows: 1

   * - Found by
     - Case
     - Decision
   * - operations model
     - All slots are in chains of open crossings and a hit of the bank's
       count waits. The count cannot advance past the waiting hit, so nothing
       closes or expires and the bank stops for good.
     - ``rob_top`` offers the bank a head only while a slot is left for it,
       and discards a held head once the crossing count has advanced twice
       since its arrival count (see :doc:`specification`, section Hit store).
       The bank's count then moves on and old crossings expire. In the design
       this needs more than 255 hits of one pair in 17 consecutive crossings.
       The operations model takes the discard as a message from the FIFO and
       checks it, and the ``store_full`` run fills banks 0 and 2 until they
       discard.
   * - unit simulation
     - With the hit write ahead of the refill read, the hit write drained the
       prefetch set of one half while the refill of that half waited, and the
       free-list intake fell to 0.71.
     - The refill read goes ahead of the hit write while no chase runs, the
       prefetch set holds 16 slots, and a second place in stage 1 lets the
       pick continue when the write of the first hit is not yet granted. The
       pipeline model was changed to match and run again.
   * - unit simulation
     - During the bank's own readout of a 40-hit crossing the hit write still
       went ahead of the refill read, and the intake fell to 0.54 hits per
       cycle, and to 0.43 for 80 hits.
     - The refill read goes ahead of the hit write during a chase too.
   * - top-level testbench (``burst``)
     - With the refill first during a chase, a strobe in the middle of a
       readout left the last hit of the old count waiting behind refills, and
       both ports of the pair were held back for 5 cycles.
     - During a chase with no head of the bank's count, the hit write goes
       first. The pipeline model was changed to match and run again.

.. list-table:: Faults seeded to confirm that the models fail
   :header-rows: 1

   * - Model
     - Fault
     - Error reported
   * - operations
     - expiry ignores a chase that is queued but not started
     - chase of a chain that is being spliced
   * - operations
     - the bank closes a crossing while a hit of its count waits
     - closed chain does not hold every hit of its crossing
   * - operations
     - after a discard the FIFO still shows the discarded head's arrival
       count, so the bank's count never advances past it
     - deadlock
   * - pipeline
     - the splice write does not wait for a refill in flight
     - refill landing and splice change the free-list head in one cycle
   * - pipeline
     - the shift does not wait for stage 2
     - ownership check fails (the update is lost)
   * - pipeline
     - no forwarding from stage 2 to stage 1
     - ownership check fails (the chain skips the previous hit)

Each row of both tables is a case for the top-level testbench: a bank whose
open window fills, a splice requested behind a queued chase, a splice during
continual refills, hits of one crossing on consecutive cycles across a
strobe, and a saturated pair before and during its own readout.
