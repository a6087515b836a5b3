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
RTL of commit b81f464 through the flow of commit 3d83f99, and `make signoff`
on it, which ran the full `signoff run signoff/rob_top.toml --record` in the
modes func and shift (runs/signoff.csv). The SRAMs' Liberty view is typical
only (derated 10%), so every timing figure through an SRAM is an estimate.

The block is not signed off: the verdict is SIGNOFF FAIL, with 26 checks
passed and two failed, both listed in signoff/pending.

| Target | Specification | Measured | Status |
| --- | --- | --- | --- |
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 33 ps | 920 MHz (1.087 ns) | +13.8 ps worst slack (TT +252.2, FF +344.2) | met |
| Hold at SS, TT and FF, 8 ps | no violation | +5.5 ps at SS, +4.2 ps at TT, -4.6 ps at FF on 1 of 24,122 endpoints | open, pending |
| Clock-pin slew at TT | at most 60 ps | 75.6 ps on 23 of 11,646 pins | open, pending |
| Port registers near the mean clock arrival | within 5% of the period | clk 40.6 ps, axi_clk 5.2 ps at SS | met |
| Placed cells | about 48,000 | 48,875 before the tree, 54,578 with the tree and the repairs (FIFO_DEPTH 7) | met |
| Utilization at start | 52% | 52% (core from synthesis), 56.6% after placement, 60.2% routed | met |
| Outline | about 2.5:1, long edges north and south | core 227.7 x 90.7 um (2.51:1), long edges north and south | met |
| SLVT share | at most 25% | 0.70% | met |
| Static IR drop | at most 3% per rail, 2.5 mW per SRAM | 0.60% (4.2 mV) at 64.5 mW | met |
| Routing, DRC, LVS | no violation | 0 router violations, DRC and LVS pass | met |
| Lost hits at average occupancy | 0 | 0 | met (bench) |
| Trigger to header | at most 7 cycles | 6 | met (bench) |
| Trigger to first hit | at most 10 cycles | 7 | met (bench) |
| Frame overhead | at most 2 cycles | 2 | met (bench) |
| Offered load | 0.75 hits per port per crossing | 0.75 | met (bench) |
| Coverage of lines and branches | 90% | 99.2% and 98.9% | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 100% and 95% | met |
| Bank intake during its own readout | at least one hit every two cycles | 0.42 to 0.76 by readout length | open |

The project's own checks passed on the finished database: the four-state
check, the floorplan check, the SLVT share and the scan shift through all 16
chains. CI (`make ci`) passed at commit fc57d32 from a clean clone with an
empty HOME.

## Status

Closed:
- The specification (doc/), with review findings R11 to R17 settled and the
  RTL frozen at commit b81f464 (doc/specification.rst, section RTL freeze).
- The RTL at planned size, the reference model and the self-checking bench
  with twelve runs, including `forced_cut` for R12. CI runs the coverage
  check.
- The flow from kit to GDS and hand-off views: scan chains stitched after
  global placement and reordered by clock-tree leaf after the tree (2,055
  shift paths between leaves instead of 8,442), port registers brought near
  the clk mean by delay buffers, repair at SS and FF, global and detailed
  routing, fill, GDS, and Liberty at SS, TT and FF with LEF, netlist, SDC,
  SPEF and pin orders.
- `make signoff`, which builds every stage and runs the sign-off command with
  `--record` and the project's own checks. Flow stages rerun on a change of
  content, not of date. The block is one flat level, so flat timing is the
  sign-off run itself.

Open:
- Two sign-off misses (signoff/pending): hold at FF by 4.6 ps on one SRAM
  data input, and clock-pin slew at TT of 75.6 ps on 23 pins of a gated
  branch. Both need an ECO stage on the routed database, which is not
  written yet.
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
  from the M2 rails through M8 to M9. The drop is 0.60% on this grid.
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
