013: release 1.1 build
======================

The sources of release 1.1 (release 1.0's RTL with ECO 1's sequencer change,
the frame builder's handling of error tokens, the ring's parity under
injection, and the cut that no longer waits for the drop) went through the
whole flow with the settings of run 012, from a clean clone with an empty
build folder, threads pinned (THREADS 6, ROUTE_THREADS 8). The RTL, bench and
flow are those of commit 6206917, and ``make signoff`` ran at that commit.

Flow
----

The grid stage logged no PDN-0110 warning. Placement ended at -16.3 ps with
48,969 cells. After the tree and its repair the flow read -0.2 ps of setup at
SS and -12.7 ps of hold at FF with the crossing margin, which the repair at
global route took to +1.4 ps and +16.0 ps. The hold repair inserted 138
buffers after the tree and 272 and 2 at global route. Detailed routing went
11,403, 1,435, 1,036, 35, 5, 5, 0 violations in 106 minutes. The ECO stage
reported::

   routed, eco round 0
     SS max worst slack 8.7 ps, tns 0.0 ps
     SS min worst slack 11.3 ps, tns 0.0 ps
     TT min worst slack 9.3 ps, tns 0.0 ps
     FF min worst slack 6.3 ps, tns 0.0 ps
     0 pins above their maximum slew at SS, TT or FF
     0 register clock pins above 58 ps at TT

Sign-off
--------

``make signoff`` printed::

   FAIL  rtl          5 of 6 items passed
           fail registers: 797 of 11758 registers' next states differ from the RTL:
           ring_parity_error, u_frame.cutting, cut_busy, fr_data[0], fr_data[10] and 792 more
   OPEN  bench        15 of 16 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      22 of 24 items passed
   SIGNOFF FAIL rob_top (not signed off): 24 passed; failed: rtl; open: bench, coverage, mutants, gatesim;
   not applicable: frozen, antenna, rebuilt, levels, record

   slack setup/func/SS 0.008732 ns, u_frame.front_valid[5] to u_frame.g_front[3].word_q[1][11]
   slack hold/func/FF 0.005974 ns, scan_in[15] to u_axi_reset.stage1/SI
   size cells 46277 cells (at most 72000), buffers and ties aside; 48000 planned
   ir drop/VSS 0.59557 %, 4.17 mV at u_bank3.u_half1.u_ram
   power total 65.48 mW

The open checks all come from the parity run of the bench, which fails on the
two listed misses of the frame builder (a header at 8 edges with two failed
words ahead in one bank, and a pause inside a frame at a failed word); the
coverage and mutant checks stop on that run, and the gate-level bench fails
it on both netlists from every start and passes the other 11 runs. Lock,
design, size, equiv, structure, crossings, placement, macros, grid, routing,
LVS, DRC (0 violations), IR, power, timing at every corner, clocks, SDC,
constraints, exceptions, goals and faults passed.

The rtl check proves the 307 outputs, the clocks and resets of 11,746
registers and the 740 macro inputs equal to the RTL, but leaves 797
registers: 795 unmatched, 51 undecided and the next states of
``ring_parity_error`` and ``u_frame.cutting`` different, with 43 registers of
the RTL and 34 of the netlist without a partner (among them
``u_frame.oldest``, ``u_frame.waiting_oldest`` and the banks' ``out_count``
and ``out_read``). The netlist is that of the same RTL, and the gate-level
bench agrees with the RTL bench on every run. The cause was not found in
this run; it is listed in signoff/pending, and with it the build is not a
release.

The project's own checks passed on the finished database: four-state reset
14 of 14, floorplan 32 of 32, SLVT share 0.67% and scan shift through all 16
chains (18 of 18). ``make views-readback`` passed, with every difference at
-0.0 ps or less over 1,032 setup and 1,030 hold ports at each corner.
``make clock-offset``::

   axi_clk  corner tolerated  limited by
   later    SS          60.4  hold clk to axi_clk
   later    FF          21.3  hold clk to axi_clk
   earlier  SS          98.0  hold axi_clk to clk
   earlier  FF          43.8  hold axi_clk to clk

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 010)
     - Run 013
   * - Setup at SS
     - +15.2 ps
     - +8.7 ps
   * - Hold at FF
     - +5.5 ps
     - +6.0 ps
   * - Offset tolerated, ``axi_clk`` root later, FF
     - 5.5 ps
     - 21.3 ps
   * - Logic cells (size check)
     - 45,667
     - 46,277
   * - Placed cells with tree and repairs
     - 56,465
     - 56,532
   * - SLVT share
     - 0.77%
     - 0.67%
   * - Worst static drop
     - 4.23 mV (0.60%)
     - 4.17 mV (0.60%)
   * - Power on the workload at TT
     - 65.34 mW
     - 65.48 mW

The figures were recorded in runs/signoff.csv with ``--record``.
