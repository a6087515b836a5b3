014: netlist registers that the rtl check can pair, and an ECO round
====================================================================

Run 013 failed the sign-off's rtl check on 797 registers. This run found the
cause in synthesis and built the same sources again from a clean clone with an
empty build folder (threads pinned at THREADS 6 and ROUTE_THREADS 8). The
routed database passed the rtl check, but missed setup by 0.05 ps and the
slew limit on one net. The ECO round meant to repair them did not finish in
this run.

Cause of the rtl failure
------------------------

Yosys's ``memory_dff`` merged each bank's output FIFO read pointer
(``out_read``) into the FIFO's read port, and ``memory_map`` then built the
port's address register again as an unnamed copy (``_85885_`` to
``_85892_`` in run 013). Since the frame builder now takes an error token
from a full front buffer, ``hit_ready`` reads the head word's error flag, so
the next state of ``out_read`` depends on the word that the copy selects. The
check could not pair the copies with ``out_read``, and every register that
reads the banks' streams was left unmatched. ``synth -nordff`` keeps the
registers in front of a read port where the RTL has them. Synthesis then gives
8 fewer flip-flops (11,770) and 146 fewer cells (50,035).

``signoff run --only rtl`` on the floorplan database, with a scratch
configuration that points the sign-off at it::

   run 013's netlist   FAIL  rtl  5 of 6 items passed, 666 s
                             797 of 11758 registers' next states differ from the RTL
   -nordff netlist     PASS  rtl  7 of 7 items passed, 309 s
                             4 of 36396 compare points rest on 20000 random cycles
                             (u_hits_dropped.amount[1] to [3] and 1 more)

Flow
----

Commit 6d1d2e9. The grid stage logged no PDN-0110 warning. Placement ended at
+17.5 ps with 49,166 cells (57.1% utilization). After the tree and its repair
the flow read +1.4 ps of setup at SS and -5.9 ps of hold at FF with the
crossing margin, and the repair at global route took them to +1.3 ps and
+16.0 ps. Detailed routing went 10,911, 1,594, 1,106, 33, 3, 3, 0 violations
in 106 minutes. Extracted, the routed database read::

   detailed route, extracted
     SS max worst slack -0.0 ps, tns -0.0 ps
     SS min worst slack 10.5 ps, tns 0.0 ps
     FF max worst slack 332.5 ps, tns 0.0 ps
     FF min worst slack 5.4 ps, tns 0.0 ps
     30 pins above their maximum slew at SS, TT or FF

The first sign-off of this database (``make signoff`` at 6d1d2e9, stopped
after 26 of its 30 checks once the misses below were known) passed rtl on the
final netlist, with the same four compare points on random cycles, and
failed::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/FF: 30 pins over; worst _73504_/A2 0.3709 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -4.9e-05 ns (at least 0), u_matcher.head[1]$_SDFFE_PP0P_/QN
           to u_matcher.u_sequencer.chains[157]$_DFF_P_/D; 1 of 24372 endpoints miss

The 30 pins are A2 inputs of OAI21 gates at the east end of net2194, an
83-load net driven by a BUFx10 whose own output slew is 35 ps. The slew
rises to 370 ps along the routed wire to the far group of loads, which the
repair at global route, on estimated wires, did not see. The setup miss is a
sequencer path that the route stage repaired with no margin.

ECO round
---------

The flow's ECO stage had no repair round (ECO_ROUNDS 0). Commit 4c57436 gave
it one round that also repairs setup with a 5 ps margin and routes again only
the nets of new, moved or resized cells. On a copy of the routed database the
round inserted one buffer on net2194, swapped one cell on the setup path to
SLVT and inserted one hold buffer, which touched 6 nets::

   eco: round 0, 3 cells new, moved or resized, 6 nets routed again

The detailed route over the kept wires then found violations in routing that
the round had not touched: 1,130 after its first pass and 1,061 after the
second. It was stopped there, since it did not converge, and neither had such
a route in run 007. Commit 186d712 makes the round take every wire off
and route the whole block again from its guides, as the route stage does,
which costs about as long as the route stage (106 minutes here). That round
was started on another copy of the routed database and had not finished when
this record was written, so the sign-off below is of the routed database
without the round.

Sign-off
--------

``signoff run signoff/rob_top.toml --record`` on the routed database, with
the pending rows of commit 8a31053 (the rtl row removed)::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/FF: 30 pins over; worst _73504_/A2 0.3709 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -4.9e-05 ns (at least 0), 1 of 24372 endpoints miss
   OPEN  bench        15 of 16 items passed
   OPEN  coverage     1 of 2 items passed
   PASS  rtl          8 of 8 items passed
   OPEN  gatesim      22 of 24 items passed
   OPEN  mutants      0 of 1 items passed
   SIGNOFF FAIL rob_top (not signed off): 23 passed; failed: slack, electrical;
   open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna,
   rebuilt, levels, record

The open checks all come from the parity run, as in run 013. Hold is +9.6,
+7.5 and +4.5 ps at SS, TT and FF (``scan_in[15]`` to
``u_axi_reset.stage1/SI`` at FF), clock-pin slew 37.6 ps at TT, port
registers within 35.3 ps of the mean clock arrival, 46,207 logic cells by the
size check (56,702 placed with the tree and repairs), worst static drop 4.17
mV (0.60%), 65.56 mW on the workload, and DRC and LVS clean. The figures went
to runs/signoff.csv with ``--record``.

The project's own checks passed on the finished database: four-state reset 14
of 14, floorplan 32 of 32, SLVT share 0.71% and scan shift through all 16
chains (18 of 18). ``make views`` and ``make views-readback`` passed, with every
difference at -0.0 ps or less over 1,032 setup and 1,030 hold ports at each
corner. ``make clock-offset``::

   axi_clk  corner tolerated  limited by
   later    SS          54.5  hold clk to axi_clk
   later    FF          19.2  hold clk to axi_clk
   earlier  SS         115.9  hold axi_clk to clk
   earlier  FF          49.4  hold axi_clk to clk

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 013
     - Run 014
   * - Setup at SS
     - +8.7 ps
     - -0.05 ps
   * - Hold at FF
     - +6.0 ps
     - +4.5 ps
   * - Signal slew over the limit
     - 0 pins
     - 30 pins
   * - rtl check
     - 797 registers not matched
     - proved
   * - Offset tolerated, ``axi_clk`` root later, FF
     - 21.3 ps
     - 19.2 ps
   * - Logic cells (size check)
     - 46,277
     - 46,207
   * - Placed cells with tree and repairs
     - 56,532
     - 56,702
   * - SLVT share
     - 0.67%
     - 0.71%
   * - Power on the workload at TT
     - 65.48 mW
     - 65.56 mW

Not run to the end: the ECO round that routes every net again (commit
186d712), and with it a sign-off of the repaired database.

Coverage and mutants on a scratch configuration
-----------------------------------------------

The coverage and mutant checks stop on the failing parity run, so neither has
a sign-off figure on these sources. Beside this run, ``signoff run --only
coverage,mutants`` ran on a scratch copy of design.json whose parity run
leaves out ``parity_pair`` and ``parity_gap`` (``+test=parity,inject_merge``),
on the same RTL and bench::

   PASS  coverage     3 of 3 items passed
           lines 99.482% (960 of 965), branches 99.18% (484 of 488)
   PASS  mutants      2 of 2 items passed
           all 30 of 30 caught, control 19 of 20 caught
           survivor 94 (control): u_matcher.u_sequencer.request[0] inverted as the
           condition of 'fetch_tag <= base + 8'(k);'

These are not sign-off figures, since the two tests that fail stay in the
bench.
