015: the ECO round on run 014's routed database, release 1.1
============================================================

Run 014's routed database missed setup at SS by 0.05 ps on one sequencer
endpoint and the 320 ps slew limit on 30 pins of net2194. This run took a
copy of that database through the flow's ECO stage as of commit 186d712 (one
repair round, then every net routed again from its guides), finished it, and
signed it off at commit a2d4611, whose bench holds the parity run to the
Interface's bounds for failed hit words. Threads were pinned at THREADS 6 and
ROUTE_THREADS 8 (``make finish views THREADS=6 ROUTE_THREADS=8``).

ECO round
---------

The round read the extracted parasitics at SS, TT and FF. It buffered
net2194, swapped one cell on the sequencer path to SLVT (setup repair with a
5 ps margin) and added one hold buffer::

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
         0* | ... |   -0.049 | ... | u_matcher.u_sequencer.chains\[157\]$_DFF_P_/D
      final | ... |    6.545 | ... | u_matcher.u_sequencer.chains\[203\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: round 0, 3 cells new, moved or resized, 6 nets routed again

Detailed routing of the whole block from its guides went 11,118, 1,509, 958,
18, 2, 2, 0 violations, and the stage took 118 minutes. The stage's own
extracted timing after the round::

   routed, eco round 1
     SS max worst slack 5.0 ps, tns 0.0 ps
     SS min worst slack 29.9 ps, tns 0.0 ps
     FF min worst slack 11.7 ps, tns 0.0 ps
     0 pins above their maximum slew at SS, TT or FF
     0 register clock pins above 58 ps at TT

Sign-off
--------

``signoff run signoff/rob_top.toml --out build/signoff/rob_top -j 8
--record`` on the finished database, with the setup and slew rows taken out of
the pending list::

   PASS  slack        36 of 36 items passed
           setup/func/SS : 0.005022 ns, u_matcher.head[1] to u_matcher.u_sequencer.chains[173]
           hold/func/FF : 0.011709 ns, chase_desc[81] to u_bank3.pending_head[6]
   PASS  electrical   slew/func/FF : 0 pins over; worst _67349_/A2 0.2881 ns (at most 0.32)
   PASS  rtl          11787 of 11791 registers' next states proved equal to the RTL
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     lines 99.482 %, branches 99.18 %
   PASS  mutants      30 of 30 caught, control 19 of 20 caught
   SIGNOFF PASS rob_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Hold is +29.9, +20.5 and +11.7 ps at SS, TT and FF, clock-pin slew 36.8 ps at
TT, port registers within 34.6 ps of the mean clock arrival at SS (limit 54.35
ps), 46,207 logic cells by the size check (56,704 placed with the tree and
repairs), cell area 9,042.1 um2, worst static drop 4.17 mV (0.60%) on VSS,
65.56 mW on the workload, 0 deck and router violations and LVS clean. The
rtl check's four registers not proved rest on 64 random runs of 20,000
cycles with no difference, as in run 014.

The project's own checks passed on the finished database: four-state reset 14
of 14, floorplan 32 of 32, SLVT share 0.71% (405 of 56,704 cells) and scan
shift through all 16 chains (18 of 18). ``make views`` and ``make
views-readback`` passed, every difference at -0.0 ps or less over 1,032
setup and 1,030 hold ports at each corner. ``make clock-offset``::

   axi_clk  corner tolerated  limited by
   later    SS          56.3  hold clk to axi_clk
   later    FF          20.0  hold clk to axi_clk
   earlier  SS         118.4  hold axi_clk to clk
   earlier  FF          50.9  hold axi_clk to clk

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 014
     - Run 015
   * - Setup at SS
     - -0.05 ps
     - +5.0 ps
   * - Hold at FF
     - +4.5 ps
     - +11.7 ps
   * - Signal slew over the limit
     - 30 pins
     - 0 pins
   * - Clock-pin slew at TT
     - 37.6 ps
     - 36.8 ps
   * - Offset tolerated, ``axi_clk`` root later, FF
     - 19.2 ps
     - 20.0 ps
   * - Placed cells with tree and repairs
     - 56,702
     - 56,704
   * - Power on the workload at TT
     - 65.56 mW
     - 65.56 mW

Release run
-----------

With the figures above in runs/signoff.csv and the pending rows of commit
336dd1c, ``signoff run signoff/rob_top.toml --release --out
build/signoff/release -j 8`` on the same build printed::

   PASS  record       20 of 20 items passed
   SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Bench bound for failed hit words
--------------------------------

The reference model now allows one edge on the header, first-hit and
queued-header bounds for each read that a failed hit word takes ahead of the
first hit word of its bank, and one pause cycle for each such read, as the
Interface states. In a scratch build with that allowance one read short, the
parity run failed::

   ERROR ... frame 325: header 16 edges after the trailer before it, at most 15 while queued
   ERROR ... frame 343: header 17 edges after the trailer before it, at most 16 while queued
   BENCH FAIL 2 errors in test parity,parity_pair,parity_gap,inject_merge

Not run: a rebuild of this database from a clean clone, which would take the
full flow and the ECO round (about five and a half hours at these thread
counts). The database was made by the committed scripts from run 014's
routed database, which a clean clone of commit 6d1d2e9 built.
