Runs
====

Each row is a run of the flow that decided something. Timing is at the SS
corner with 5% OCV and 33 ps of setup uncertainty, with estimated wires and
ideal clocks at placement and global-route parasitics after it. The SRAM view
is typical only, so every timing figure is an estimate. The DRC column gives
the detailed router's own violation count up to run 006, and the sign-off
deck's from run 007.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Placed cells
   * - 001
     - integration tree, not one commit
     - placement
     - +0.043
     - 0
     - +0.010 (SS)
     - not run
     - not run
     - 8,029
     - 48,005
   * - 002a
     - cb30c7b with the stitch fix of 39c22cf, FIFO_DEPTH 8
     - placement
     - +0.017
     - 0
     - +0.008 (SS)
     - not run
     - not run
     - 8,197
     - 50,000
   * - 002b
     - 72b2e00, FIFO_DEPTH 6, ring SRAMs turned
     - placement
     - +0.008
     - 0
     - +0.008 (SS)
     - not run
     - not run
     - 7,695
     - 46,967
   * - 002c
     - 13e6f82, FIFO_DEPTH 6
     - placement
     - +0.015
     - 0
     - +0.009 (SS)
     - not run
     - not run
     - 7,692
     - 46,919
   * - 002
     - 2ffb625, FIFO_DEPTH 7
     - placement
     - +0.021
     - 0
     - +0.008 (SS)
     - not run
     - not run
     - 7,984
     - 48,700
   * - 003
     - run 001's placement
     - global route
     - +0.0006
     - 0
     - +0.010 (FF)
     - 0
     - not run
     - 9,135 after the tree
     - 57,387 after the tree

   * - 004
     - 2ffb625 placement, flow of dc313b8
     - detailed route, first pass
     - +0.0002
     - 0
     - +0.010 (FF)
     - 0
     - 18,174 after the first pass, then stopped
     - not measured
     - 48,700 before the tree
   * - 005
     - b81f464 (RTL freeze), flow of 3d83f99
     - sign-off (slack and clocks fail)
     - +0.0138
     - 0
     - -0.0046 (FF)
     - 0
     - 0
     - 8,733
     - 54,578 with tree and repairs
   * - 006
     - bab2504 (R22), flow of 3d83f99 with the first ECO trial
     - detailed route, ECO trial crashed
     - +0.0097
     - 0
     - -0.0013 (FF)
     - 0
     - 0
     - not measured
     - 48,575 before the tree
   * - 007
     - 0b87298 (R24), flow of 517ce12
     - sign-off (routing, DRC and electrical fail)
     - +0.0136
     - 0
     - +0.0064 (FF)
     - 0
     - 1 (M3 corner spacing)
     - 8,988
     - 56,463 with tree and repairs
   * - 008
     - 0b87298 (R24), flow of fc3b132, ECO stage of e7ecbfe
     - sign-off
     - +0.0152
     - 0
     - +0.0055 (FF)
     - 0
     - 0
     - 8,990
     - 56,465 with tree and repairs
   * - 009
     - 0b87298 (R24), power grid trials on the floorplan of run 008
     - power grid, deck on its GDS
     - not run
     - not run
     - not run
     - not run
     - 496 M8.S.6 and 996 M8.S.8 markers (trial not taken)
     - not run
     - not run
   * - 010
     - d471fbb (release 1.0), RTL of 0b87298, core fixed at run 008's
     - sign-off, clean rebuild
     - +0.0152
     - 0
     - +0.0055 (FF)
     - 0
     - 0
     - 8,990
     - 56,465 with tree and repairs
   * - 011a
     - 8a05419 to a4f65c1, release 1.0 rebuilt from a clean clone
     - sign-off, clean rebuild
     - +0.0152
     - 0
     - +0.0055 (FF)
     - 0
     - 0
     - 8,990
     - 56,465 with tree and repairs
   * - 011b
     - 6216af7, ECO 1 on run 011a's database, touched nets routed
     - detailed route stopped on DRT-1231 twice (1,788 violations after the
       second pass)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 56,512 (80 and 25 added, 58 removed)
   * - 011c
     - 6623f0f, ECO 1 with every signal net routed again
     - sign-off, SIGNOFF FAIL on equiv, rtl and gatesim (15 registers of the
       sequencer)
     - +0.0075 (flow)
     - 0
     - +0.0108 (FF, flow)
     - 0
     - 0
     - see runs/signoff.csv
     - 56,512
   * - 012
     - fffe61a, ECO 1's sources with the derated SRAM checks, the crossing
       hold margin and bank 1's pair moved
     - routed, sign-off of timing, layout and logic groups only
     - +0.0161
     - 0
     - +0.0081 (FF)
     - 0
     - deck not run (router 0)
     - 9,003
     - 56,519 with tree and repairs
   * - 013
     - 6206917, sources of release 1.1, clean clone and empty build folder
     - sign-off, SIGNOFF FAIL on rtl (797 registers not matched), bench,
       coverage, mutants and gatesim open on the parity run
     - +0.0087
     - 0
     - +0.0060 (FF)
     - 0
     - 0
     - 9,025
     - 56,532 with tree and repairs
   * - 014
     - 6d1d2e9, synthesis with -nordff, clean clone and empty build folder
     - sign-off of the routed database, SIGNOFF FAIL on slack (one endpoint)
       and electrical (30 pins of one net), bench, coverage, mutants and
       gatesim open on the parity run; the ECO round not finished
     - -0.0000
     - -0.0000
     - +0.0045 (FF)
     - 0
     - 0
     - 9,042
     - 56,702 with tree and repairs
   * - 015
     - ECO stage of 186d712 on run 014's routed database, signed off at
       a2d4611 (release 1.1)
     - sign-off of the finished database, SIGNOFF PASS with 29 checks passed
     - +0.0050
     - 0
     - +0.0117 (FF)
     - 0
     - 0
     - 9,042
     - 56,704 with tree and repairs
   * - 016
     - 917e86d, clean clone and empty build folder, ``make signoff``
       (release 1.1)
     - sign-off of the finished database, SIGNOFF PASS with 28 checks passed;
       the same finished DEF as run 015
     - +0.0050
     - 0
     - +0.0117 (FF)
     - 0
     - 0
     - 9,042
     - 56,704 with tree and repairs

Timing of run 004 is at global route after repair. Runs 005, 007, 008, 010,
011a, 012, 013, 014, 015 and 016 give the sign-off command's timing, and run
006 the flow's own, on extracted parasitics.

Each run has a record of its own, titled with its number. Runs 002a to 002c
are recorded with run 002.

Sign-off and CI after run 008
-----------------------------

Run 008 is the RTL of commit 0b87298 through the flow of commit fc3b132 and
the ECO stage of commit e7ecbfe. ``make signoff`` on it at commit f4c83bb ran
the full ``signoff run signoff/rob_top.toml --record`` in the modes func and
shift, and gave SIGNOFF PASS with 29 checks passed, none failed and nothing
pending. Run 007's misses are gone, and its pending rows were removed with
the pending file. The ECO stage's repair round is written but off
(ECO_ROUNDS = 0), since nothing needed it, and it has not been run in the form
that routes the whole block again.

``make signoff`` ran again on the same database at commit 63a507a, after the
bench change of commit 934f6e3, and gave SIGNOFF PASS with the same figures
except the power on the workload, 65.343 mW. The clean rebuilds at commits
3d4c585 and 4662a7b are in the record of run 008.

The bench and the reference model changed after that (the ``forced_drain``,
``forced_empty``, ``queued_loss`` and ``overdue_behind_cut`` tests). CI
(``make ci``), which runs the function checks, passed on them at commit
5c0a383 from a clean clone with an empty HOME. Commit e12e441 then fixed the
core at run 008's 227.826 by 90.720 um and added the die area goal to the
sign-off limits. Run 010 rebuilt the block from clean clones of that commit
and of the release commit d471fbb, each with the same finished DEF as run 008
and SIGNOFF PASS.
