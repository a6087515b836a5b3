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
     - ``FIFO_DEPTH`` entries of 64 bits (the 56-bit hit and the crossing count
       at arrival) in clock-gated flip-flops, registered ``cd_ready``
   * - Bank (4)
     - ``hit_bank``
     - round-robin choice between the FIFOs of its port pair, age check,
       open-window descriptors, free list with fresh-slot counter and prefetch
       set, two SRAM halves, chase engine, splice
   * - Crossing ring
     - ``crossing_ring``
     - ring SRAMs for banks 0 and 1 and for banks 2 and 3, valid and occupancy
       flags, close writes, expiry scheduler
   * - Trigger matcher
     - ``trigger_matcher``
     - crossing counter, latency and window in force, eight-entry trigger
       queue, readout sequencer
   * - Frame builder
     - ``frame_builder``
     - merge of the four chase streams, header, trailer, longitudinal parity,
       output skid buffer
   * - Register file
     - ``axi_regs``
     - AXI4-Lite slave, configuration registers, read path of the status
       counters
   * - Fast-OR stages
     - ``fastor_pipe``
     - two stages of 192 flip-flops without reset
   * - Wrappers
     - ``sram_128x64``, ``clock_gate``, ``reset_sync``
     - the SRAM macro, the ICG cell and the two-stage reset synchronizer

``FIFO_DEPTH`` is the sizing parameter of the block. It is planned at 8 and
accepted from 6 to 12, and it is set after the first synthesis to bring the
placed cell count nearest 48,000. The rates of the block hold at any depth in
that range. Only the burst that the FIFOs absorb changes (see `Bank intake and
FIFO depth`_).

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

A new hit is prepended to the chain of its crossing, so each hit costs one
SRAM write and the tail of a chain, written first, never changes. The
descriptor of a chain is its head (8 bits), tail (8 bits) and count (9 bits).

Allocation takes the next free slot from a small prefetch set in flip-flops.
The set is refilled by reading the link of the free-list head, and from the
fresh-slot counter until all 256 slots have been used once. Bit 0 of the
fresh-slot counter drives link[7], so fresh slots alternate between the
halves. Expiry returns a whole chain in one write, which sets the link of the
tail to the free-list head and makes the head of the chain the new free-list
head. The free-list head changes at most once per cycle. A splice
that meets a refill in flight links its tail to the link that the refill
returns, so no slot is lost or given out twice.

Each half is single-ported. In each cycle one of four operations reaches a
half, in this priority:

1. chase read
2. splice write
3. hit write
4. refill read

The chase reads one entry per bank per cycle. The SRAM read, the select
between the halves and the next-address mux close in one cycle (see `Link
chase`_). A bank stores one hit per cycle while it is not being read out, which
needs the hit write and the refill read on different halves in the same cycle.
The prefetch set gives the allocator that choice. While a bank is being read
out, it stores at least one hit every two cycles on the half that the chase
leaves free. Beyond these rates the FIFOs absorb the burst and ``cd_ready``
falls.

Parity is checked on every read. A failed chased entry ends the readout of
that chain, and the outcome at the port is given in the Interface chapter. The
pipeline of the bank and the cases that its protocol models check are described
in :doc:`hit_store`.

Crossing ring and expiry
------------------------

The crossing counter of the trigger matcher is eight bits and advances at each
``bx_strobe``. Each FIFO entry carries the count at which its hit arrived, and
the bank takes the age of a hit against that count, so waiting in the FIFO does
not change it. Each bank also keeps a separate crossing count. It follows the
global count but passes a strobe only when both FIFOs of its pair hold no hit
that arrived before that strobe.

A bank keeps the descriptors of ages 0 to 16 in an age-indexed register array
that shifts when the count of the bank advances. The shift is an event in the
update pipeline of the bank, ordered with the hit updates, so an update always
lands on the array that it was computed against, and back-to-back hits of one
crossing forward the descriptor. At the shift the age-16 descriptors close.
When both banks of a pair have closed a crossing, their descriptors are written
to that pair's ring SRAM at entry tag mod 128.

.. list-table:: Ring word (one per bank pair and crossing)
   :header-rows: 1

   * - Field
     - Bits
   * - descriptor of the even bank (head, tail, count)
     - 25
   * - descriptor of the odd bank (head, tail, count)
     - 25
   * - crossing tag
     - 8
   * - even parity
     - 1
   * - unused, 0
     - 5

The ring holds the closed crossings of ages 17 to 144. Beside it, 128 valid
flags and 128 occupancy flags are kept in flip-flops and cleared by reset. The
valid flag of an entry is set when both of its ring words are written, and the
occupancy flag when either word has a non-zero count. Both are cleared at
expiry. Readout and expiry treat a crossing whose valid flag is clear, or
whose stored tag differs, as empty. The occupancy flags let the readout
sequencer and the expiry scheduler skip empty crossings without a ring read.

A closed crossing *t* expires when the count reaches *t* + *L* + 8. The expiry
scheduler reads its ring word and splices the chain of each bank onto the free
list of that bank. Expiry waits while a queued or active trigger selects the
crossing, but not past count *t* + 144, the last count before the entry is
written again (see `Hit-store occupancy`_). There it is forced, after any chase
of that crossing under way.

The first ``bx_sync`` after a reset sets the count to 0. A later ``bx_sync``
that does not fall where the count wraps to 0 means that the stored tags no
longer match the count. The clk domain then flushes the store as a reset would,
keeps the counters and the configuration, and counts a sync error.

Trigger matcher and frame
-------------------------

A trigger sampled at count *c* selects the crossings *c* - *L* to *c* - *L* +
*W* - 1. *L* runs from *W* + 17 to 127 and *W* from 1 to 4, so the youngest
selected crossing closed at least one strobe interval before the trigger. Each
queue entry holds the trigger tag, *c*, *c* - *L*, *W* and the event counter.

A readout starts when every selected crossing has closed in all four banks
and its ring words are written. The start does not wait for valid flags. A
selected crossing from before the last reset, or one already expired after a
rise of *L*, keeps its valid flag clear and is read as empty, so the trigger
still gives its frame.

The sequencer reads the ring words of the occupied selected crossings, oldest
first, one crossing per cycle from both ring SRAMs at once. The chase engine of
each bank starts on its chain as soon as the descriptor arrives and runs ahead
of the merge into a short buffer. The frame builder takes the hits by crossing,
oldest first, then by bank 0 to 3, and within a chain in chain order, which is
newest first. The header is released so that the first hit follows it in the
next cycle, and the trailer follows the last hit, so a frame leaves without
gaps while ``fr_ready`` stays high. ``fr_ready`` passes a boundary register,
and the output skid buffer holds the word in flight when it falls.

The header, hit and trailer words are defined in the Interface chapter.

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
alone (0.7 V, 25 C) and is derated by 10% for sign-off. Every figure that rests
on it, the link-chase budget among them, is an estimate.

The hold time of 50 ps is longer than the clock-to-output of a flip-flop at
the FF corner (about 36 ps for SDFHx1), so the paths from flip-flops to the
SRAM inputs are given hold buffers.

Floorplan
---------

The core is a rectangle of about 2.5 to 1 with the long edges north and south,
about 220 by 88 um at 52% starting utilization (see `Area and outline`_). The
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
two ring SRAMs are stacked in the central column with their pins facing the
trigger matcher. A script computes the macro positions from this tile plan.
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
down. The north edge carries 656 pins on 220 um, an average pitch of 0.34 um.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop. A script swaps the flip-flops after the
floorplan and stitches 16 chains by location after global placement, 15 in
the clk domain and one in the axi_clk domain, so no chain mixes clocks and no
lockup latch is needed. The chains run from ``scan_in`` on the west edge to
``scan_out`` on the east edge. In the RTL ``scan_out`` is 0.

The clock gates are RTL instances of the ``clock_gate`` wrapper around the
ASAP7 ICG cells, with the test enable driven by ``scan_en``. The FIFO entries,
the open-window descriptors, the configuration and the counters are gated.

Power grid
----------

The power mesh is on M8 and M9 and reaches the M1 and M2 rails of the standard
cells and the M4 supply pins of the SRAMs through via stacks. Over the macros
the stacks pass through the M5 to M7 tracks that the fast-OR bus uses, so they
are placed only where the mesh straps cross the SRAM supply pins. The static
drop must stay within 3% per rail, taking 2.5 mW for each SRAM (25 mW for the
ten).

Derivations
-----------

Link chase
~~~~~~~~~~

The chase loop starts at the clock edge that reads an entry and ends at the
address pins of both halves of the bank one cycle later. The read data of the
half that was read are selected, link[7] decides which half the next read uses
and therefore which operation the other half gets, and the next-address mux
drives the address and enable pins of both halves. The SRAM figures are
typical plus 10%, and the cell figures are from the ASAP7 LVT SS tables at
about 20 ps input slew.

.. list-table::
   :header-rows: 1

   * - Step
     - ps
   * - SRAM clock to read data (218 + 10%)
     - 240
   * - half select, one AO22 per link bit
     - 45
   * - grant of the operation on the other half, from link[7]
     - 60
   * - next-address mux, AO222
     - 65
   * - buffering to the address and enable pins of both halves
     - 35
   * - wire within the tile
     - 25
   * - **data path**
     - **470**
   * - on-chip variation, 5% of the data path
     - 24
   * - clock variation beyond the common point (allowance)
     - 10
   * - SRAM address setup (50 + 10%)
     - 55
   * - setup uncertainty
     - 33
   * - **required**
     - **592**
   * - period
     - 1087
   * - **slack (estimate)**
     - **495**

The select of the half comes from a flip-flop that records which half was
read. Its clock-to-output (73 ps for SDFHx1) and a buffer tree to the 64
select inputs reach the mux well before the SRAM data at 240 ps, so the select
is not on the critical path. The same loop also loads the link into a
register for the next cycle, which needs the flip-flop setup of 30 ps instead
of the 55 ps SRAM setup.

.. list-table:: Flip-flops, ASAP7 LVT SS
   :header-rows: 1

   * - Cell
     - Clock to output
     - Setup
   * - DFFHQNx1
     - 71 ps
     - 14 ps
   * - SDFHx1
     - 73 ps
     - 30 ps

The figures are taken at 20 ps clock slew, 40 ps data slew and 2.9 fF.
Synthesis maps to DFFHQNx1 and the scan step replaces it by SDFHx1, so the
budgets here use SDFHx1. Into 5.8 fF the SDFHx1 clock-to-output rises to
90 ps, which is the figure taken for the boundary registers that drive ports.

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

All figures are in ps. Once the clock tree is built, its insertion delay adds
to the input figures and comes off the output figures, so the outputs are the
ones to watch. The handshake outputs also pass the reset gate within their
share. The boundary registers sit under their pins, so the wire itself is
short. The tight part is the fast-OR, whose stage 1 must stay in band 1 and
stage 2 along the south edge.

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
deviation near 14 entries, so the 53 free entries are about 3.8 standard
deviations. A full bank loses no hit, because its FIFOs fill and ``cd_ready``
falls.

The forced age follows from the ring. Ages 0 to 16 are open and held in
flip-flops, and the 128 ring entries hold ages 17 to 144. Crossing *t* + 128 closes
and writes entry *t* mod 128 when the count reaches *t* + 145, so the chains of
crossing *t* must be returned by count *t* + 144. At the largest latency a
crossing is due at age 135, which leaves 9 crossing intervals (at least 144
cycles) for the triggers that still select it.

Bank intake and FIFO depth
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port offers at most one hit every two cycles, so both ports of a pair at
their peak offer one hit per cycle to the bank. Once the fresh slots are used,
each stored hit takes two accesses (a write and a refill read). A bank that is
not being read out has two halves and stores one hit per cycle, which matches
the peak offer. While the bank is being read out, the chase holds one half in
each cycle and the bank stores one hit every two cycles.

A readout of *n* hits of one bank holds the chase for *n* cycles. With both
ports at their peak the backlog grows by half a hit per cycle, to *n* / 2 hits
shared by the two FIFOs of the pair, or *n* / 4 per FIFO. The FIFOs absorb it
without ``cd_ready`` falling while *n* is at most 4 x ``FIFO_DEPTH``.

.. list-table::
   :header-rows: 1

   * - ``FIFO_DEPTH``
     - Readout absorbed at peak offer
     - Flip-flops in the eight FIFOs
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
holds the excess of about *n* / 2 - 2 x ``FIFO_DEPTH`` hits back in the
column-drain logic with ``cd_ready`` low, and no hit is lost. At peak offer the
idle intake only matches the offer, so the backlog drains when the offer falls
below the peak, which at the average load of 0.75 hits per port per crossing is
almost at once.

An expiry splice takes one access of a half per crossing interval, so the
intake of that interval is half a hit lower. The FIFOs absorb it like any
other stall.

Trigger to header and first hit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Edge 0 is the edge that samples ``trig_valid``. Each stage below takes one
edge. The delays given are the longest step of the stages that read an SRAM.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Action
     - Longest step (ps)
   * - 0
     - boundary register
     - ``trig_valid`` and ``trig_tag`` are sampled
     -
   * - 1
     - queue
     - the trigger is written to the queue with *c*, *c* - *L*, *W* and the
       event counter
     -
   * - 2
     - ring read
     - the sequencer takes the queue head, checks the closing and occupancy
       flags, and both ring SRAMs sample the oldest occupied crossing
     -
   * - 3
     - chase start
     - the ring words are checked (tag and parity) and the chain heads are
       loaded into the chase engines
     - 240 + 170 + 80 + 30 = 520
   * - 4
     - SRAM read
     - the bank halves sample the head addresses
     - 90 + 65 + 35 + 55 = 245
   * - 5
     - merge
     - the hit words are selected by half, checked and registered at the
       merge, and the header is loaded into the output register
     - 240 + 45 + 170 + 80 + 30 = 565
   * - 6
     - output register
     - the header is transferred and the first hit is loaded
     -
   * - 7
     -
     - the first hit is transferred
     -

The header is transferred at edge 6 and the first hit at edge 7, against
limits of 7 and 10. Because the frame leaves without gaps, the first hit always
follows the header by one cycle, so the header limit is the binding one and
the budget keeps one cycle of margin. Empty crossings at the start of the
window cost nothing, because the occupancy flags let the sequencer read the
oldest occupied crossing first. Without them the ring words of the *W*
selected crossings would be read one per cycle, and at *W* = 4 with three
empty crossings ahead the header would leave at edge 9. The ring words of the
later occupied crossings follow one per cycle, ahead of the hits that they
feed. A frame with no occupied crossing needs no ring read, and its header and
trailer leave at once.

The SRAM steps are clock to output, parity over 58 or 59 bits (six XOR levels),
about 100 um of buffered wire between the ring column and the farthest bank,
and the flip-flop or SRAM setup. Each fits within the 1,054 ps left after the
setup uncertainty, with room for the 5% variation.

Ring and SRAM bandwidth
~~~~~~~~~~~~~~~~~~~~~~~

A crossing interval is 23 cycles nominal and at least 16. In each interval
each of the two ring SRAMs takes one close write and at most one expiry read,
and each trigger takes up to *W* reads from both at once.

.. list-table::
   :header-rows: 1

   * - Interval
     - Cycles
     - Close and expiry
     - Left for trigger reads
     - Triggers at *W* = 4
   * - minimum
     - 16
     - 2
     - 14
     - 3
   * - nominal
     - 23
     - 2
     - 21
     - 5

A higher trigger rate waits in the eight-entry queue. Occupancy flags reduce
the reads further, because empty crossings are not read.

A bank half serves one access per cycle, 32 per bank in a minimum interval.
An average interval asks for 1.5 hit writes, 1.5 refill reads and one splice
write per bank, plus 1.5 chase reads for each trigger that selects the
crossing (6 at *W* = 4 with one trigger per crossing). That is 10 of 32
accesses, about 31%. At the peak offer the two halves are fully used by the
writes and refills, as derived above.

Area and outline
~~~~~~~~~~~~~~~~

The cells of the block take about 6,500 um\ :sup:`2`. The ten SRAMs take
10 x 16.72 x 21.6 = 3,610 um\ :sup:`2`, for 10,110 um\ :sup:`2` in all. At 52%
utilization the core needs about 19,500 um\ :sup:`2`, which at 2.5 to 1 is
about 220 by 88 um. The eight FIFOs alone hold 4,096 flip-flops at the planned
depth, about 1,500 um\ :sup:`2` of SDFHx1, which is why ``FIFO_DEPTH`` moves
the size most. The die is recomputed from the first synthesis, and the band
heights of the floorplan with it.
