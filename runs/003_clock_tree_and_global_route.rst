003: clock tree and global route on a development placement
============================================================

The new stages ran on a copy of a placed database from the integration period
(run 001's RTL, ring SRAMs turned by 90 degrees, FIFO_DEPTH 8), at 6 threads
on a shared machine. Nothing was signed off and the figures are estimates.

Clock tree
----------

The tree was built of BUFx12 with M5 wire estimates. The SRAM clock pins were
taken off the clock net before the tree and hung on the nearest leaf that
clocks flip-flops, which put them within -15 to +16 ps of the register mean.
Eight BUFx4 at the axi_clk root balance it against clk.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion, min to max (ps)
     - Skew (ps)
   * - clk
     - SS
     - 251.8 to 393.7
     - 141.8
   * - clk
     - FF
     - 145.4 to 233.1
     - 87.7
   * - axi_clk
     - SS
     - 311.8 to 361.5
     - 49.8
   * - axi_clk
     - FF
     - 181.4 to 209.1
     - 27.7

Port registers lay within -51 to +16 ps of the clk mean at SS and within
-86 to -20 ps of the axi_clk mean, inside 5% of each period but not inside
30 ps. Repair at SS and FF together took setup from -37.1 ps to +5.7 ps and
hold from -95.2 ps to +6.5 ps at FF. It needed 7,465 hold buffers, almost all
on scan inputs between chain neighbours under different clock gates, and only
fitted once the HB delay cells were allowed for hold repair alone (without
them RSZ-0060 stopped it at 10,553 buffers). Ordering each chain by clock-gate
group is the next step to cut that count.

Global route
------------

No overflow, 413,765 um of wire (M2 38.1%, M3 38.4%, M4 18.2%, M5 9.3%,
M6 5.7%, M7 0.2% of capacity).

.. list-table::
   :header-rows: 1

   * - Global route
     - SS setup (ps)
     - SS hold (ps)
     - FF hold (ps)
   * - before repair
     - -56.1 (TNS -5,648.5)
     - +13.8
     - -7.5
   * - after two repair rounds
     - +0.6
     - +19.4
     - +10.0

Detailed route
--------------

Detailed routing stopped at once::

    [ERROR DRT-0073] No access point for u_ring.u_ram01.u_ram/rd_out[0].

On a fakeram7_128x64 turned by 90 degrees the M4 pins lie inside the macro's
own M4 blockage. With that pin left out, rd_out[1] failed the same way, and
with both ring SRAMs unturned (MY) pin access passed. The floorplan now keeps
every macro unturned (commit 13e6f82). Detailed routing, fill, extraction,
DRC and LVS have not run.

Run times: clock tree 24 minutes, route stages up to detailed routing 11.5
minutes (global route 57 s), finish 2 minutes 20 s on the clock-tree database
standing in for a routed one.
