# Pitohui-ROB

Pitohui-ROB (`rob_top`) is the hit reorder buffer and trigger matcher of a
hybrid pixel readout chip. It takes region hits from eight column-group ports,
stores them by bunch crossing as linked chains in four SRAM banks, and on a
trigger sends the hits of a window of up to four crossings as one frame on a
64-bit stream. The matrix's 192-bit fast-OR bus passes through it in exactly
two cycles, and an AXI4-Lite slave gives control and status. It is built in
ASAP7 at 920 MHz, with ten fakeram7_128x64 SRAMs and about 48,000 placed cells.

![rob_top after routing](doc/images/rob_top_route.png)

The picture is the routed design of run 005 (the frozen RTL of commit
b81f464, flow of commit 3d83f99): four bank tiles west to east, each with its
two SRAM halves stacked and facing the bank logic, the two ring SRAMs stacked
at the centre, column drains and fast-OR in on the north edge, and frame
stream, AXI4-Lite and fast-OR out on the south edge. The placed design is in
doc/images/rob_top_place.png.

## Targets and results

Figures come from run 005 (runs/005_frozen_netlist_to_gds.rst): the frozen
RTL of commit b81f464 through the flow of commit 3d83f99 to the routed,
filled and extracted database. Function
figures come from CI at commit b948568 (`signoff run --only
lock,design,bench,coverage,mutants`). Timing is at global route with estimated
parasitics, and the SRAMs' Liberty view is typical only (derated 10%), so every
timing figure is an estimate. The block is not signed off: no complete
`signoff run` has been made.

| Target | Specification | Measured | Status |
| --- | --- | --- | --- |
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 33 ps | 920 MHz (1.087 ns) | +13.8 ps worst slack, routed and extracted by the flow | estimate, sign-off pending |
| Hold at SS and FF, 8 ps | no violation | +6.0 ps at SS, -4.6 ps at FF (one fast-OR input path), routed and extracted by the flow | open |
| Port registers near the mean clock arrival | within 5% of the period | clk -24.1 to +16.9 ps, axi_clk -86.7 to -19.4 ps at SS, routed | estimate, sign-off pending |
| Placed cells | about 48,000 | 48,875 before the tree (FIFO_DEPTH 7) | met |
| Utilization at start | 52% | 52% (core from synthesis), 56.6% after placement | met |
| Outline | about 2.5:1, long edges north and south | core 227.4 x 90.7 um (2.51:1), long edges north and south | met |
| SLVT share | at most 25% | 0% at placement; the repairs after the tree add SLVT cells, not yet counted | open |
| Static IR drop | at most 3% per rail, 2.5 mW per SRAM | VDD 1.44%, VSS 1.60% (flow estimate at placement) | estimate, not signed off |
| Routing | no overflow, no violation | global route no overflow; detailed route 0 violations | met (router) |
| DRC, LVS, extracted timing, power | sign-off | not run | open |
| Lost hits at average occupancy | 0 | 0 | met (bench) |
| Trigger to header | at most 7 cycles | 6 | met (bench) |
| Trigger to first hit | at most 10 cycles | 7 | met (bench) |
| Frame overhead | at most 2 cycles | 2 | met (bench) |
| Offered load | 0.75 hits per port per crossing | 0.75 | met (bench) |
| Coverage of lines and branches | 90% | 99.2% and 98.9% | met (CI) |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | met (CI) |
| Bank intake during its own readout | at least one hit every two cycles | 0.42 to 0.76 by readout length | open |

A rehearsal of the logic checks on the clock-tree database (`signoff run
-D stage=6_cts --only size,structure,crossings,equiv,rtl,gatesim`) passed
size (45,970 synthesized logic cells), crossings, equiv, rtl and gatesim, and
failed structure on 32 unread AXI input bits and two constant response bits,
which are now listed with their reasons in signoff/rob_top.toml.

## Status

Closed:
- The specification (doc/), with review findings R11 to R17 settled and the
  RTL frozen at commit b81f464 (doc/specification.rst, section RTL freeze).
- The RTL at planned size, the reference model and the self-checking bench
  with twelve runs, including `forced_cut` for R12. CI runs the coverage
  check.
- The flow from kit to detailed routing: scan chains stitched after global
  placement and reordered by clock-tree leaf after the tree (2,055 shift paths
  between leaves instead of 8,442), port registers brought near the clk mean
  by delay buffers, repair at SS and FF, and global and detailed routing.
- `make signoff`, which builds every stage to GDS and the views and runs the
  sign-off command with `--record` and the project's own checks on the
  finished database. Flow stages rerun on a change of content, not of date.

Open:
- The first full pass to GDS: the frozen netlist is routed with zero router
  violations, filled and streamed (runs/005_frozen_netlist_to_gds.rst), and
  `make signoff` is running on it. One hold path misses by 4.6 ps at FF and
  needs an ECO on the routed database. The block is one flat level, so flat
  timing is the sign-off run itself.
- The bank's intake during its own readout falls below one hit every two
  cycles for readouts longer than about 80 hits, and each strobe stops the
  intake for about four cycles (doc/specification.rst, Bank intake and FIFO
  depth).
- Latency bounds that rest on measurement, not derivation: the 19 edges
  around a forcing strobe in the Interface, section Triggers, measured at
  W = 1 and L = 127, and the edge counts of R11 and R13, measured in a sweep
  of the RTL. No bench run covers R11, R13 or R16.
- Survivor 94 of the mutants (a fetch tag of the readout sequencer's first
  slot) cannot change a port: slot 0 always wins first, and no run reaches a
  slot-0 request right after another slot's.
- The power grid has M9 straps over the core and M8 straps over the ring SRAMs
  only, not a full M8 and M9 mesh, because the grid generator could not stack
  from the M2 rails through M8 to M9.
- The pipeline model of the hit store needs 3 threads to finish inside its
  time-out (`make model`).
- The locked size setting (`cells = 96000`) is twice the specification's
  48,000, so the size check allows 1.5 times 96,000 synthesized cells; the
  design's synthesized count, under 50,000, meets either reading.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command that CI runs: `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the flow through placement, `signoff run --early` on the placed database, and the floorplan, SLVT and scan-shift checks |
| `make place` | kit, synthesis, floorplan, power grid, scan swap, global placement, chain stitching and detailed placement into build/rob_top |
| `make cts`, `make route`, `make finish`, `make views` | clock tree with scan reorder and timing repair, global and detailed routing with fill, the finished database and GDS, and the hand-off views (Liberty at SS, TT and FF, LEF, netlist, SDC, SPEF, pin orders) |
| `make signoff` | every stage to GDS and the views, `signoff run signoff/rob_top.toml` in both modes with `--record`, and the project's own checks on the finished database; takes hours, outside CI |
| `make model` | the Murphi models of the hit store (rumur, outside CI, about eight minutes) |

A stage reruns when the content of its inputs or of a setting that its scripts
read changes, so a build folder can be reused by a fresh checkout. The block is
one flat level, so flat timing is the sign-off run itself.

The project needs the installed `signoff` command (the sign-off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, rumur for
`make model`, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME` (default /opt/orfs/flow). Only SIGNOFF PASS is signed off.

Documents: doc/specification.rst (the plan with its clocking, floorplan and
derivations, and the RTL freeze), doc/interface.rst (ports, registers and
frames), doc/hit_store.rst (the bank and its protocol models),
doc/design_review.rst, doc/integration.rst. Runs are recorded in runs/, and
the sign-off figures in runs/signoff.csv.
