009: M8 straps over the rows
============================

The plan puts the power mesh on M8 and M9. Up to run 008 the grid had M9
straps over the whole core and no M8 strap at all. An M8 grid over the ring
SRAMs had been written for turned macros, but the ring SRAMs have been
unturned since commit 13e6f82, so that grid matched no macro and built
nothing, while the Specification and the README still described it. The
floorplan check passed its grid item because the pads of the via stacks lie
on M8.

This run tried three ways of adding M8 straps over the rows to the power
grid stage of run 008's floorplan (``2_floorplan.odb``, same RTL and flow).
Each strap was 0.32 um wide, two in every 20 rows, nine rows apart, so that
one lies over a VSS rail and one over a VDD rail.

Attempts
--------

1. The grid generator with the M8 straps in the core grid. It dropped the
   stack of every rail under or beside an M8 strap, and stopped with
   PDN-0179 on the rails between the SRAMs that were left without a
   connection. Connections from M2 to M8 and from M8 to M9 added nothing,
   because a rail and a strap that run parallel get no via.
2. The same, with M8 obstructions over the SRAMs to keep the straps off
   them. The obstructions also blocked the SRAMs' own stacks, and the grid
   generator stopped with PDN-0233.
3. The grid of run 008, with the M8 straps drawn by a script after the
   stacks, each exactly over a rail of its own net and as long as that rail.
   The 91 straps joined the stacks of their rails, and both nets were
   connected (PSM-0040). A GDS of this stage was checked with
   ``signoff run --only drc -D stage=...``, which ran the deck on 46 of the
   230 windows.

Rule M8.S.8 of the deck asks 1 um of space from any M8 polygon with an edge
of 1 um or more, and M8.S.6 asks 120 nm from an edge of 120 to 500 nm. A
strap over the rows is such a polygon, and the via stacks that feed the rails
at every M9 crossing carry M8 pads on every rail, the nearest 90 nm from the
strap. A strap that keeps 1 um must drop the stacks of the four rails on
either side of it, and those eight rails, about seven rows of cells, are then
unfed along the whole strap, since those stacks are their only way up. Every
M8 strap over the rows therefore breaks both rules or cuts off rails.

.. list-table::
   :header-rows: 1

   * - Deck rule
     - Run 008, full GDS, final
     - Attempt 3, GDS of the power grid stage
   * - M8.S.6 (120 nm)
     - 0
     - 496
   * - M8.S.8 (1 um)
     - 0
     - 996
   * - M8.W.2
     - 5,872
     - 4,868
   * - V7.M8.AUX.2
     - 5,925
     - 5,617

The sign-off command counts M8.S.6 and M8.S.8 among the classes that stock
blocks break, so it did not fail the deck on them, but the design had none
before. The deck item ``gds/cells`` failed, as it must on a stage with no
placed cells.

Outcome
-------

The grid stays as in run 008, with M9 straps only, and the Specification's
section Power grid says why. A full M8 mesh needs M7 straps under it, so that
the rails stack only to M7, and that puts power on a signal layer, which the
requirements reserve for signals. The M8 half of the planned mesh is an open
item in the README with this reason. The unused M8 grid over the ring SRAMs
was removed from the script, and the floorplan check's grid item now looks
at straps of 10 um or more: supply straps only on M8 and M9, and M9 straps of
both nets. It passes on run 008's final database and on attempt 3, and fails
on a planted M7 strap (``strap_on_m7``, a fault of the sign-off
configuration).

A flow run on the grid of attempt 3 was stopped in global routing once the
deck result was read, and its timing was not read.
