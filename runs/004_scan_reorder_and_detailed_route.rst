004: scan reorder, clock tree and a first detailed route
========================================================

The run took run 002's placement (commit 2ffb625, before RTL freeze) through
the clock tree, global route and the start of detailed routing, with the chains
reordered after the tree (commit dc313b8). It ran at 6 threads beside other
jobs. Nothing was signed off and the figures are estimates.

Scan reorder and hold buffers
-----------------------------

In run 003 almost all of the 7,465 hold buffers sat on scan inputs. A count on
that database gave 5,231 hold buffers on SI pins, 535 on D pins, 81 on SRAM
inputs and 1,618 elsewhere. The stitch orders each band west to east, so 8,364
shift paths crossed from one leaf of the clock tree to another, and the skew
between leaves under different clock gates exceeds the 9 ps that a shift path
has after the 8 ps hold uncertainty and the 10 ps margin::

   u_bank0.desc_tail[81]/QN -> u_bank0.desc_tail[82]/SI   FF, ideal clocks
     30.1 data arrival, 10.6 required (8.0 uncertainty, 2.6 library hold)
     19.4 slack

After the tree each chain now visits its leaves in nearest-neighbour order,
with the flip-flops of each leaf in the same order. A chain keeps its members,
its ends and the synchronizer pairs.

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - Run 003
     - Run 004
   * - Shift paths between leaves
     - 8,364
     - 2,076
   * - Hold buffers
     - 7,465
     - 1,292
   * - SS setup after repair (ps)
     - +5.7
     - +1.4
   * - FF hold after repair (ps)
     - +6.5
     - +3.5

The clk tree had 264 to 393 ps of insertion at SS (129 ps of skew), mostly
between ungated leaves and the groups behind clock gates. Port registers lay
-66 to +10 ps from the clk mean and -86 to -20 ps from the axi_clk mean, the
worst being the register-file clock gates, whose enables come from the AXI
ports. ``clock_tree_synthesis -balance_levels`` gave the same tree to the
picosecond and was dropped.

Routing
-------

Global route had no overflow after one extra iteration, with 402,553 um of
wire and M2 at 40.3%, M3 34.1%, M4 18.9%, M5 8.0%, M6 6.0% and M7 0.4% of
capacity. Repair at global route took SS setup from -59.4 ps to +0.2 ps, with
hold +24.7 ps at SS and +10.0 ps at FF.

Pin access found an access point for every SRAM pin, so the DRT-0073 of run
003 is gone with the unturned ring SRAMs. The first pass of detailed routing
took 50 minutes and 18.9 GB at 6 threads and ended with 18,174 violations::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 10982 violations.
       elapsed time = 00:49:39, memory = 18919.68 (MB).
   [INFO DRT-0199]   Number of violations = 18174.

The run was stopped in the second pass to free the machine for the frozen
netlist, so its convergence was not seen. The route stage now runs at 12
threads (ROUTE_THREADS).
