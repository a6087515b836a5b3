005: frozen netlist through the clock tree and routing
======================================================

The run took the frozen RTL (commit b81f464) from synthesis to the routed
database at the flow of commit f968919. Stages up to the clock tree ran at 6
threads and routing at 12, beside other jobs. The SRAM view is typical only,
so every timing figure is an estimate.

Placement
---------

48,875 placed cells, 8,006 um\ :sup:`2` of cell area, 56.6% utilization,
worst setup slack +19.9 ps and hold +8.5 ps at SS with ideal clocks, and an
estimated static drop of 1.44% on VDD and 1.60% on VSS.

Port registers and the clock tree
---------------------------------

Sign-off holds each register on a port path to within 5% of the period of the
mean clock arrival of all registers (54 ps for clk). Run 004 left clk port
registers up to 66 ps early, because they sit on ungated leaves near the
edges, while the later groups behind clock gates set the mean. The tree stage
now adds a BUFx4 ahead of the clock pins of the early port registers of each
leaf, in rounds, until each lies within 20 ps of the mean at SS. Four versions
were tried, each from the same placement:

.. list-table::
   :header-rows: 1

   * - Version
     - clk port registers at SS (ps)
     - axi_clk port registers at SS (ps)
     - Hold buffers
     - Outcome
   * - both clocks, 20 ps, before the repairs
     - -21.9 to +16.3
     - -112.8 to -21.5
     - 3,798
     - the axi_clk mean moved 28 ps with its port registers, and left the
       register-file clock gates beyond 5% of that period
   * - both clocks, 35 ps, before the repairs (none that early then)
     - -53.9 to +4.5
     - -85.5 to -20.5
     - 3,777
     - the hold buffer count comes from the netlist, not from the delay
       buffers
   * - clk only, 20 ps, before the repairs
     - -55.4 to +23.7
     - -85.5 to -20.5
     - 3,760
     - the repairs and their legalization moved gated branches by up to
       30 ps after the balancing
   * - clk only, 20 ps, before and again after the repairs
     - -20.5 to +15.2
     - -87.8 to -19.8
     - 3,760
     - kept

The second pass found 31 port registers early after the repairs and none
after three rounds. The axi_clk register-file clock gates stay 85 to 88 ps
early, inside 5% of the 2.174 ns period. After the repairs the tree stage
left setup at +0.1 ps at SS and hold at -11.0 ps at SS and -16.8 ps at FF on a
few paths into the delayed registers, which the route stage repairs.

Routing
-------

Repair at global route took SS setup from -39.8 ps to +0.4 ps, with hold
+19.6 ps at SS and +10.0 ps at FF and 418,458 um of wire, with no overflow.
Detailed routing at 12 threads reached zero violations in seven passes and
1 h 44 min, with a peak of 23 GB:

.. list-table::
   :header-rows: 1

   * - Pass
     - Time (min)
     - Violations after it
   * - 0
     - 28
     - 18,275
   * - 1
     - 33
     - 2,019
   * - 2
     - 25
     - 1,435
   * - 3
     - 15
     - 47
   * - 4 to 6
     - 2
     - 0

The stage then stopped in fill::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0180] Post processing.
   [ERROR DPL-0050] No fillers found for SLVTN.
   Error: route.tcl, 75 DPL-0050

The repairs had placed SLVT cells, and only the LVT fillers were offered. The
routed database had not been written, so the routing was lost. Fill now takes
the LVT and SLVT fillers (a trial on the global-route database placed 235,833
of them), the global route is a stage of its own, and the detailed route is
written before fill. Detailed routing was started again from the saved global
route at the flow of commit 3d83f99. It gave the same passes, again zero
violations in 1 h 44 min, and fill placed 235,833 fillers.

Extracted timing
----------------

The route stage extracts the routed database with the platform's rules and
times it at SS and FF:

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - Global route, after repair
     - Detailed route, extracted
   * - SS setup
     - +0.4
     - +13.8
   * - SS hold
     - +19.6
     - +6.0
   * - FF hold
     - +10.0
     - -4.6

The one hold miss is an input path of the fast-OR pipeline::

   Startpoint: fo_in[153] (input port clocked by clk)
   Endpoint: u_fastor.stage1[153]$_DFF_P_
   Corner: FF
            -4.6   slack (VIOLATED)

Its register is one of the port registers whose clock the tree stage delayed
to bring it near the clk mean, so its input hold budget shrank by that delay.
The route stage repairs hold only at global route, so the miss is left for an
ECO on the routed database. After routing, the clk port registers lie within
-24.1 to +16.9 ps of the mean at SS, and the axi_clk ones within -86.7 to
-19.4 ps.

Sign-off
--------

``make -j3 signoff`` then built the finished database, the GDS and the views,
ran ``signoff run signoff/rob_top.toml --record`` in both modes and the
project's own checks on the finished database, in a clean checkout of commit
3d83f99 whose build folder held the stages above (each stage's stamp matched).
The command took 30 minutes at 8 cores::

   SIGNOFF FAIL rob_top (not signed off): 26 passed; failed: slack, clocks;
   not applicable: lock, frozen, antenna, rebuilt, levels, record
   fail hold/func/FF: -0.004582 ns (at least 0), u_bank1.hit_word[34]$_DFFE_PP_/QN
     to u_bank1.u_half1.u_ram/wd_in[34]; 1 of 24122 endpoints miss
   fail slew/func/TT: 75.641 ps (at most 60), u_bank0.s2_slot[4]$_DFFE_PP_/CLK;
     23 of 11646 pins over

Lock is not applicable in that checkout because it has no lock folder beside
it; the lock check passes in the project's own checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF (ps)
     - +13.8 / +252.2 / +344.2
   * - Hold slack, func, SS / TT / FF (ps)
     - +5.5 / +4.2 / -4.6
   * - clk port registers from the mean (limit 54.35 ps)
     - 40.6 ps at SS
   * - axi_clk port registers from the mean (limit 108.7 ps)
     - 5.2 ps at SS
   * - Clock skew / worst clock-pin slew at TT
     - 78.2 ps / 75.6 ps (limit 60)
   * - Placed cells, cell area, utilization
     - 54,578, 8,733 um2, 60.2%
   * - Wire, vias, router violations, DRC
     - 318,676 um, 581,969, 0, 0
   * - Power on the workload, of which SRAMs
     - 64.5 mW, 51.1 mW
   * - Static IR drop
     - 0.60% (4.2 mV)
   * - Coverage, mutants
     - 99.2% lines, 98.9% branches; 100% and 95%

Both misses stand in signoff/pending. The hold path ends on an SRAM data input,
which needs 50 ps of hold, and held +10.0 ps at FF with the wire estimates of
global route. The flow's own extraction reported the fast-OR input path above
at the same 4.6 ps, and the sign-off command names this one; neither was read
further. The slew miss is at the end of a gated branch. Both call for an ECO
stage on the routed database (delay cells on the hold paths and a stronger
driver on the slow branch, then an incremental route), which is not written
yet.

The project's own checks all passed on the finished database: the four-state
check (14 of 14), the floorplan check, the SLVT share (0.70%) and the scan
shift through all 16 chains (18 of 18).
