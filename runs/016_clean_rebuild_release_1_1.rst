016: make signoff from a clean checkout, release 1.1
=====================================================

A clean clone of commit 917e86d, with an empty build folder and an empty HOME,
ran ``make signoff`` from start to end at the default thread counts (THREADS
6, ROUTE_THREADS 8): every stage from synthesis to GDS with the ECO round,
``signoff run signoff/rob_top.toml --record``, the project's own checks on the
finished database, the views with their read-back and the offset between the
clock roots. The flow's inputs (RTL, constraints, flow scripts and sign-off
configuration) are those of commit 336dd1c, release 1.1; the commits between
change documents, run records and comments of the reference model, and take
the clock-offset row out of the pending list. The target exited 0 after
3 h 31 min.

Stages
------

The stages' databases were hashed (SHA-256) as they were written:

=================  ===========  ====================
Database           Written at   SHA-256
=================  ===========  ====================
5_3_place.odb      0:10         b1d001bef08c6418...
6_cts.odb          0:16         496b9b3b8e889920...
7_route.odb        1:30         97432aa51262a84f...
7_3_eco.odb        2:44         f13b01203f6db215...
8_final.odb        2:46         f13b01203f6db215...
8_final.def        2:46         75bcf720d3697fc0...
=================  ===========  ====================

The times are hours and minutes after the start of the run. The routed
database equals run 014's, and the ECO database, the finished database and the
finished DEF (MD5 020d6bc9..., as the Integration chapter gives for run 015)
equal run 015's byte for byte, so the run built release 1.1's database of
record again. The GDS is written anew from that database and carries its time
of writing, so its hash was not compared.

Detailed routing went from 17,708 violations after its first pass to 0, and
the routing stage took 71 minutes. The ECO round found what run 015's found
(one slew buffer, one cell swapped to SLVT for setup with a 5 ps margin, one
hold buffer)::

   eco: round 0, 3 cells new, moved or resized, 6 nets routed again

Routing the whole block again from its guides went 17,965, 2,241, 1,347, 24,
2, 2, 1 and 0 violations, and the ECO stage took 74 minutes. Run 015's record
gives a different sequence (11,118 to 0 in 118 minutes) for the same finished
database; its log is not kept, so that sequence was not checked again.

Sign-off
--------

``signoff run signoff/rob_top.toml --out build/signoff/rob_top -j 8
--record``, inside ``make signoff``::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rob_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The clone stood in a folder with no locked limits file beside it, so the
command took the lock item as not applicable and compared nothing.
``signoff run signoff/rob_top.toml --only lock`` on a checkout of the same
sign-off files with the limits beside it printed ``PASS  lock  2 of 2 items
passed``, and the release run below ran it as well. The runs/signoff.csv that
``--record`` wrote equals the committed one.

Setup +5.0 ps at SS (TT +233.6, FF +339.4), hold +29.9, +20.5 and +11.7 ps at
SS, TT and FF, no signal pin over its slew limit (worst 288.1 ps at FF),
clock-pin slew 36.8 ps at TT, port registers within 34.6 ps of the mean clock
arrival at SS (limit 54.35 ps), 46,207 logic cells by the size check, worst
static drop 4.17 mV (0.60%) on VSS, 65.56 mW on the workload, 0 router and
deck violations, LVS clean, bench 16 of 16, gatesim 24 of 24, coverage 99.482%
of lines and 99.18% of branches, mutants 30 of 30 and 19 of 20 in control
(mutant 94 survives). The rtl check left 4 of 36,396 compare points to 20,000
random cycles. Each of these figures equals run 015's.

Own checks, views and clock roots
---------------------------------

On the finished database: four-state reset 14 of 14, floorplan 32 of 32, SLVT
share 0.71% (405 of 56,704 cells) and scan shift 18 of 18 (11,770 scan flops
in 16 chains). ``make views`` and ``make views-readback`` printed ``views
read-back PASS``: the model less the flat block is -0.0 ps or less at every
corner, check and port. ``make clock-offset``::

   axi_clk  corner tolerated  limited by
   later    SS          56.3  hold clk to axi_clk
   later    FF          20.0  hold clk to axi_clk
   earlier  SS         118.4  hold axi_clk to clk
   earlier  FF          50.9  hold axi_clk to clk

Release run
-----------

With the limits file beside the clone, ``signoff run signoff/rob_top.toml
--release --out build/signoff/release -j 8`` on the same build, at commit
917e86d with the runs/signoff.csv that ``--record`` wrote, printed::

   PASS  lock         2 of 2 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, levels

It took 40 minutes.
