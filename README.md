# Pitohui-ROB

Pitohui-ROB (`rob_top`) is the hit reorder buffer and trigger matcher of a
hybrid pixel readout chip. It takes region hits from eight column-group ports,
stores them by bunch crossing as linked chains in four SRAM banks, and on a
trigger sends the hits of a window of up to four crossings as one frame on a
64-bit stream. The matrix's 192-bit fast-OR bus passes through it in exactly
two cycles, and an AXI4-Lite slave gives control and status. It is built in
ASAP7 at 920 MHz, with ten fakeram7_128x64 SRAMs and about 48,000 placed cells.

![rob_top after routing](doc/images/rob_top_route.png)

The routed design of run 010, the release build (the same finished database
as run 008). The placed design is in doc/images/rob_top_place.png.

## Targets and results

Figures come from run 010 (runs/010_release_1_0.rst): `make signoff` of
commit d471fbb from a clean clone with an empty build folder, with the RTL of
commit 0b87298. It gave SIGNOFF PASS in the modes func and shift, with 29
checks passed, none failed and no sign-off row pending (runs/signoff.csv),
and the same finished database as run 008. The SRAM Liberty view is typical
only, so every timing figure through an SRAM is an estimate. The history of
runs is in runs/runs.rst.

| Target | Specification | Measured | Status | Run | Commit |
| --- | --- | --- | --- | --- | --- |
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 33 ps | 920 MHz (1.087 ns) | +15.2 ps worst slack (TT +247.5, FF +331.8) | met | 010 | d471fbb |
| Hold at SS, TT and FF, 8 ps | no violation | +17.3 ps at SS, +16.1 ps at TT, +5.5 ps at FF | met | 010 | d471fbb |
| Clock-pin slew at TT | at most 60 ps | 56.0 ps on the worst pin (a `splice_desc` register) | met | 010 | d471fbb |
| Signal slew | at most 320 ps (Liberty) | 287.5 ps at SS, 307.4 ps at FF | met | 010 | d471fbb |
| Port registers near the mean clock arrival | within 5% of the period | 39.1 ps from the mean at SS (limit 54.35 ps for clk) | met | 010 | d471fbb |
| Placed cells | about 48,000 | 45,667 logic cells by the sign-off's size check (buffers and ties aside; 49,580 synthesized in all); the flow places 48,588 before the tree and 56,465 with the tree and the repairs (FIFO_DEPTH 7) | met | 010 | d471fbb |
| Utilization at start | 52% | 52.0% (synthesized cells and SRAMs over the fixed core), 56.7% after placement, 61.4% routed | met | 010 | d471fbb |
| Outline | about 2.5:1, long edges north and south | core 227.8 x 90.7 um (2.51:1), long edges north and south | met | 010 | d471fbb |
| Die area (outline goal at RTL freeze) | at most 21,400 um2 | 21,361 um2, core 227.826 x 90.720 um fixed in the settings, 1.08 um margin | met (goals check) | 010 | d471fbb |
| SLVT share | at most 25% | 0.77% | met | 010 | d471fbb |
| Static IR drop | at most 3% per rail, 2.5 mW per SRAM | 0.60% (4.2 mV) at 65.3 mW | met | 010 | d471fbb |
| Layers | signals on M1 to M7, power on M8 and M9 | signals on M1 to M7, M9 supply straps with via stacks through M8 (floorplan check) | met | 010 | d471fbb |
| Planned power mesh | straps on M8 and M9 | M9 straps only; an M8 strap over the rows breaks M8.S.8 | open | 010, 009 | d471fbb, acd4984 |
| Routing, DRC, LVS | no violation | 0 router violations, 0 sign-off rule violations, DRC deck clean beyond the stock block's classes, LVS passes | met | 010 | d471fbb |
| Lost hits at average occupancy | 0 | 0 | met (bench) | 010 | d471fbb |
| Trigger to header | at most 7 cycles | 6 | met (bench) | 010 | d471fbb |
| Trigger to header after a `LATENCY` write near a strobe (F9) | at most 7 cycles outside the settling time | 9 on the frozen RTL; 6 on the ECO 1 sources over the 1,680 rounds of `make latency-sweep` and 280 of the `window` run | met on the ECO 1 sources, not yet in a signed-off layout | 011 | ccec1b4 |
| Trigger to first hit | at most 10 cycles | 7 | met (bench) | 010 | d471fbb |
| Frame overhead | at most 2 cycles | 2 | met (bench) | 010 | d471fbb |
| Offered load | 0.75 hits per port per crossing | 0.75 | met (bench) | 010 | d471fbb |
| Coverage of lines and branches | 90% | 99.25% and 98.95% | met | 010 | d471fbb |
| Mutants caught | 85% of 30, 70% of 20 in control | 100% and 95% | met | 010 | d471fbb |
| Offset between the clock roots tolerated | at least 10 ps each way at SS and FF | release 1.0: 5.5 ps with the `axi_clk` root late at FF (hold, `clk` to `axi_clk`), 39.1 ps early, 30.3 and 110.9 ps at SS; ECO 1's database with 25 delay cells: 15.8 and 38.4 ps at FF, 48.6 and 109.7 ps at SS (`make clock-offset`) | open (the ECO database is not released) | 010, 011 | d471fbb, 6623f0f |
| Timing model against the flat block | no better than flat by more than 1 ps | at most -0.0 ps at every corner, check and port, with late and early libraries (`make views-readback` on release 1.0's database) | met on release 1.0's database | 010 | a4f65c1 |
| Bank intake, idle and during its own readout | one hit per cycle, and at least one every two cycles | 0.51 with no readout and 0.36 during a 150-hit readout, from a free list that runs in one SRAM half | open | `intake_rate` probe | bab2504, 6f4ca79 |

## Release 1.0

Release 1.0 is commit d471fbb. `make signoff` of a clean clone of it with an
empty build folder (run 010) gave SIGNOFF PASS, 29 checks passed, and the
project's own checks passed on its finished database: four-state reset,
floorplan (32 items), SLVT share (0.77%), scan shift through all 16 chains,
and the read-back of the views. CI passed on it from a clean clone with an
empty HOME. `signoff run signoff/rob_top.toml --release` on the same build
printed `SIGNOFF PASS rob_top: 30 passed`. Run 011 rebuilt it again from a
clean clone of commit 8a05419 with an empty build folder: the same finished DEF
(MD5 71fcba35...), SIGNOFF PASS with 29 checks passed, and the project's own
checks passing.

## ECO 1 (release 1.1 not made)

ECO 1 fixes F9 on release 1.0's database without a rebuild, and adds hold
margin on the paths between the clock domains. Its sources are patches in
eco/ (the sequencer's move at a strobe, and the testbench with the expiry rule
of F10 and F11 and the `latency_writeback` and `latency_sweep` tests), which
`make eco-source` applies to a copy under build/eco1/src. CI's function
checks run on that copy: lock, design, bench (16 of 16), coverage (99.25% of
lines, 98.95% of branches) and mutants (30 of 30, 19 of 20 in control) passed
at commit 9cc5dd1 from a clean clone with an empty HOME, in 21 min 19 s, and
again at commit 8f1aa98 in 21 min 29 s.
The Interface now decides F10 in its expiry rule, and the review of the patch
(F11) corrected that rule. doc/specification.rst, section ECO 1, describes
the change and the stage.

`make eco1` synthesizes the copy with the frozen script, selects the
changed registers of the sequencer, copies their cones into
build/rob_top/8_final.odb, removes the gates of the old cones, puts 25 delay
cells on the `s_axi_rdata` capture pins, places the new cells with every
other cell locked, and routes. Routing only the touched nets stopped on
DRT-1231 at pins of untouched nets, so the stage routes every signal net
again from its guides. Run 011 built the ECO database this way (80 gates
added, 58 removed, no cell moved, 0 router violations, setup +7.5 ps at SS and
hold +10.8 ps at FF in the flow's timing). Its sign-off passed timing, the
frozen table, LVS and DRC, and it printed `SIGNOFF FAIL rob_top-eco1: 26
passed; failed: gatesim, equiv, rtl`. The equivalence check found 15
registers of the sequencer (`fetch_tag`, `fetch_valid`, `pending[3:0]`,
`ready[2]`, `ready[3]`) whose next state differs from the patched netlist,
and the gate-level bench fails on the `latency_writeback` rounds, because the
stage selects changed registers and reusable nets by random simulation, which
missed differences that need several 8-bit comparisons to hold. The project's
own checks passed on the ECO database. It therefore does not carry the fix in
full, release 1.1 is not made, and the hand-off set of record is still release 1.0's.

`make views` builds the hand-off set from the finished database in the folder
VIEWS_FROM (build/eco1 unless set) into its views folder: late and early
Liberty at SS, TT and FF, the abstract LEF, the netlist, SPEF at each corner,
the SDC of func and shift, and the pin orders, with the GDS beside the
database. OpenSTA's write_timing_model gives input checks without on-chip
variation and one late clock-to-output arc, so the late and early libraries
carry margins that the read-back of the same database measures, and the
read-back fails where the model reads better than the flat block by more than
1 ps. doc/integration.rst gives the set, the margins, the read-back and the
offset between the clock roots. Release 1.0's set, the set of record, is
built with `make views VIEWS_FROM=build/rob_top`. None of the set is committed.

## Open

- ECO 1 and release 1.1 (run 011): the ECO database fails the equivalence
  check on 15 registers of the sequencer, since `eco/cones.py` selects the
  changed registers and the reusable nets by random simulation. The selection
  needs a proof (a SAT check of each next state, or whole cones without reuse
  of release nets), then a new routing of every net and a new sign-off.
  Routing only the touched nets, as planned, stopped on DRT-1231, so the goal
  of at most 360 rerouted nets is missed.
- Offset between the clock roots: release 1.0 tolerates 5.5 ps with the
  `axi_clk` root late at FF, under the 10 ps asked. ECO 1's delay cells are
  meant to raise it; not yet measured.
- Bank intake (review finding R23): 0.51 hits per cycle with no readout and
  0.36 during a 150-hit readout when the free slots lie in one SRAM half,
  against 1 and 0.5 (`intake_rate` probe run). A trial with two free lists
  reached 0.95 and 0.38 and cost the bank's SRAM-to-address path 233 ps
  (-4 ps slack), so it was not taken.
- Power grid (F8): only the M9 half of the planned M8 and M9 mesh is built.
  M8.S.8 asks 1 um from any M8 polygon with an edge of 1 um or more, so an M8
  strap over the rows must drop the via stacks of four rails on either side,
  leaving about seven rows unfed (run 009). The layer rule itself, signals on
  M1 to M7 and power on M8 and M9, is met and held by the floorplan check.
  The 56 PDN-0110 warnings at the east edge of the bank 1 SRAMs are explained
  in the Specification, section Power grid, with the floorplan change for the
  next full build.
- Mutant 94 (F6): survives the bench, also on the ECO 1 sources. `make
  formal` proves the sequencer half of the argument that no stimulus reaches
  it, and the whole-block proof is undecided (k-induction at depth 12 fails
  from an unreachable start, PDR gave no result in 50 minutes), so `make
  formal` fails.
- Testbench allowance behind a cut (F2): derived as
  max(2 + 5j, 6j - 2) + 2m edges and swept (48 points, none past its bound),
  but the 6j - 2 term and a cut frame that goes back to tracking after the
  strobe are not simulated, and with a full bank the model allows one idle
  cycle for every unsent hit that the bank may hold.
- An empty crossing that expired before a latency raise is still taken as
  forced by the testbench at the forced age.
- F11: no bench run places an expiry read on the edge after a `LATENCY`
  write; the model accepts its outcome, and the Interface now states it.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command that CI runs: `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the flow through placement, `signoff run --early` on the placed database, and the floorplan, SLVT and scan-shift checks |
| `make place` | kit, synthesis, floorplan, power grid, scan swap, global placement, chain stitching and detailed placement into build/rob_top |
| `make cts`, `make route`, `make eco`, `make finish`, `make views` | clock tree with scan reorder and timing repair, global and detailed routing with fill, the ECO stage on the routed database (extraction at SS, TT and FF, and, with ECO_ROUNDS above 0, a repair round for hold, slew, clock-pin slew or the nets named in ECO_REROUTE_NETS that routes the block again), the finished database and GDS, and the hand-off views of the database in VIEWS_FROM (late and early Liberty at SS, TT and FF, LEF, netlist, SDC, SPEF, pin orders) |
| `make signoff` | `make signoff-release` (every stage to GDS, `signoff run signoff/rob_top.toml` with `--record` and the project's own checks on release 1.0's database), then `make signoff-eco1` (the ECO stage, `signoff run signoff/rob_top_eco1.toml` with `--record`, the own checks on the ECO database, its views, their read-back and the offset between the clock roots); takes hours, outside CI |
| `make eco-source`, `make eco1` | the patched copy of the RTL and testbench under build/eco1/src, and the ECO stage on release 1.0's finished database into build/eco1 |
| `make latency-sweep` | the 40 points of LATENCY changes near a strobe on the ECO 1 sources (outside CI) |
| `make views-readback` | the timing model of each corner read back into OpenSTA against the flat block of VIEWS_FROM, failing where it reads better by more than 1 ps, and the abstract against the pin orders (doc/integration.rst) |
| `make clock-offset OFFSET_RUN=build/signoff/NAME` | the paths between clk and axi_clk of a sign-off run timed again at SS and FF, and the offset between the clock roots that they tolerate (doc/integration.rst) |
| `make formal` | the SymbiYosys checks of mutant 94's state; fails, since the whole-block proof is undecided |
| `make -f tb/review.mk intake-rate`, `link-upset`, `latency-raise`, `latency-writeback`, `bench-probes`, `overdue-sweep` | the probe runs of R23, R22, R24 and F9, the twelve bench runs with hierarchical probes, and the sweep of the allowance behind a cut; with DESIGN=build/eco1/design.json they run on the ECO 1 sources, as CI runs them; `intake-rate` fails (R23 is open) and `latency-writeback` fails on the frozen sources and passes on the ECO 1 sources; `overdue-sweep` and `intake-rate` are outside CI |
| `make model` | the Murphi models of the hit store and their seeded faults (rumur, outside CI, about three minutes at 6 threads) |
| `make pictures` | the layout pictures in doc/images from the finished database's pictures |

A stage reruns when the content of its inputs or of a setting that its scripts
read changes, so a build folder can be reused by a fresh checkout.

The project needs the installed `signoff` command (the sign-off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, SymbiYosys with
yices for `make formal`, rumur for `make model`, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME` (default /opt/orfs/flow). Only SIGNOFF PASS is signed off.

Documents: doc/specification.rst (the plan with its clocking, floorplan,
verification and derivations, and the RTL freeze), doc/interface.rst (ports,
registers and frames), doc/hit_store.rst (the bank and its protocol models),
doc/design_review.rst (the review findings), doc/integration.rst (the hand-off set). The patches and the stage of ECO 1 are in eco/. Runs are
recorded in runs/, and the sign-off figures in runs/signoff.csv.
