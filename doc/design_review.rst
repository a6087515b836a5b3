Design review
=============

The plan of the block was reviewed before design work against its requirements.
Each finding was shown on a concrete case, and the plan was changed before any
RTL was written. The table keeps the result. A cover is a run of the testbench
(``+test=NAME``) or a protocol model of the hit store.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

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
     - 128 valid flags in flip-flops, cleared by reset, set when a crossing is
       written and cleared at expiry. The ring word stores the crossing tag. A
       clear flag or another tag reads as empty.
     - ``+test=clk_reset`` (triggers within the first *L* crossings),
       ``+test=window`` (*L* raised in mid-run)
   * - R2
     - A hit taken at age 16 just before a strobe loses the round robin or
       waits behind a chase, and the bank sees age 17 and drops it.
     - major
     - Each FIFO entry carries the count at arrival, and each bank passes a
       strobe only when its FIFOs hold no earlier hit.
     - ``+test=ages``, ``+test=workload`` (no lost hit)
   * - R3
     - A splice and a free-list refill set the free-list head in one cycle,
       so a chain leaks or a slot is given out twice.
     - critical
     - The head changes at most once per cycle. A splice that meets a refill
       links its tail to the link that the refill returns.
     - ``hit_store_ops`` and ``bank_pipeline`` models, ``+test=occupancy``
       (free and used slots add up to 256)
   * - R4
     - At *W* = 1 and *L* = 17 a trigger one cycle after a strobe reads the
       ring entry before the close of its crossing lands, and gets a crossing
       128 older.
     - critical
     - *L* starts at *W* + 17, and a readout starts only when every selected
       crossing has closed in all four banks.
     - ``+test=window`` (*L* = *W* + 17 for *W* = 1 to 4, triggers right after
       a strobe)
   * - R5
     - A hit update at age 16 and the shift of the descriptor array meet at
       one edge, and the update overwrites the next crossing.
     - major
     - The shift is an event in the update pipeline of the bank, and
       back-to-back updates of one crossing forward the descriptor.
     - ``bank_pipeline`` model, ``+test=store`` (back-to-back hits of both
       ports across a strobe)
   * - R6
     - After a reset of the clk domain alone the block counts from 0 while the
       matrix goes on, so every hit is dropped for its age.
     - major
     - After the reset ``cd_ready`` stays low and triggers are ignored until a
       strobe with ``bx_sync``, which the integration notes require.
     - ``+test=clk_reset`` (a hit offered in the first cycle after the reset)
   * - R7
     - A port completes a transfer at the edge at which the synchronized reset
       clears its logic, and the transfer is lost.
     - major
     - Every handshake output is gated by the synchronized reset of its
       domain, and the timing of each reset is specified at the ports.
     - ``+test=clk_reset``, ``+test=axi_reset`` (no handshake during reset,
       an access in the first cycle after it)
   * - R8
     - A ``bx_sync`` in mid-run sets the count to 0, so the ring entries no
       longer match their ages and expiry frees crossings before their
       triggers.
     - major
     - Only the first ``bx_sync`` after a reset loads the count. A misplaced
       one flushes the store, keeps counters and configuration, and counts a
       sync error.
     - ``+test=sync`` (at the wrap and away from it)
   * - R9
     - Both ports of a pair at peak offer one hit per cycle while a chase
       holds one half, and a 40-hit readout leaves a backlog of about 20 hits
       against 16 FIFO entries.
     - major
     - The bank intake is specified, the fresh-slot counter alternates
       halves, and ``FIFO_DEPTH`` is sized for the backlog.
     - ``+test=burst`` (no lost hit, cycles with ``cd_ready`` low)
   * - R10
     - Status counters on ``axi_clk`` count one for drops on two consecutive
       ``clk`` edges.
     - minor
     - The counters are kept in the clk domain and read as synchronous data.
     - ``+test=registers``
