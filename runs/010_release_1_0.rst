010: fixed outline and release 1.0
==================================

The sign-off limits gained a goal on the die area, at most 21,400 um2, the
outline that 52% starting utilization gave at the RTL freeze. The floorplan
had computed its core from the synthesized area on every run, so a later RTL
change would have moved it. Commit e12e441 fixes the core in the flow's
settings at run 008's 227.826 x 90.720 um (CORE_WIDTH and CORE_HEIGHT), and
utilization and aspect now only report.

Two clean rebuilds ran with ``make signoff`` from a fresh clone and an empty
build folder, threads pinned (THREADS 6, ROUTE_THREADS 8). The first was at
commit e12e441. The second is release 1.0, at commit d471fbb, which also
carries the views of both modes' constraints, the read-back of the views, the
smaller pictures and the bench changes of this run's verification work. The
RTL is that of run 008 (commit 0b87298), and the flow is unchanged up to the
views.

Result
------

Both rebuilds gave the same floorplan log, the same detailed-route violation
sequence (17,813, 2,279, 1,511, 66, 1, 1, 0) and the same finished DEF as run
008 (MD5 71fcba35...). The ECO stage reported::

   routed, eco round 0
     SS max worst slack 15.2 ps, tns 0.0 ps
     SS min worst slack 20.2 ps, tns 0.0 ps
     TT min worst slack 16.1 ps, tns 0.0 ps
     FF min worst slack 5.5 ps, tns 0.0 ps
     0 pins above their maximum slew at SS, TT or FF
     0 register clock pins above 58 ps at TT

``make signoff`` of commit d471fbb (run 010, release build)::

   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  faults       5 of 5 items passed
   SIGNOFF PASS rob_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   goals die_area_um2 21361 (at most 21400)
   slack setup/func/SS 0.015207 ns, u_ring.g_slot[0].tag[1]$_DFF_P_/QN to u_ring.u_ram01.u_ram/wd_in[4]
   slack hold/func/FF 0.005468 ns, hits_dropped[16]$_SDFFE_PN0P_/QN to s_axi_rdata[16]$_SDFF_PN0_/D
   ir drop/VSS 0.60486 %, 4.23 mV at u_bank1.u_half1.u_ram
   power total 65.34 mW on the run test=workload, mode func, corner TT

The project's own checks passed on the finished database: four-state reset
14 of 14, floorplan 32 of 32, SLVT share 0.77%, and scan shift through all
16 chains (18 of 18). ``make views-readback`` passed (``views read-back
PASS``), with the figures given in the Integration chapter. The record
figures written to runs/signoff.csv were the same as those of run 008, so the
file did not change. ``make pictures`` on this build gave the same pictures
as those committed from run 008's databases.

The rebuild at e12e441 gave SIGNOFF PASS with 28 checks passed. Its lock
check did not apply, because no lock folder stood beside that clone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 010 (d471fbb)
   * - Die area (um2), goal at most 21,400
     - 21,361, not a goal
     - 21,361
   * - SS setup / FF hold (ps)
     - +15.2 / +5.5
     - +15.2 / +5.5
   * - Clock-pin slew at TT (ps)
     - 56.0
     - 56.0
   * - Static drop VDD / VSS (%)
     - 0.59 / 0.60
     - 0.59 / 0.60
   * - Power on the workload (mW)
     - 65.343 (at 63a507a)
     - 65.343
   * - Bench runs passed, mutants caught (all, control)
     - 16 of 16, 100% and 95%
     - 16 of 16, 100% and 95%
   * - Coverage of lines and branches
     - 99.2% and 99.0% (at f4c83bb)
     - 99.25% and 98.95%

Release run
-----------

``signoff run signoff/rob_top.toml --release --out build/signoff/release -j 8``
on the same build printed::

   PASS  record       20 of 20 items passed
   SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, levels

What is open
------------

The release is not signed off on the project's own rows of signoff/pending,
which the sign-off command does not measure: the bank intake of review
finding R23, the M8 half of the planned power mesh, mutant 94 with its
undecided formal check, the parts of the testbench allowance behind a cut
that no run builds, and the empty crossing before a latency raise. The
``latency-writeback`` probe target was added after the release commit and
fails on the RTL (F9 and F10 of the design review), so those rows are open
as well. CI (``make ci``) passed on commit d471fbb from a clean clone with an
empty HOME in 27 min 50 s, and on commit c23a272, with the probe test
added, in 33 min 57 s.
