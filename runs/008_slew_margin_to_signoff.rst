008: slew margin at global route and sign-off
=============================================

The run took the database of run 007 from its clock tree, with the RTL of
commit 0b87298 and the flow of commit fc3b132, through global and detailed
routing, the ECO stage of commit e7ecbfe (extraction and reports only,
ECO_ROUNDS 0), finish, the views and ``make signoff``. Synthesis, placement
and the clock tree had the same inputs as in run 007 and were not run again.
Routing ran at 8 threads. The SRAM view is typical only, so every timing
figure is an estimate.

Cause
-----

Run 007 failed sign-off on signal slew at the 70 to 90 loads of one net
(``net2056``), 403 ps at SS and 427 ps at FF against 320 ps, and on one M3
corner spacing that the detailed router had passed. The net was a BUFx10 that
placement's electrical repair had put in for 109 loads, within a box of 15 by
13 um. Timed again on run 007's databases, its worst load read 266 ps at
global route and 403 ps after extraction. On the same global route, 319 pins
lay above 224 ps and 53 above 256 ps, and after extraction 207 pins lay above
256 ps, so the global-route estimate runs low for the slow nets generally.

Fix
---

The electrical repair at global route now keeps 30% of the slew and
capacitance limits free (``repair_design -slew_margin 30 -cap_margin 30``,
SLEW_MARGIN). It found 22 slew violations, resized 17 cells and put 27
buffers into 20 nets. ``net2056`` was split and drives 55 loads.

The corner spacing was not addressed directly. A new detailed route gives new
wires, and this one has none.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - Run 008
   * - Global route, after repair, SS setup / FF hold (ps)
     - 0.0 / +11.6
     - 0.0 / +11.6
   * - Detailed route, extracted, SS setup / SS hold / FF hold (ps)
     - +13.6 / +19.9 / +6.4
     - +15.2 / +20.2 / +5.5
   * - Router passes, time, violations left
     - 8, 53 min at 12 threads, 0
     - 84 min at 8 threads, 0
   * - Worst signal slew at SS / FF (ps)
     - 403 / 427
     - 287.5 / 307.4
   * - Sign-off rule checks, routing / DRC
     - 1 / 1
     - 0 / 0

ECO stage
---------

A detailed route over the kept wires of run 007 (``7_2_detail.odb`` read back
and routed again with no edit) had 420 violations at 30% of its first pass, in
routing that the route stage had left clean. The repair round of the ECO stage
therefore now takes every wire off after its incremental global route and
routes the block again from the guides, as the route stage does. The round
stayed off in this run, since the stage found nothing to repair::

   routed, eco round 0
     SS max worst slack 15.2 ps, tns 0.0 ps
     TT min worst slack 16.1 ps, tns 0.0 ps
     FF min worst slack 5.5 ps, tns 0.0 ps
     0 pins above their maximum slew at SS, TT or FF
     0 register clock pins above 58 ps at TT

Sign-off
--------

The first sign-off run failed only on the eight pending rows of run 007,
each with nothing under it::

   fail pending/slew/func/SS: nothing fails under the pending row ... remove the row
   fail pending/rules/Corner_Spacing/M3: nothing fails under the pending row ... remove the row
   fail pending/rule/M3.S.6: nothing fails under the pending row ... remove the row

The rows were removed and ``make signoff`` ran again on the same database.

::

   SIGNOFF PASS rob_top: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF (ps)
     - +15.2 / +247.5 / +331.8
   * - Hold slack, func, SS / TT / FF (ps)
     - +17.3 / +16.1 / +5.5
   * - Port registers from the mean / clock skew / clock-pin slew at TT
     - 39.1 ps / 80.5 ps / 56.0 ps
   * - Worst signal slew, SS / TT / FF (ps)
     - 287.5 / 288.0 / 307.4
   * - Placed cells, cell area, utilization
     - 56,465, 8,990 um2, 61.4%
   * - Wire, vias, router violations, DRC
     - 317,686 um, 591,194, 0, 0
   * - Power on the workload, of which SRAMs
     - 65.3 mW, 51.1 mW
   * - Static IR drop
     - 0.60% (4.2 mV)
   * - Coverage, mutants
     - 99.2% lines, 99.0% branches; 100% and 95%

Both sign-off runs on this database gave the same figures. The worst hold is
the path from ``hits_dropped[16]`` to ``s_axi_rdata[16]`` at FF.

The project's own checks passed on the finished database: the four-state
check (14 of 14), the floorplan check (32 of 32, utilization 61.0%), the SLVT
share (436 of 56,465 cells, 0.77%) and the scan shift through all 16 chains
(18 of 18).

Rebuild from a clean clone
--------------------------

``make signoff`` was started on a clean clone of commit 3d4c585 with an empty
build folder, at the default thread counts (6, and 8 for routing). Synthesis,
placement, the clock tree and global routing gave the same summaries as run
008, the detailed router reported the same violation counts in every pass and
ended with none, and the detailed-routed database (``7_2_detail.odb``) has the
same MD5 sum as run 008's. The route stage's SPEF differs only in its date
line. The finished database (``8_final.odb``) and its DEF also have
the same MD5 sums, while the two GDS files differ in their bytes and were not
compared further. The sign-off run of that rebuild gave::

   SIGNOFF PASS rob_top: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, record

with the same 18 recorded figures. The lock check does not apply in a clone
that has no lock folder beside it. The project's own checks passed on the
rebuild as on run 008 (four-state 14 of 14, floorplan 32 of 32, SLVT share,
scan shift 18 of 18).

A second rebuild ran in the same way on a clean clone of commit 4662a7b,
after the power grid script lost its unused M8 grid over the ring SRAMs and
the floorplan check's grid item began to look at straps (run 009). The
detailed router reported the same violation counts in every pass, and the
finished DEF has the same MD5 sum as run 008's. The databases themselves
differ in their bytes from the power grid stage on, whose DEF is the same as
before, and were not compared further. The sign-off run gave SIGNOFF PASS with
28 checks passed (the lock not applicable), the five planted faults caught,
including the new ``strap_on_m7``, and the same 18 recorded figures, and the
project's own checks passed (floorplan 32 of 32 with ``grid/layers``).

Not checked
-----------

The ECO stage's round that routes the whole block again was not run, so its
result on this design is unknown. The route stage ran at 8 threads where
runs 006 and 007 used 12, and the flow now pins that count.
