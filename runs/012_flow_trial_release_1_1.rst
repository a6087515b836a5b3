012: flow changes of release 1.1 on the ECO 1 sources
=====================================================

Release 1.1 is laid out by a full run, not by an ECO on release 1.0's
database. Before the RTL mends of release 1.1 were ready, the flow changes
were tried on the sources of commit fffe61a: release 1.0's RTL with ECO 1's
sequencer patch merged in, through the whole flow with an empty build folder,
threads pinned (THREADS 6, ROUTE_THREADS 8). The flow changes were:

* The SRAM's own setup and hold checks are derated by 10% (``-cell_check``
  1.10, late and early), as its delays already were. OpenSTA scales a check
  only with ``-cell_check``, so release 1.0 timed the 50 ps setup and hold of
  every SRAM input at their typical values. A session on the placed database
  showed the hold and setup of ``u_bank0.u_half0.u_ram/addr_in`` as 55 ps with
  the derate and 50 ps without it.
* The hold repair after the tree and at global route sees 16 ps more hold
  uncertainty on the paths between ``clk`` and ``axi_clk``
  (CROSSING_HOLD_MARGIN), so that the block tolerates an offset between the
  clock roots. The reports of the sign-off and the hand-off constraints do not
  carry it.
* The bank 1 SRAM pair is placed six sites east (BANK1_EAST_SITES), so that
  the core-grid VSS strap at its east edge lies wholly on the SRAMs' bars.

Result
------

The grid stage logged no PDN-0110 warning (56 in release 1.0). The hold
repair inserted 1,071 buffers after the tree and 209 and 1 in the two rounds
at global route. Detailed routing went 10,923, 1,512, 1,151, 44, 1, 1, 0
violations in 114 minutes. The ECO stage reported::

   routed, eco round 0
     SS max worst slack 16.1 ps, tns 0.0 ps
     SS min worst slack 21.2 ps, tns 0.0 ps
     TT min worst slack 15.3 ps, tns 0.0 ps
     FF min worst slack 8.1 ps, tns 0.0 ps

``signoff run signoff/rob_top.toml --only`` with the timing, layout and logic
groups that need no RTL match (slack, clocks, electrical, parasitics,
corners, sdc, constrained, exceptions, crossings, structure, routing, grid,
macros, placement, ir) passed all 15, with antenna not applicable. The
function checks, equiv, rtl, drc and lvs were not run on this database,
since its netlist is not that of the sources that ship.

   slack setup/func/SS 0.016066 ns, u_frame.front_valid[6] to u_bank3.out_room
   slack hold/func/FF 0.008118 ns
   ir drop/VDD 0.694 %, 4.86 mV at u_bank2.u_half1.u_ram_clkbuf
   ir drop/VSS 0.595 %, 4.17 mV at u_bank3.u_half1.u_ram

``make clock-offset`` on that run::

   axi_clk  corner tolerated  limited by
   later    FF          23.0  hold clk to axi_clk
   earlier  FF          47.1  hold axi_clk to clk
   later    SS          62.9  hold clk to axi_clk
   earlier  SS         122.1  hold axi_clk to clk

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 010)
     - Run 012
   * - Setup at SS (sign-off)
     - +15.2 ps
     - +16.1 ps
   * - Hold at FF (sign-off)
     - +5.5 ps
     - +8.1 ps
   * - Offset tolerated, ``axi_clk`` root later, FF
     - 5.5 ps
     - 23.0 ps
   * - PDN-0110 warnings
     - 56
     - 0
   * - Worst static drop (VSS)
     - 4.23 mV, ``u_bank1.u_half1.u_ram``
     - 4.17 mV, ``u_bank3.u_half1.u_ram``

The floorplan check passed 32 of 32 on the placed database. With the derated
SRAM checks, the extra crossing margin and the moved pair, the block still
met timing with the same flow settings, so the release run kept them.
