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
| Placed cells | about 48,000 | 48,588 before the tree, 56,465 with the tree and the repairs (FIFO_DEPTH 7) | met | 010 | d471fbb |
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
| Trigger to first hit | at most 10 cycles | 7 | met (bench) | 010 | d471fbb |
| Frame overhead | at most 2 cycles | 2 | met (bench) | 010 | d471fbb |
| Offered load | 0.75 hits per port per crossing | 0.75 | met (bench) | 010 | d471fbb |
| Coverage of lines and branches | 90% | 99.25% and 98.95% | met | 010 | d471fbb |
| Mutants caught | 85% of 30, 70% of 20 in control | 100% and 95% | met | 010 | d471fbb |
| Bank intake, idle and during its own readout | one hit per cycle, and at least one every two cycles | 0.51 with no readout and 0.36 during a 150-hit readout, from a free list that runs in one SRAM half | open | `intake_rate` probe | bab2504, 6f4ca79 |

## Release 1.0

Release 1.0 is commit d471fbb. `make signoff` of a clean clone of it with an
empty build folder (run 010) gave SIGNOFF PASS, 29 checks passed, and the
project's own checks passed on its finished database: four-state reset,
floorplan (32 items), SLVT share (0.77%), scan shift through all 16 chains,
and the read-back of the views. CI (`make ci`) passed on it from a clean
clone with an empty HOME (27 min 50 s), and again on commit c23a272, which
adds the `latency-writeback` probe test (33 min 57 s). `signoff run signoff/rob_top.toml --release` on the
same build printed `SIGNOFF PASS rob_top: 30 passed; not applicable: frozen,
antenna, rebuilt, levels` (its record check compared the 20 figures of
runs/signoff.csv).

The hand-off set is built by `make views` from the finished database in the
folder VIEWS_FROM into its views folder: late and early Liberty at SS, TT and
FF, the abstract LEF, the netlist, SPEF at each corner, the SDC of func and
shift, and the north and south pin orders, with the GDS beside the database.
VIEWS_FROM is build/eco1, the ECO's database, unless set, so the release
build's set needs `make views VIEWS_FROM=build/rob_top`, and `make signoff`
of the release build needs the same setting. None of it is committed.
doc/integration.rst lists the set and its read-back figures.

The release is not signed off on the items below. The sign-off command does
not measure them, so they stand in signoff/pending as the project's own rows.
The commits after d471fbb add the `latency-writeback` probe target, which
fails on the RTL (F9 and F10), the formal invariants, and documents and run
records. They change no RTL, constraint or flow script.

## Open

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
- Mutant 94 (F6): survives the bench. `make formal` proves the sequencer half
  of the argument that no stimulus reaches it, and the whole-block proof is
  undecided (k-induction at depth 12 fails from an unreachable start, PDR gave
  no result in 50 minutes), so `make formal` fails.
- Testbench allowance behind a cut (F2): derived as
  max(2 + 5j, 6j - 2) + 2m edges and swept (48 points, none past its bound),
  but the 6j - 2 term and a cut frame that goes back to tracking after the
  strobe are not simulated, and with a full bank the model allows one idle
  cycle for every unsent hit that the bank may hold.
- An empty crossing that expired before a latency raise is still taken as
  forced by the testbench at the forced age.
- Latency write-back (F9, found after the release commit): a `LATENCY`
  raise written back to the present value one or two edges before a strobe
  puts the header of a contention-free trigger at S + 5 + W or S + 6 + W 9
  edges after it, against 7 (`make -f tb/review.mk latency-writeback`, which
  fails). The RTL is not changed.
- Expiry backlog (F10): in the same probe, a crossing that reached L + 8 at a
  lowering strobe is sent after a raise stops the ring before it, while the
  testbench counts it as expired. The Interface does not decide which is right.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command that CI runs: `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the flow through placement, `signoff run --early` on the placed database, and the floorplan, SLVT and scan-shift checks |
| `make place` | kit, synthesis, floorplan, power grid, scan swap, global placement, chain stitching and detailed placement into build/rob_top |
| `make cts`, `make route`, `make eco`, `make finish`, `make views` | clock tree with scan reorder and timing repair, global and detailed routing with fill, the ECO stage on the routed database (extraction at SS, TT and FF, and, with ECO_ROUNDS above 0, a repair round for hold, slew, clock-pin slew or the nets named in ECO_REROUTE_NETS that routes the block again), the finished database and GDS, and the hand-off views of the database in VIEWS_FROM (late and early Liberty at SS, TT and FF, LEF, netlist, SDC, SPEF, pin orders) |
| `make signoff` | every stage to GDS and the views, `signoff run signoff/rob_top.toml` in both modes with `--record`, the project's own checks on the finished database, and `make views-readback`; takes hours, outside CI |
| `make views-readback` | the timing model of each corner read back into OpenSTA against the flat block of VIEWS_FROM, failing where it reads better by more than 1 ps, and the abstract against the pin orders (doc/integration.rst) |
| `make clock-offset OFFSET_RUN=build/signoff/NAME` | the paths between clk and axi_clk of a sign-off run timed again at SS and FF, and the offset between the clock roots that they tolerate (doc/integration.rst) |
| `make formal` | the SymbiYosys checks of mutant 94's state; fails, since the whole-block proof is undecided |
| `make -f tb/review.mk intake-rate`, `link-upset`, `latency-raise`, `latency-writeback`, `bench-probes`, `overdue-sweep` | the probe runs of R23, R22, R24 and F9, the twelve bench runs with hierarchical probes, and the sweep of the allowance behind a cut; `intake-rate` and `latency-writeback` fail (R23 and F9 are open), `overdue-sweep` is outside CI, the others run in CI |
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
doc/design_review.rst (the review findings), doc/integration.rst. Runs are
recorded in runs/, and the sign-off figures in runs/signoff.csv.
