Runs
====

Each row is a run of the flow that decided something. Timing is at the SS
corner with 5% OCV and 33 ps of setup uncertainty, with estimated wires and
ideal clocks at placement and global-route parasitics after it. The SRAM view
is typical only, so every timing figure is an estimate. No run has reached
detailed routing, so there is no DRC count.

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

Records: 001_flow_bring_up.rst, 002_placement_at_size.rst,
003_clock_tree_and_global_route.rst.
