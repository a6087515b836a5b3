011: ECO 1 on the release 1.0 database
======================================

ECO 1 puts the F9 fix of the sequencer (the ``jump`` term in mode TRACK,
``eco/rtl.patch``) into the finished database of release 1.0 without a
rebuild. ``make eco1`` synthesizes the patched copy with the frozen synthesis
script, finds the registers whose next-state function changed, copies their
new fan-in cones into ``build/rob_top/8_final.odb``, adds delay cells on the
paths between the clock domains, and routes the touched nets again. The
result is written to ``build/eco1``.

Changed registers
-----------------

Both netlists were cut at every register, clock gate and SRAM and simulated
on 16,384 random vectors. Of 13,033 compared functions, 14 differed, all in
the sequencer: ``base[7:0]``, ``base_moved``, ``pending[3]``, ``pending[4]``,
``ready[0]``, ``ready[1]`` and ``ready[4]``. A net of the new netlist whose
values match a net that the database still holds is taken from the database,
so only 80 gates were copied (18 to 25 for each register). The sweep then
removed 58 gates of the old cones, which nothing else read.

Hold between the clock domains
------------------------------

Release 1.0 held +5.5 ps at FF on ``hits_dropped[16]`` to
``s_axi_rdata[16]``. With a margin of 15 ps on every path between ``clk``
and ``axi_clk`` at FF and SS, 25 capture pins of ``s_axi_rdata`` got one
HB1xp67 cell each.

Placement and routing
---------------------

The new cells were placed beside their connections with every other cell
locked, and no cell of the release moved. 229 nets lost their wires: the nets
of the new and removed cells and of the delay cells, and one scan enable
branch (``net4471``). Detailed routing at 8 threads then stopped 40% into its
first pass on::

   [ERROR DRT-1231] Pin u_matcher.entry_count\[11\]$_DFF_P_/SE does not have access point
       Completing 40% with 565 violations.

The same pin failed on a run at 4 threads in which ``net4471`` kept its wires,
and again in a second detailed route in the same session. The register is not
touched by the fix, and a placement of the new cells, repeated with and
without a free site beside each, put none of them in its row or the rows
beside it within 4.5 um of it. The cause was not found. Two ways remain
untried: recomputing the pin access of every cell before the detailed route,
or taking the wires off every signal net and routing them again from their
guides, as the release's own ECO stage does with ``ECO_REROUTE_ALL``.

What is open
------------

No ECO database has been written yet, so extraction, the timing after the
ECO, the GDS, the picture and the sign-off of ``signoff/rob_top_eco1.toml``
were not run. The goals in that file are bounds set before the run: 80 cone
cells and 25 delay cells for ``cells_added`` (at most 120), the old cones for
``cells_removed`` (at most 80), no moved cell, and the 303 pin connections of
the cone cells plus two nets for each delay cell for ``nets_rerouted`` (at
most 360). The ``except`` list of the frozen table is empty until the check
has printed the names of the 58 removed gates. No cell was resized, because
the timing of the new cones was never read on an extracted layout.

A metal-only change would have needed about 80 spare gates of the kinds in
``build/eco1/reports/eco1_added.txt`` (mostly AO21, OA211, NAND2 and XNOR2)
near the sequencer, and 25 spare delay cells beside the read data registers,
placed and tied off before the release was routed. The block has none.
