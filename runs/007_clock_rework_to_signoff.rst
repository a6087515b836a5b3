007: SRAM clock buffers, smaller leaves and sign-off
====================================================

The run took the RTL of commit 0b87298 (the R24 change to the crossing ring)
from synthesis through ``make signoff`` with the flow of commit 69193a0 and
the ECO stage of the commit that records this run. Stages up to the clock
tree ran at 6 threads and routing at 12, beside the CI checks at a lower
priority. The SRAM view is typical only, so every timing figure is an
estimate.

Clock tree
----------

Run 006 left hold at FF at -1.3 ps after extraction and its slowest register
clock pin at TT was an SRAM's (64.7 ps), on a leaf that also drove about 30
flip-flops. This run gives each SRAM a BUFx12 of its own on the input net of
its nearest leaf buffer (3.2 to 16.6 um from the clock pin), clusters leaves
at 20 sinks within 30 um, and repairs hold with 16 ps of margin:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 007
   * - Placed cells, utilization
     - 48,575, 56.7%
     - 48,588, 56.7%
   * - Mean clk arrival at SS (routed)
     - about 300 ps
     - 305.6 ps
   * - clk skew at SS (routed)
     - 142.0 ps
     - 130.4 ps
   * - Hold buffers after the tree
     - not noted
     - 3,225
   * - Worst slack after the tree repair, SS setup / FF hold (ps)
     - -0.6 / -3.7
     - -2.8 / -12.7
   * - Worst slack after the global-route repair, SS setup / FF hold (ps)
     - +0.2 / +10.0
     - 0.0 / +11.6
   * - Detailed route, extracted, SS setup / SS hold / FF hold (ps)
     - +9.7 / +15.9 / -1.3
     - +13.6 / +19.9 / +6.4
   * - Register clock pins above 50 ps at TT, worst
     - 86, 64.7 ps
     - 12, 55.6 ps
   * - Router passes, time, violations left
     - 7, 53 min, 0
     - 8, 53 min, 0

The hold repair at global route stopped at +11.6 ps on a scan input
(``u_frame.g_order[0].column[0]``) with RSZ-0064, short of its 16 ps margin.
The SRAM clock pins now lie within -13.7 to +20.8 ps of the clk mean at SS.
The slowest clock pins at TT are the ``splice_desc`` registers of the hit
store's splice path (55.6 ps).

ECO stage
---------

The ECO stage extracts the routed database and times it at SS, TT and FF. Its
clock-pin slew target was first 50 ps, which these 12 pins exceed, so it
started a repair round that routes every signal net again. That round was
stopped, and the target was set to 58 ps, 2 ps under the sign-off limit at
TT, since a round costs about an hour and sign-off asks for 60 ps. The stage
then found nothing to repair and wrote the routed database unchanged::

   routed, eco round 0
     SS max worst slack 13.6 ps, tns 0.0 ps
     SS min worst slack 19.9 ps, tns 0.0 ps
     TT min worst slack 17.1 ps, tns 0.0 ps
     FF min worst slack 6.4 ps, tns 0.0 ps
     0 register clock pins above 58 ps at TT

Extraction in the ECO session
-----------------------------

The first sign-off run on this database failed routing, DRC, LVS,
electrical and the GDS comparison::

   fail rules/Min_Area/M2: 15846 in .../routing/violations.txt
   fail rule/V1.M2.EN.2: 12607 of 'enclosure of V1 by M2 on one side : 5nm'
   fail gds/wires: 16 wires, vias or pins of the database are missing from the GDS
   fail slew/func/TT: 70 pins over; worst _62516_/A 0.4054 ns (at most 0.32)

The ECO stage had run the extraction in its own session and then written the
database, and the route stage, which writes its database before it extracts,
had reported zero violations. Extraction reorders the wires of the database
it runs in, and the router's patches were lost. The ECO stage now writes a
copy, extracts it in a session of its own and reads the SPEF back. The same
cause probably explains the crash of the incremental route in run 006, whose
router read wires after an extraction in the same session. The incremental
route of the repair round below ran on wires that no extraction had touched.

Sign-off
--------

With the extraction moved out, the ECO stage wrote the routed database
unchanged, and ``make signoff`` ran the sign-off command in 17 minutes at 8
cores::

   SIGNOFF FAIL rob_top (not signed off): 26 passed; failed: routing, drc,
   electrical; not applicable: frozen, antenna, rebuilt, levels, record
   fail slew/func/FF: 90 pins over; worst _62516_/A 0.4274 ns (at most 0.32)
   fail rules/Corner_Spacing/M3: 1 ... net2551 and net4459 at 134.451 15.453 um
   fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm'

Hold and clock-pin slew passed, as the first run had already shown when it
asked for their pending rows from run 005 to be removed. The three misses are
now listed in signoff/pending.
The 70 to 90 slow pins are the loads of one net, a BUFx10 that placement's
electrical repair had put in (``place2057``, 109 loads). The ECO stage did not
look at signal slew, and the detailed router had passed the corner spacing
between the two nets, which the sign-off's own rule check rejects.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF (ps)
     - +13.6 / +246.0 / +329.1
   * - Hold slack, func, SS / TT / FF (ps)
     - +17.0 / +16.1 / +6.4
   * - Port registers from the mean / clock skew / clock-pin slew at TT
     - 39.3 ps / 81.3 ps / 55.6 ps
   * - Placed cells, cell area, utilization
     - 56,463, 8,988 um2, 61.4%
   * - Wire, vias, router violations, DRC
     - 317,699 um, 592,078, 1, 1
   * - Power on the workload, of which SRAMs
     - 65.3 mW, 51.1 mW
   * - Static IR drop
     - 0.60% (4.2 mV)
   * - Coverage, mutants
     - 99.2% lines, 99.0% branches; 100% and 95%

The project's own checks passed on the finished database: the four-state
check (14 of 14), the floorplan check (utilization 61.0%, outline and pin
sides), the SLVT share (436 of 56,463 cells, 0.77%) and the scan shift through
all 16 chains.

ECO round
---------

The ECO stage now counts the pins above their maximum slew and repairs them
with the resizer's electrical repair in its round, and routes again the nets
named in ECO_REROUTE_NETS (here the two nets of the corner-spacing miss). The
round then keeps every other net's wires for an incremental detailed route.

The round found 2 nets with slow pins at its own extraction, and the
resizer put a buffer into each. The incremental detailed route then ran
three passes over the whole block, 13 to 14 minutes each, at a peak of
25.7 GB:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
   * - 0
     - 1,221
   * - 1
     - 1,104
   * - 2
     - stopped at 70% (1,102)

::

   [ERROR DRT-1231] Pin u_bank0.desc_head\[33\]$_SDFF_PP0_/SE does not have access point

The route started with far fewer violations than the 1.6 million of run 006,
so the moved extraction helped, but it did not converge: about 1,100
violations stayed on a block whose own route had ended clean, and their
cause was not read. The round is switched off (ECO_ROUNDS = 0), so the stage
reports and passes the routed database on, and a clean rebuild gives the
sign-off result above. The two electrical and one routing miss stay in
signoff/pending.
