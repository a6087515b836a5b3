006: routed database of the R22 change and a first ECO trial
============================================================

The run took the RTL of commit bab2504 (the R22 change to the hit store) from
synthesis to the routed database with the flow of commit 3d83f99, at 6
threads up to the clock tree and 12 in routing. It was then used to try the
ECO stage on the routed database, whose first version is described below. The
SRAM view is typical only, so every timing figure is an estimate.

Placement and routing
---------------------

Synthesis gave 49,584 cells. Placement left 48,575 cells, 8,023 um\ :sup:`2`
of cell area (56.7% utilization) and +8.8 ps of setup slack at SS with ideal
clocks. The stages gave the same figures as an earlier start of this RTL that
was cut off in detailed routing:

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - Clock tree, after repair
     - Global route, after repair
     - Detailed route, extracted
   * - SS setup
     - -0.6
     - +0.2
     - +9.7
   * - SS hold
     - +5.1
     - +24.1
     - +15.9
   * - FF hold
     - -3.7
     - +10.0
     - -1.3

Detailed routing reached zero violations in seven passes and 53 minutes at
12 threads (17,403, 2,195, 1,307, 38, 4, 4 and 0 violations after the
passes), with a peak of 22.7 GB, 580,548 vias and 413,033 um of global-route
wire.

The hold misses after extraction are two axi_clk paths from a status counter
to the read-data register (``frames_truncated[30]`` to ``s_axi_rdata[30]``,
-1.3 ps at FF). Global route repairs hold with 10 ps of margin, and extraction
took 11.3 ps from these paths, as it took 14.6 ps from the worst path of run
005.

Clock-pin slew
--------------

The first round of the ECO stage found 86 register clock pins above 50 ps at
TT::

   u_bank0.u_half0.u_ram/clk 64.65
   u_bank0.s2_slot[3]$_DFFE_PP_/CLK 61.99
   u_bank0.s2_slot[2]$_DFFE_PP_/CLK 61.9
   u_bank1.land_half$_DFF_P_/CLK 61.79

The worst is an SRAM clock pin, which the tree stage had joined to the
nearest leaf, a BUFx12 already driving about 30 flip-flops. Its drivers were
all leaf buffers, six of them, each with 31 sinks. The SRAM also had the
latest clk arrival of the design at SS (376.8 ps against a mean near 300 ps).

ECO trial
---------

The first version of the ECO stage repaired hold on the extracted parasitics
(5 delay cells), split each slow leaf in two by a twin buffer on the same
input net (6 leaves, 10 to 18 of their 31 registers moved to the twin),
legalized only the new cells, destroyed the wires of the 52 nets that these
edits touched, and ran global route incrementally and then the detailed
router on the routed database. The router read every net's guide, assigned
tracks for all of them, and reported 1.6 million violations after its first
pass::

   Completing 100% with 1628808 violations.
   Error: checkConnectivity break, net _00000_
   Segmentation fault

with 7,899 nets listed as not connected before the crash. The cause was not
found. The stage now routes every signal net again from its guides when it
has anything to repair, and sets the routing layers before the incremental
global route, which the trial left out.

Changes for the next run
------------------------

The next run (007) takes the two misses at their source instead of relying on
the ECO stage: each SRAM gets a clock buffer of its own beside its nearest
leaf buffer, leaves are clustered at 20 sinks within 30 um (30 within 40
before), and hold is repaired with 16 ps of margin at the clock tree and at
global route (10 before). The ECO stage stays in the flow for what remains.
