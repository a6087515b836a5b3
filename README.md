# Pitohui-ROB

Pitohui-ROB (`rob_top`) is the hit reorder buffer and trigger matcher of a
hybrid pixel readout chip. It takes region hits from eight column-group ports,
stores them by bunch crossing as linked chains in four SRAM banks, and on a
trigger sends the hits of a window of up to four crossings as one frame on a
64-bit stream. The matrix's 192-bit fast-OR bus passes through it in exactly
two cycles, and an AXI4-Lite slave gives control and status. It is built in
ASAP7 at 920 MHz, with ten fakeram7_128x64 SRAMs and about 48,000 placed cells.

![rob_top after placement](doc/images/rob_top_place.png)

The picture is the placed design of run 002 (commit 2ffb625): four bank
tiles west to east, each with its two SRAM halves stacked and facing the bank
logic, the two ring SRAMs stacked at the centre, column drains and fast-OR in
on the north edge, and frame stream, AXI4-Lite and fast-OR out on the south
edge.

## Targets and results

Figures come from commit 2ffb625, run 002 (`make ci` in a clean clone;
the flow through placement and `signoff run --only lock,design,bench,mutants`).
Timing at placement uses estimated wires and ideal clocks, and the SRAMs'
Liberty view is typical only (derated 10%), so timing figures are estimates.
The block is not signed off: nothing past placement has run.

| Target | Specification | Measured | Status |
| --- | --- | --- | --- |
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 33 ps | 920 MHz (1.087 ns) | +20.8 ps worst slack | placed, ideal clocks |
| Hold at SS and FF, 8 ps | no violation | +8.4 ps at SS | placed, FF not yet timed |
| Placed cells | about 48,000 | 48,700 (FIFO_DEPTH 7) | met |
| Utilization at start | 52% | 52% (core from synthesis), 56.6% after placement | met |
| Outline | about 2.5:1, long edges north and south | core 227.4 x 90.7 um (2.51:1), long edges north and south | met |
| SLVT share | at most 25% | 0% | met |
| Static IR drop | at most 3% per rail, 2.5 mW per SRAM | VDD 1.59%, VSS 1.52% (flow estimate) | estimate, not signed off |
| Lost hits at average occupancy | 0 | 0 | met (bench) |
| Trigger to header | at most 7 cycles | 6 | met (bench) |
| Trigger to first hit | at most 10 cycles | 7 | met (bench) |
| Frame overhead | at most 2 cycles | 2 | met (bench) |
| Offered load | 0.75 hits per port per crossing | 0.75 | met (bench) |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 95% (survivors 9 and 94) | met |
| Bank intake during its own readout | at least one hit every two cycles | 0.42 to 0.76 by readout length | open |
| Routing, DRC, LVS, IR drop, extracted timing | sign-off | not run | open |

## Status

Closed: the specification (doc/), the hit-store protocol models, the full RTL
at planned size (FIFO_DEPTH 8), the reference model and the self-checking
testbench with twelve runs, constraints for the modes func and shift, and the
flow from kit to placement on the designed floorplan with scan chains stitched.

Open:
- The bank's intake during its own readout falls below one hit every two
  cycles for readouts longer than about 80 hits, and each strobe stops the
  intake for about four cycles (doc/specification.rst, Bank intake and FIFO
  depth).
- Review findings R11 to R17 on the changes made during RTL design
  (doc/design_review.rst). R11 to R13 are latency cases: with other bench
  seeds than CI's, runs `axi`, `window` and `parity` fail some seeds with a
  header 9 to 11 edges after the trigger or a frame of n + 3 cycles. R12 (a
  forced cut before the header) can stop the frame stream.
- Clock tree, routing, GDS, hand-off views and a full `signoff run` have not
  run on the current design. The scripts for them (flow/cts.tcl, route.tcl,
  finish.tcl, abstract.tcl, views.tcl) reached global route on an earlier
  placement (run 003: no overflow, +0.6 ps at SS, FF hold +10 ps, 7,465 hold
  buffers). Detailed routing stopped there on the ring SRAMs, then turned by
  90 degrees (DRT-0073); they are unturned since 13e6f82. These stages are not
  part of CI, and `make signoff` does not exist yet.
- The power grid has M9 straps over the core and M8 straps over the ring SRAMs
  only, not a full M8 and M9 mesh, because the grid generator could not stack
  from the M2 rails through M8 to M9.
- Coverage is not yet measured in CI. Two mutants survive the bench: the
  upper byte of FRAMES_TRUNCATED (needs 256 truncated frames in one run) and
  a fetch tag of the readout sequencer's first slot, which no run reaches.
- The Interface chapter leaves a few orders unstated that the bench tolerates
  either way (a trigger at a misplaced-sync edge, a flush before a header,
  FIFO hits at a flush, a crossing closing as PARITY_INJECT bit 4 changes).
- The locked size setting (`cells = 96000`) is twice the specification's
  48,000, so the size check allows 1.5 times 96,000 synthesized cells; the
  design's synthesized count, under 50,000, meets either reading.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command that CI runs: `signoff run --only lock,design,bench,mutants`, the four-state reset simulation, the flow through placement, `signoff run --early` on the placed database, and the floorplan, SLVT and scan-shift checks |
| `make place` | kit, synthesis, floorplan, power grid, scan swap, global placement, chain stitching and detailed placement into build/rob_top |
| `make model` | the Murphi models of the hit store (rumur, outside CI, about seven minutes) |
| `signoff run signoff/rob_top.toml` | sign-off |

The project needs the installed `signoff` command (the sign-off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, rumur for
`make model`, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME` (default /opt/orfs/flow). Only SIGNOFF PASS is signed off.

Documents: doc/specification.rst (the plan with its clocking, floorplan and
derivations), doc/interface.rst (ports, registers and frames), doc/hit_store.rst
(the bank and its protocol models), doc/design_review.rst,
doc/integration.rst. Runs are recorded in runs/.
