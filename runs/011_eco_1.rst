011: ECO 1 on the release 1.0 database
======================================

ECO 1 puts the F9 fix of the sequencer (``eco/rtl.patch``) and the hold
margin between the clock domains into the finished database of release 1.0
without a rebuild. The run started from a clean clone of commit 8a05419 with
an empty build folder (``/var/cache`` build, THREADS 6, ROUTE_THREADS 8). The
frozen RTL, testbench and flow scripts are those of release 1.0, so the later
commits pulled into the same clone changed no input of a release stage, and
the stage stamps kept every release stage.

Release 1.0 again
-----------------

``make finish`` rebuilt release 1.0 with the same detailed-route violation
sequence as run 010 and the same finished DEF (MD5 71fcba35...).
``make signoff-release`` at commit a4f65c1 printed::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS rob_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's own checks passed on its finished database: four-state reset
(14 of 14), floorplan, SLVT share and scan shift through all 16 chains (18 of
18). runs/signoff.csv did not change.

Changed registers and cones
---------------------------

``make eco1`` synthesized the patched copy with the frozen script (46 s).
``eco/cones.py`` cut both netlists at every register, clock gate and SRAM and
simulated each next-state function on 16,384 random vectors::

   functions compared: 13033, equal on every vector 13019, different 14
   u_matcher.u_sequencer.base[0]$_DFFE_PP_                                  20
   ...
   u_matcher.u_sequencer.ready[4]$_SDFF_PP0_                                23
   cells in the union of the cones                                          80

The 14 registers are ``base[7:0]``, ``base_moved``, ``pending[3]``,
``pending[4]``, ``ready[0]``, ``ready[1]`` and ``ready[4]``, with cones of 18
to 25 gates. A first attempt with Yosys equivalence points left all 103,870
points unproved after 27 minutes, so the cones are selected by simulation and
the equivalence check of sign-off is the proof. The stage copied 80 gates,
swept 58 gates of the old cones (``reports/eco1_removed.txt``, the frozen
table's exceptions) and put one HB1xp67 cell on each of the 25 ``s_axi_rdata``
capture pins that held less than 15 ps of hold slack at FF between ``clk``
and ``axi_clk`` (5.5 ps at ``s_axi_rdata[16]`` before). No cell of the
release moved.

Routing the touched nets
------------------------

The first runs routed only the touched nets, 229 of them. The scan enable
branch ``net4471``, on which an earlier trial had failed, was meant to be
among them, but ``ECO_REROUTE_NETS`` of ``eco/eco.mk`` is set with ``?=`` after
the flow's settings, which give the release's own two nets under that name,
so those two were routed instead. Each run stopped on a pin of a net that the
fix does not touch, at 4 and at 8 threads::

   Completing 30% with 565 violations.
   [ERROR DRT-1231] Pin u_matcher.entry_count\[11\]$_DFF_P_/SE does not have access point

The stored access points of the database were intact on that pin before
routing. A trial with every stored access point cleared computed pin access
for the same 2,181 pins of 292 unique cells, and was stopped before the
failing point. A retry that took off the
wires of the 150 nets of the cells within 2 um of the pin passed that point,
and the first pass ended with 2,619 violations, the second with 1,788. The
third stopped in the same way on two pins far from the new cells::

   [ERROR DRT-1231] Pin u_bank0.desc_tail\[49\]$_SDFFE_PP0P_/SE does not have access point
   [ERROR DRT-1231] Pin answer_tag\[7\]$_DFF_P_/SI does not have access point

The likely cause is that the new cells lie on free sites that the release's
wires cross, so the router rips up untouched nets, and a ripped-up pin whose
access the remaining wires block stops it. Spreading the reroute then meets
more such pins, not fewer. This was not confirmed in the router.

Routing every net
-----------------

The stage now takes the wires of every signal net off after the incremental
global route and routes all 57,209 from their guides, as the route stage of
release 1.0 did (ECO1_ROUTE_ALL, commit 8b81c6f). Placement and the
clock tree are kept, the release's wires are not, and the goal of at most 360
rerouted nets, set from the patch for the touched nets alone, is missed and
listed. Detailed routing at 8 threads took 57 minutes, with the violations
after each pass at 17,711, 2,202, 1,485, 46, 5, 5 and 0, against 17,813,
2,279, 1,511, 66, 1, 1 and 0 for release 1.0. The total wire length is
318,031 um with 591,522 vias, against 317,686 um and 591,194.

The stage's own report after extraction (flow timing, one set of extraction
rules for every corner)::

   eco 1, extracted
     SS max worst slack 7.5 ps, tns 0.0 ps
     SS min worst slack 20.1 ps, tns 0.0 ps
     FF min worst slack 10.8 ps, tns 0.0 ps
     SS hold between clk and axi_clk 48.6 ps
     FF hold between clk and axi_clk 15.8 ps
     cells added 80, removed 58, delay cells 25
     cells resized 0, cells moved 0, nets routed again 57209

.. list-table:: Flow timing before and after ECO 1 (ps)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - setup at SS
     - +15.2
     - +7.5
   * - hold at SS, TT and FF
     - +20.2, +16.1, +5.5
     - +20.1, +17.1, +10.8
   * - hold between ``clk`` and ``axi_clk`` at SS and FF
     - +30.3, +5.5
     - +48.6, +15.8
   * - setup at SS of the 14 changed registers
     - not reported
     - +57.0 to +180.7

The worst setup path at SS now runs from ``u_matcher.sample_latency[4]`` to
``fetch_tag[3]``, outside the changed cones, whose registers keep 57 ps or
more. This record does not separate the share of the new routing in the
7.7 ps lost from that of the new loads on nets that the cones share.

Sign-off of the ECO database
----------------------------

``make signoff-eco1`` at commit 6623f0f ran ``signoff run
signoff/rob_top_eco1.toml --record`` on the database above::

   PASS  slack        36 of 36 items passed
   PASS  frozen       7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   FAIL  equiv        5 of 6 items passed
           fail registers: 15 of 11660 registers' next states differ from the
           synthesised netlist: fetch_tag[0], fetch_tag[1], fetch_tag[2],
           fetch_tag[3], fetch_tag[4] and 10 more
   FAIL  gatesim      22 of 24 items passed
   FAIL  rtl          5 of 6 items passed
   SIGNOFF FAIL rob_top-eco1 (not signed off): 26 passed; failed: gatesim,
   equiv, rtl; open: goals; not applicable: antenna, rebuilt, levels, record

The goal on rerouted nets was open as listed, and the other goals passed.
The gate-level bench fails in the ``window`` run, on the ``latency_writeback``
rounds that F9 is about, and in the forced-expiry run, where a frame misses
three hits of a crossing, and ``rtl`` lists the same 15 registers as
``equiv``. The project's own checks passed on the ECO database: four-state
reset (14 of 14), floorplan (32 of 32), SLVT share (0.77%) and scan shift
through all 16 chains (18 of 18). The views and their read-back passed (every
port at -0.0 ps or less), and ``make clock-offset`` on this run gave the
offset that the database tolerates between the clock roots: 15.8 ps with the
``axi_clk`` root later at FF and 48.6 ps at SS, and 38.4 and 109.7 ps with it
earlier, against 5.5, 30.3, 39.1 and 110.9 ps for release 1.0. The figures
went to runs/signoff.csv under ``rob_top-eco1``.

The 15 registers are ``fetch_tag[7:0]``, ``fetch_valid``, ``pending[3:0]``,
``ready[2]`` and ``ready[3]`` of the sequencer. Their next states depend on
the new ``jump`` term through the fetch requests, but only when several 8-bit
comparisons hold at once, which none of the 16,384 random vectors of
``eco/cones.py`` reached, so the script took them as unchanged. The same
random values also decide which nets of the release database a new cone may
reuse, so a reused net can carry the old function where the two differ as
rarely (``pending[3]`` was copied and still differs). The ECO database
therefore does not carry the fix in full, and release 1.1 is not made from
it. The selection needs a proof rather than random vectors: either a SAT
check of each register's next state, or no reuse of release nets with the
whole cones of every register of the sequencer that reads the patched logic
copied. That change, a new routing of every net and a new sign-off were not
run.

``make signoff-eco1`` also built the views beside the sign-off with
THREADS=1, which the ECO stage's stamp holds, so the views target started the
ECO stage again in the same folder. It was stopped before it wrote any
finished file (the database, DEF, GDS and SPEF kept the times of the first
run), the Makefile was changed to leave THREADS alone, and the views and
their read-back were run again by hand with the database marked old
(``make views -o build/eco1/8_final.odb``).
