# Pitohui-ROB

Pitohui-ROB (`rob_top`) is the hit reorder buffer and trigger matcher of a
hybrid pixel readout chip. It takes region hits from eight column-group ports,
stores them by bunch crossing as linked chains in four SRAM banks, and on a
trigger sends the hits of a window of up to four crossings as one frame on a
64-bit stream. The matrix's 192-bit fast-OR bus passes through it in exactly
two cycles, and an AXI4-Lite slave gives control and status. It is built in
ASAP7 at 920 MHz, with ten fakeram7_128x64 SRAMs and about 48,000 placed cells.

![rob_top after routing](doc/images/rob_top_route.png)

The routed design of run 016, release 1.1. The placed design is in
doc/images/rob_top_place.png.

## Release 1.1

Release 1.1 is commit 917e86d, built by run 016
(runs/016_clean_rebuild_release_1_1.rst): `make signoff` of a clean clone of
that commit with an empty build folder ran every stage to GDS, the ECO round
included, and printed `SIGNOFF PASS rob_top: 28 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, record`. The lock item does not apply in a
folder with no limits file beside it; `signoff run --release` on the same
build, with the limits beside it, ran every item and printed `SIGNOFF PASS
rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, levels`. The project's own checks passed on the finished database:
four-state reset 14 of 14, floorplan 32 of 32, SLVT share 0.71% and scan shift
through all 16 chains. The views read back at -0.0 ps or less at every corner
and port, and the block tolerates an offset of 20.0 ps (root of `axi_clk`
late) and 50.9 ps (early) between the clock roots at FF. The finished
database and DEF equal those of run 015 byte for byte, which took run 014's
routed database through the ECO stage at commit 336dd1c; the flow inputs of
917e86d are those of 336dd1c. The figures below are run 016's. The commits
after 917e86d change documents and records only.

The sources are release 1.0's RTL with ECO 1's sequencer change (F9) and the
mends listed below. The rtl check proves the netlist equal to the RTL except
for the next states of 4 of 11,791 registers, which rest on 64 random runs of
20,000 cycles with no difference.

| Target | Specification | Release 1.1 (run 016) | Release 1.0 (run 010) | Status |
| --- | --- | --- | --- | --- |
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 33 ps, SRAM delays and checks derated 10% | 920 MHz (1.087 ns) | +5.0 ps (TT +233.6, FF +339.4) | +15.2 ps, SRAM checks not derated | met |
| Hold at SS, TT and FF, 8 ps | no violation | +29.9, +20.5 and +11.7 ps | +17.3, +16.1 and +5.5 ps | met |
| Clock-pin slew at TT | at most 60 ps | 36.8 ps | 56.0 ps | met |
| Signal slew | at most 320 ps (Liberty) | 288.1 ps at FF at the worst | 287.5, 307.4 ps | met |
| Port registers near the mean clock arrival | within 5% of the period | 34.6 ps from the mean at SS (limit 54.35 ps) | 39.1 ps | met |
| Placed cells | about 48,000 | 46,207 logic cells by the size check against the setting of 48,000 (50,025 synthesized); 56,704 placed with the tree and repairs | 45,667 and 56,465 | met |
| Outline and die area | about 2.5:1, at most 21,400 um2 | core 227.8 x 90.7 um, die 21,361 um2 | the same | met |
| SLVT share | at most 25% | 0.71% | 0.77% | met |
| Static IR drop | at most 3% per rail | 0.60% (4.17 mV) at 65.6 mW | 0.60% (4.23 mV) | met |
| Routing, DRC, LVS | no violation | 0 router and 0 deck violations, LVS passes | the same | met |
| Netlist against RTL (rtl check) | proved | passed, 4 registers on random cycles | passed | met |
| Offset between the clock roots tolerated | at least 10 ps each way at SS and FF | 20.0 and 50.9 ps at FF, 56.3 and 118.4 ps at SS | 5.5 and 39.1 ps at FF | met |
| Timing model against the flat block | no better than flat by more than 1 ps | -0.0 ps at every corner, check and port | -0.0 ps | met |
| Planned power mesh | straps on M8 and M9 | M9 straps only | the same | open |

Changes since release 1.0:

| Change | Where | Test |
| --- | --- | --- |
| A base off the window follows a strobe that changes no latency at once (F9) | readout sequencer | `latency_writeback` in the window run, `make latency-sweep` |
| Error tokens are dropped as the bank offers them and never enter the front buffer, so two failed chains of one bank no longer send a wrong hit word, and one failed word keeps the header within 7 edges | frame builder | `parity_pair`, `parity_gap` in the parity run |
| Injected parity is wrong whether or not the close of the pair merges | crossing ring | `inject_merge` in the parity run |
| The expiry goes on once the frame has marked the cut chains for dropping, and the banks keep those chains' slots out of allocation until the drop ends, so the banks go on storing | crossing ring, frame builder, hit bank | `cut_intake` in the forced_cut run |
| The SRAM's own setup and hold checks are derated by 10%, as its delays are | constraints | sign-off timing |
| Registers in front of a memory read port stay where the RTL has them (`synth -nordff`) | synthesis | sign-off rtl check |
| 16 ps of extra hold margin on the paths between `clk` and `axi_clk` in the flow's hold repair | flow | `make clock-offset` |
| One ECO round on the routed database for slew, setup (5 ps margin) and hold, routing every net again | flow | runs 015 and 016 |
| The bank 1 SRAM pair six sites east, so that the VSS strap at its edge gets its stacks | floorplan | no PDN-0110 warning |
| The locked size setting is 48,000 cells | sign-off limits | size check |

## Function on these sources

`signoff run signoff/rob_top.toml --only lock,design,bench,coverage,mutants`
on the sources of this commit passed every item: the bench in 16 of 16 items,
coverage of 99.48% of lines and 99.18% of branches, and 30 of 30 mutants and
19 of 20 in control logic caught (mutant 94 survives, see Open). A hit word
that fails its parity still takes its bank's read, and two when more words of
its chain follow, since the link chase reads one entry per bank and cycle. The
Interface (Triggers, Frames) states that cost: each such read ahead of the
first hit word of its bank adds one edge to the header and first-hit bounds,
and each can pause the frame for one cycle. The reference model holds every
frame to those bounds, so the parity run checks them like any other run.

| Target | Specification | Measured on these sources | Status |
| --- | --- | --- | --- |
| Lost hits at average occupancy | 0 | 0 | met (bench) |
| Trigger to header | at most 7 cycles without contention, one more for each read of a failed hit word ahead of the first hit word of its bank, or in a bank that sends no hit word | 6 in the workload run; at most 8 without contention in the parity run, with two failed words ahead in one bank (allowed 9) | met (bench) |
| Trigger to first hit | at most 10 cycles, with the same allowance | 7 in the workload run; the parity run within its allowance | met (bench) |
| Frame overhead | 2 cycles, one more for each read of a failed hit word | 2 in the workload run; the parity run's 112 checked frames within their allowance | met (bench) |
| Offered load | 0.75 hits per port per crossing | 0.75 | met (bench) |
| Coverage of lines and branches | 90% | 99.48% and 99.18% | met (sign-off) |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30 and 19 of 20 | met (sign-off) |
| Bank intake, idle and during its own readout | one hit per cycle, and at least one every two cycles | 0.5 with no readout and 0.36 during a 150-hit readout, from a free list that runs in one SRAM half | open |

## Release 1.0

Release 1.0, the earlier hand-off set, is commit d471fbb. `make signoff` of a clean clone of it with an
empty build folder (run 010) gave SIGNOFF PASS, 29 checks passed, and the
project's own checks passed on its finished database: four-state reset,
floorplan (32 items), SLVT share (0.77%), scan shift through all 16 chains,
and the read-back of the views. Run 011 rebuilt it again from a clean clone of
commit 8a05419: the same finished DEF (MD5 71fcba35...) and SIGNOFF PASS. Its
figures: setup +15.2 ps at SS, hold +5.5 ps at FF, clock-pin slew 56.0 ps,
45,667 logic cells by the sign-off's size check (56,465 placed with the tree
and repairs), core 227.8 x 90.7 um, SLVT 0.77%, static drop 0.60%, 0 DRC and
router violations, LVS clean. Its layout has F9 (a 9-edge header after a
`LATENCY` write-back near a strobe) and the faults mended above.

## ECO 1

ECO 1 patched release 1.0's database for F9 (run 011). Its database failed
equivalence on 15 sequencer registers, since `eco/cones.py` chose the changed
registers by random simulation, so it was never released. Its patch is now
part of the sources, laid out by the full run instead. The ECO's scripts,
patches and sign-off configuration stay in eco/, outside the build and CI, and
run at commit ddc3c87 (`make eco1`, `signoff run signoff/rob_top_eco1.toml`).

## Open

- Bank intake (review finding R23): 0.5 hits per cycle with no readout and
  0.36 during a 150-hit readout when the free slots lie in one SRAM half,
  against 1 and 0.5 (`intake_rate` probe run). A bank whose own chain is being
  dropped after a cut stores only in its other free slots until the drop ends.
- Power grid (F8): only the M9 half of the planned M8 and M9 mesh is built.
  M8.S.8 asks 1 um from any M8 polygon with an edge of 1 um or more, so an M8
  strap over the rows must drop the via stacks of four rails on either side,
  leaving about seven rows unfed (run 009). The layer rule itself, signals on
  M1 to M7 and power on M8 and M9, is met and held by the floorplan check.
- Mutant 94 (F6): survives the bench. `make formal` proves the sequencer half
  of the argument that no stimulus reaches it, and the whole-block proof is
  undecided, so `make formal` fails.
- Testbench allowance behind a cut (F2): derived as max(2 + 5j, 6j - 2) + 2m
  edges, now looser than the design needs since the cut no longer waits for
  the drop; the 6j - 2 term is not simulated.
- Two forcing strobes in the exempt window of a queued header gave it 27
  edges after the trailer before it at W = 4 in a scratch run, past the
  Specification's 20 + W for one strobe; no bench run builds the case.
- The bench takes a bank as behind only when `cd_ready` was low with a port
  offering, which is looser than the Interface's rule (Triggers).
- The reference model takes a frame as cut after its header only when the
  header is transferred within a fixed delay of the forcing strobe, so it
  would hold a frame whose header waited on `fr_data` with `fr_ready` low when
  the cut came to n + 2 cycles, which the Interface (Expiry) does not ask; no
  bench run builds the timing.
- The reference model still holds a trigger sampled while a forced expiry is
  pending to 7 and 13 + W edges, which the Interface no longer asks for it.
- An empty crossing that expired before a latency raise is still taken as
  forced by the testbench at the forced age.
- F11: no bench run places an expiry read on the edge after a `LATENCY`
  write; the model accepts its outcome, and the Interface now states it.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command that CI runs: `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the flow through placement, `signoff run --early` on the placed database, and the floorplan, SLVT and scan-shift checks |
| `make place` | kit, synthesis, floorplan, power grid, scan swap, global placement, chain stitching and detailed placement into build/rob_top |
| `make cts`, `make route`, `make eco`, `make finish`, `make views` | clock tree with scan reorder and timing repair, global and detailed routing with fill, the ECO stage on the routed database (extraction at SS, TT and FF, and ECO_ROUNDS repair rounds, one by default, for slew, setup, hold, clock-pin slew and the nets named in ECO_REROUTE_NETS, each routing the block again), the finished database and GDS, and the hand-off views of the database in VIEWS_FROM (late and early Liberty at SS, TT and FF, LEF, netlist, SDC, SPEF, pin orders) |
| `make signoff` | every stage to GDS, `signoff run signoff/rob_top.toml` with `--record`, the project's own checks on the finished database (four-state reset, floorplan, SLVT, scan shift), the hand-off views with their read-back, and the offset between the clock roots; takes hours, outside CI |
| `make latency-sweep` | the 40 points of LATENCY changes near a strobe (outside CI) |
| `make views-readback` | the timing model of each corner read back into OpenSTA against the flat block of VIEWS_FROM, failing where it reads better by more than 1 ps, and the abstract against the pin orders (doc/integration.rst) |
| `make clock-offset OFFSET_RUN=build/signoff/NAME` | the paths between clk and axi_clk of a sign-off run timed again at SS and FF, and the offset between the clock roots that they tolerate (doc/integration.rst) |
| `make formal` | the SymbiYosys checks of mutant 94's state; fails, since the whole-block proof is undecided |
| `make -f tb/review.mk intake-rate`, `link-upset`, `latency-raise`, `latency-writeback`, `bench-probes`, `overdue-sweep` | the probe runs of R23, R22, R24 and F9, the twelve bench runs with hierarchical probes, and the sweep of the allowance behind a cut; `intake-rate` fails (R23 is open); `bench-probes` fails if a run fails, except a run named in BENCH_MISSES (none at present), which must fail; `overdue-sweep` and `intake-rate` are outside CI |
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
doc/design_review.rst (the review findings), doc/integration.rst (the hand-off set). The patches and the stage of ECO 1 are in eco/, outside the build.
Runs are recorded in runs/, and the sign-off figures in runs/signoff.csv.
