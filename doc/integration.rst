Integration
===========

``rob_top`` is delivered as one flat hard block with ten SRAM macros. It sits
between the end-of-column logic of the matrix on its north edge and the data
aggregator and serializers on its south edge, and it passes the fast-OR bus
from the matrix to the self-trigger block. The ports are defined in the
Interface chapter, and the outline, pin edges and port budgets in the
Specification chapter.

Hand-off views
--------------

``make views`` writes the set from the finished database in the folder
``VIEWS_FROM`` into its ``views`` folder, with one OpenROAD session for each
corner of the timing model and for each mode of the constraints. The default
folder is the release build's, ``build/rob_top``. The layout comes with the
database.

.. list-table::
   :header-rows: 1

   * - View
     - File under ``VIEWS_FROM``
     - Corner or mode
     - Made by
   * - layout
     - ``8_final.gds``
     - none
     - ``make finish``, ``flow/stream.py``
   * - abstract
     - ``views/rob_top.lef``
     - none
     - ``make views``, ``flow/abstract.tcl``
   * - netlist
     - ``views/rob_top.v``
     - none
     - ``make views``, ``flow/abstract.tcl``
   * - pin orders
     - ``views/rob_top_north.txt``, ``views/rob_top_south.txt``
     - none
     - ``make views``, ``flow/abstract.tcl``
   * - timing model, late
     - ``views/rob_top_SS.lib``, ``views/rob_top_TT.lib``,
       ``views/rob_top_FF.lib``
     - SS, TT and FF in func
     - ``make views``, ``flow/views.tcl``
   * - timing model, early
     - ``views/rob_top_SS_early.lib``, ``views/rob_top_TT_early.lib``,
       ``views/rob_top_FF_early.lib``
     - SS, TT and FF in func
     - ``make views``, ``flow/views.tcl``
   * - parasitics
     - ``views/rob_top_SS.spef``, ``views/rob_top_TT.spef``,
       ``views/rob_top_FF.spef``
     - SS, TT and FF
     - ``make views``, ``flow/views.tcl``
   * - constraints
     - ``views/rob_top_func.sdc``, ``views/rob_top_shift.sdc``
     - func and shift
     - ``make views``, ``flow/views_sdc.tcl``

The netlist has the scan chains stitched and leaves out fill and tap cells.
The pin-order files list the north and south pins from west to east, each with
the x of its centre in um. The RTL ties ``scan_out`` to 0, and the chains exist
in the layout netlist alone. An equivalence check at the top level holds
``scan_en`` at 0.

The SRAM Liberty exists for the typical corner only, so the constraints derate
its delays by 10% either way and lengthen its own setup and hold checks by
10%. Every figure of the timing model that passes through an SRAM is an
estimate.

Timing model at the top level
-----------------------------

The model of each corner is a pair of Liberty libraries with the same cell,
pins and arcs. The late library serves setup and the early library serves
hold, and the two differ only in their clock to output arcs. OpenSTA reads
them with ``read_liberty -max`` and ``read_liberty -min``, and other timers
take them as the late and early library sets of the corner. The model must
be timed with propagated clocks. With an ideal clock, OpenSTA takes the clock
tree inside the model off its arcs.

The port budgets of the constraints count from the clock arrival at a
reference register near the mean of the block's registers. The model has no
registers, so on the model every budget counts from the clock edge at the
block's pin. To check the budgets on the model alone, the top level adds the
arrival at the reference register to each input delay and takes it off each
output delay, the late arrival for ``-max`` and the early one for ``-min``.

.. list-table:: Clock arrival at the reference registers, rising edge, with the derates (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Early
     - Late
   * - ``clk``
     - SS
     - 273.3
     - 315.7
   * - ``clk``
     - TT
     - 199.6
     - 231.1
   * - ``clk``
     - FF
     - 159.0
     - 183.4
   * - ``axi_clk``
     - SS
     - 287.0
     - 328.0
   * - ``axi_clk``
     - TT
     - 211.6
     - 241.1
   * - ``axi_clk``
     - FF
     - 167.5
     - 190.2

These arrivals are those of release 1.1, the build of run 015, and the
read-back report of each set gives its own.

Limits of the written model
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model that OpenSTA's ``write_timing_model`` gives reads better than the
flat block. The command takes no option beyond the corner and the names
(``-scene``, ``-library_name``, ``-cell_name``), so the following are limits of
the tool:

* The setup and hold checks of the inputs are written without derates or
  on-chip variation, although the session that writes them has the derates of
  the constraints set, and the derates of the top level scale only the
  model's delay arcs. In the build of run 015 the inputs therefore read 12 to
  39 ps better at setup and 12 to 37 ps better at hold.
* Each output has one clock to output delay for each edge, the late one, so
  the hold of the outputs reads 10 to 21 ps better in each group in run 015.
  At a single output whose earliest path is much shorter than its latest, it
  reads up to 273 ps better (``cd_ready[6]`` at SS).
* ``rst_n`` and ``axi_rst_n`` are bounded by ``set_max_delay
  -ignore_clock_latency``. The model folds the clock tree into the setup check
  of these pins, and the bound cannot take it off, so they read better by
  about the insertion delay (167 to 297 ps in run 015).
* Given two arcs of the same type between the same pins, OpenSTA times both
  with the tables of the first, so an early clock to output arc can't be
  given beside the late one in one library.

Margins
~~~~~~~

``make views`` therefore makes the model of each corner in two steps.
``flow/views.tcl`` writes the model as OpenSTA gives it into ``views_model``,
and the read-back below times that model against the flat block of the same
database. Wherever the model reads better, each port takes a margin: the
difference of its port group (corner, check, path and clock), or its own
difference where that is larger, rounded up to 0.1 ps. The margin is placed
as follows:

* on inputs, it is added to the setup or hold tables of the pin in both
  libraries;
* on outputs at setup, it is added to the clock to output arcs of the late
  library;
* on outputs at hold, it is taken off the clock to output arcs of the early
  library.

The top level derates the clock to output arcs, so their margin is divided by
the derate of the constraints (1.05 late, 0.95 early), which the read-back
takes from the worst path of the group timed with and without the derates.
An input that starts no register's worst path in the flat timing is timed
there on its own, so every port has a difference of its own.
The margins are measured again at every ``make views``, and each set carries
those of its own database. A top level that times ``rst_n`` and ``axi_rst_n``
as synchronous inputs sees them pessimistic by their margin.

.. list-table:: Margins of the ports, smallest to largest, release 1.1, the build of run 015 (ps)
   :header-rows: 1

   * - Check
     - Path
     - Clock
     - Ports
     - SS
     - TT
     - FF
   * - setup
     - input to register
     - ``clk``
     - 675
     - 13.5 to 20.9
     - 12.5 to 18.2
     - 11.7 to 16.3
   * - setup
     - input to register
     - ``axi_clk``
     - 34
     - 38.6
     - 27.5 to 29.2
     - 21.4
   * - setup
     - reset to synchronizer
     - none
     - 2
     - 263.5 to 296.6
     - 201.8 to 218.8
     - 166.7 to 173.2
   * - setup
     - register to output
     - ``clk``
     - 281
     - 6.5
     - 1.6
     - 0
   * - setup
     - register to output
     - ``axi_clk``
     - 40
     - 0
     - 0
     - 0
   * - hold
     - input to register
     - ``clk``
     - 675
     - 37.1 to 40.3
     - 23.1 to 26.2
     - 16.6 to 18.7
   * - hold
     - input to register
     - ``axi_clk``
     - 34
     - 21.0 to 26.3
     - 15.6 to 19.1
     - 12.1 to 14.8
   * - hold
     - register to output
     - ``clk``
     - 281
     - 12.8 to 287.1
     - 11.6 to 209.7
     - 10.5 to 166.4
   * - hold
     - register to output
     - ``axi_clk``
     - 40
     - 22.1 to 89.1
     - 15.0 to 63.3
     - 10.8 to 48.2

Read-back
~~~~~~~~~

``make views-readback`` reads the set in ``VIEWS_FROM`` back into OpenSTA and
OpenROAD, one corner for each session, and writes
``views_readback/report.txt`` beside the views. The late and early libraries
are instantiated in a wrapper with the same ports and timed with the func
constraints. The flat block is timed from the ``8_final.odb`` of the same
folder with the SPEF and the func constraints of the same corner. The abstract
is placed in a die of its own size, and every pin must lie on the die edge,
and on the north and south edges at the position that the pin-order files
give.

The target fails on any part that does not run, on any mismatch, on a corner
without its early library, and where the model reads better than the flat
block by more than 1 ps. That limit holds at every corner (SS, TT and FF) and
check (setup and hold), for the worst path of every port group and for every
port on its own. The groups are the paths from inputs to registers and from
registers to outputs, by clock, and the paths from the resets to their
synchronizers.

For the comparison the model's slack is moved by the arrival at the reference
register that the flat timing used, as in the table of reference arrivals
above. The difference is the model's slack less the flat slack, once with the
derates of the constraints and once with no derate on either side. The limit
applies to the first.

The figures below come from release 1.1, the build of run 015 (finished DEF
MD5 020d6bc9...), made into views in its own folder ``build/rob_top``. Run 016
built the same finished DEF from a clean checkout of commit 917e86d; the
figures of its read-back and clock-offset reports that were set against this
chapter's tables (the arrivals, the worst port slacks of the flat block at SS
and the offsets tolerated) are the same. The model as written is the one that
``make views`` measures for its margins, kept in ``views_model``.
``make views`` took about 14 minutes with one session at a time
(``THREADS=6``), and the read-back about 6 minutes on one thread.

The hand-off set of record is release 1.1. The same target on ECO 1's database
of run 011 also passed, but that database failed the equivalence check of its
sign-off and was never released.

.. list-table:: Abstract read back
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 229.986 x 92.880 um, class BLOCK
   * - north edge
     - 656 pins, 192 of them (``fo_in``) on M7 and the rest on M5
   * - south edge
     - 380 pins, 192 of them (``fo_out``) on M7 and the rest on M5
   * - west and east edges
     - 17 and 16 pins on M6
   * - supply pins
     - ``VDD`` and ``VSS`` on M9
   * - pins off the edge or off the pin orders
     - 0

.. list-table:: Worst port slack in func, and the model's slack less the flat slack, release 1.1, the build of run 015 (ps)
   :header-rows: 1

   * - Corner
     - Check
     - Path
     - Clock
     - Flat
     - Model as written
     - Hand-off model
   * - SS
     - setup
     - input to register
     - ``clk``
     - 206.5
     - 13.5
     - -0.0
   * - SS
     - setup
     - input to register
     - ``axi_clk``
     - 592.1
     - 38.6
     - -0.0
   * - SS
     - setup
     - reset to synchronizer
     - none
     - 1031.4
     - 263.4
     - -0.1
   * - SS
     - setup
     - register to output
     - ``clk``
     - 86.3
     - 6.7
     - -0.1
   * - SS
     - setup
     - register to output
     - ``axi_clk``
     - 896.3
     - -6.7
     - -6.7
   * - SS
     - hold
     - input to register
     - ``clk``
     - 44.5
     - 37.1
     - -0.0
   * - SS
     - hold
     - input to register
     - ``axi_clk``
     - 46.5
     - 20.9
     - -0.1
   * - SS
     - hold
     - register to output
     - ``clk``
     - 82.5
     - 12.1
     - -0.0
   * - SS
     - hold
     - register to output
     - ``axi_clk``
     - 85.8
     - 20.9
     - -0.1
   * - TT
     - setup
     - input to register
     - ``clk``
     - 303.2
     - 12.5
     - -0.0
   * - TT
     - setup
     - input to register
     - ``axi_clk``
     - 752.7
     - 27.4
     - -0.1
   * - TT
     - setup
     - reset to synchronizer
     - none
     - 1049.2
     - 201.8
     - -0.0
   * - TT
     - setup
     - register to output
     - ``clk``
     - 240.3
     - 1.6
     - -0.1
   * - TT
     - setup
     - register to output
     - ``axi_clk``
     - 973.9
     - -4.8
     - -4.8
   * - TT
     - hold
     - input to register
     - ``clk``
     - 27.6
     - 23.0
     - -0.1
   * - TT
     - hold
     - input to register
     - ``axi_clk``
     - 30.5
     - 15.5
     - -0.1
   * - TT
     - hold
     - register to output
     - ``clk``
     - 56.3
     - 11.0
     - -0.0
   * - TT
     - hold
     - register to output
     - ``axi_clk``
     - 57.9
     - 14.2
     - -0.1
   * - FF
     - setup
     - input to register
     - ``clk``
     - 354.6
     - 11.7
     - -0.0
   * - FF
     - setup
     - input to register
     - ``axi_clk``
     - 841.1
     - 21.3
     - -0.1
   * - FF
     - setup
     - reset to synchronizer
     - none
     - 1058.0
     - 166.7
     - -0.0
   * - FF
     - setup
     - register to output
     - ``clk``
     - 326.7
     - -0.8
     - -0.8
   * - FF
     - setup
     - register to output
     - ``axi_clk``
     - 1017.1
     - -3.8
     - -3.8
   * - FF
     - hold
     - input to register
     - ``clk``
     - 19.2
     - 16.5
     - -0.1
   * - FF
     - hold
     - input to register
     - ``axi_clk``
     - 18.0
     - 12.0
     - -0.1
   * - FF
     - hold
     - register to output
     - ``clk``
     - 39.8
     - 9.9
     - -0.0
   * - FF
     - hold
     - register to output
     - ``axi_clk``
     - 41.3
     - 10.2
     - -0.1

The hand-off model reads no better than the flat block in any group or at
any port (the largest difference is -0.0 ps), and the report ends with
``views read-back PASS``. Every port was compared, 1,032 at setup and 1,030 at
hold at each corner. The model reads worse by up to 6.7 ps on the outputs of
``axi_clk`` at setup, where the written model was already pessimistic and
keeps a margin of 0. With no derate on either side, its clocked inputs read
11.5 to 38.0 ps worse than the flat block, which is the on-chip variation that
the margins carry.

Release 1.0's own set, one library a corner without margins, was read back
against release 1.0's database of run 010 with ``make views-readback
VIEWS_FROM`` set to a folder that holds it. The target failed with 32
problems: 23 groups and six corner and check pairs with ports that read better
by more than 1 ps, and three corners without an early library::

   model less flat at most 285.8 ps (SS setup in2reg bound), allowed 1.0 ps
   FAIL timing SS setup in2reg axi_clk: the model reads 41.5 ps better than the flat block
   FAIL timing FF hold reg2out clk: the model reads 8.8 ps better than the flat block
   FAIL timing SS hold: 1028 ports read better than the flat block by more than 1.0 ps, cd_ready[7] by 240.0 ps
   FAIL model SS: no early model beside build/rel10/views/rob_top_SS.lib
   views read-back FAIL, problems: 32

These figures are still those of release 1.0's build of run 010 and were not
measured again on run 015's build.

No path runs from an input port to an output port in either view. Where the
run 015 sign-off reports the same path, the flat figures agree with it (86.3
and 326.7 ps output setup at SS and FF, 41.3 ps output hold at FF, 354.6 ps
setup from ``bx_strobe`` at FF).

Of the written model's differences, the part that stays with no derate on
either side was not separated further. In run 015 it is up to 15.3 ps on the
inputs at SS hold (``fo_in[25]``), as worked out from the per-port slacks
that ``make views`` keeps in ``views_model/measured``. The model was written
with an ideal edge at every input and clock pin, while the flat block has the
board driver on each pin, which is the likely cause. The margins cover it,
since they are measured with the derates and the board drivers in place.

Clocks
------

``clk`` and ``axi_clk`` come from one origin outside the block. ``axi_clk``
runs at half the rate of ``clk`` and in phase with it, so each rising edge of
``axi_clk`` reaches the pins with a rising edge of ``clk``. The block times the
paths between the two domains as synchronous within one ``clk`` period. Any
offset left between the roots comes off the setup and hold margins of those
paths. In scan shift both clocks run at 100 MHz.

.. list-table:: Clock insertion delay inside the block, rising edges, release 1.1, the build of run 015 (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Minimum
     - Maximum
     - Mean
     - Model minimum
     - Model maximum
   * - ``clk``
     - SS
     - 244.2
     - 352.8
     - 294.5
     - 242.8
     - 322.2
   * - ``clk``
     - TT
     - 178.4
     - 259.8
     - 215.3
     - 180.6
     - 240.9
   * - ``clk``
     - FF
     - 141.4
     - 207.9
     - 171.2
     - 145.2
     - 194.9
   * - ``axi_clk``
     - SS
     - 281.5
     - 329.5
     - 306.0
     - 293.5
     - 310.5
   * - ``axi_clk``
     - TT
     - 207.8
     - 242.5
     - 225.3
     - 216.7
     - 228.8
   * - ``axi_clk``
     - FF
     - 164.5
     - 191.7
     - 178.1
     - 171.9
     - 181.1

The minimum and maximum are over every clock sink of the flat block of run 015,
with the derates, and the mean is that of the registers, as the port budgets
use it. The model columns are what the top level sees from the Liberty model
with the board driver on the clock pin, from the same read-back. The latest
``clk`` arrival is a register of an ingress FIFO at every corner, and every
SRAM clock pin lies within the range of the registers. The model's range is
narrower because its clock tree carries no derate. Against the registers of
the flat block with no derate it is 1.3 to 14.2 ps early, most at SS on
``clk``. On the mean of the registers, ``axi_clk`` arrives 11.5 ps later than
``clk`` at SS, which the block's own timing of the paths between the domains
includes.

Offset between the clock roots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block times the paths between ``clk`` and ``axi_clk`` with both roots at
the same time. If the root of ``axi_clk`` arrives later than that of ``clk``,
the offset comes off the hold slack of the paths from ``clk`` to ``axi_clk``
and off the setup slack of the paths from ``axi_clk`` to ``clk``. If it
arrives earlier, the offset comes off the setup slack from ``clk`` to
``axi_clk`` and the hold slack from ``axi_clk`` to ``clk``. The offset that
the block tolerates in each direction is the smallest of those slacks, which
already hold the derates and the uncertainty of the constraints (33 ps at
setup, 8 ps at hold).

``make clock-offset OFFSET_RUN=build/signoff/NAME`` gives the tables below for
a sign-off run, from the run's output folder, into
``build/clock_offset/NAME/report.txt``. The sign-off's timing lists only the
worst path of each endpoint, and at many endpoints of these paths that is a
path within one domain, so ``checks/clock_offset.py`` times the paths between
the domains again in OpenSTA, one corner a session at SS and FF. Each session
reads the database, the libraries, the SPEF and the constraints that the run's
timing check named for that corner, and the check fails unless the session's
worst setup and hold slack agree with the run's within 0.5 ps.

.. list-table:: Paths between the domains in func, release 1.1, the build of run 015 (ps)
   :header-rows: 1

   * - Corner
     - Check
     - From
     - To
     - Endpoints
     - Worst slack
   * - SS
     - setup
     - ``clk``
     - ``axi_clk``
     - 32
     - 649.5
   * - SS
     - setup
     - ``axi_clk``
     - ``clk``
     - 23
     - 164.8
   * - SS
     - hold
     - ``clk``
     - ``axi_clk``
     - 32
     - 56.3
   * - SS
     - hold
     - ``axi_clk``
     - ``clk``
     - 23
     - 118.4
   * - FF
     - setup
     - ``clk``
     - ``axi_clk``
     - 32
     - 841.3
   * - FF
     - setup
     - ``axi_clk``
     - ``clk``
     - 23
     - 591.2
   * - FF
     - hold
     - ``clk``
     - ``axi_clk``
     - 32
     - 20.0
   * - FF
     - hold
     - ``axi_clk``
     - ``clk``
     - 23
     - 50.9

.. list-table:: Offset between the roots tolerated, release 1.1, the build of run 015 (ps)
   :header-rows: 1

   * - Root of ``axi_clk``
     - SS
     - FF
     - Limited by
   * - later than ``clk``
     - 56.3
     - 20.0
     - hold from ``clk`` to ``axi_clk``
   * - earlier than ``clk``
     - 118.4
     - 50.9
     - hold from ``axi_clk`` to ``clk``

Run 015 was made from the routed database of run 014, whose hold repair gave
these paths 16 ps of hold margin over the 8 ps of the constraints
(``CROSSING_HOLD_MARGIN``).

The worst paths from ``clk`` to ``axi_clk`` end at the read data register of
the AXI4-Lite slave (``s_axi_rdata``), and the worst hold path at both corners
starts at the counter bit ``parity_errors[7]``. The top level must therefore
deliver the root of ``axi_clk`` no more than 20.0 ps after and no more than
50.9 ps before that of ``clk`` at FF, and within 56.3 ps and 118.4 ps at SS.
TT was not timed.

Resets and crossing synchronization
-----------------------------------

``rst_n`` and ``axi_rst_n`` are active low and may be asserted and released at
any time and in any order, each alone, because each passes a two-stage
synchronizer inside the block. Their edge-by-edge behaviour is given in the
Interface chapter. A frame that is being sent when ``rst_n`` falls is cut
without a trailer, so the aggregator must discard a partial frame whenever the
clk domain of the block is reset.

After every reset of the clk domain the block is unsynchronized. It holds
``cd_ready`` low, ignores triggers and does not count crossings until the first
``bx_strobe`` with ``bx_sync``. The top level must send that strobe at the
crossing that the matrix numbers 0, so that the tags of the hits match the
count of the block. Sending ``bx_sync`` at every wrap of the matrix count is
harmless. A ``bx_sync`` at any other strobe flushes the store and counts a
sync error. A stored link or ring word that fails its parity flushes the
store at the next wrap of the count, and is counted in ``PARITY_ERRORS`` only.
The aggregator sees a truncated frame at that wrap if a frame is being sent.

A reset of the axi_clk domain returns ``LATENCY``, ``WINDOW`` and
``PARITY_INJECT`` to their defaults, which take effect at the next strobe. The
control software must write the configuration again after such a reset.

Configuration changes
---------------------

``LATENCY`` and ``WINDOW`` take effect at the next strobe. A trigger sampled
in the settling time of a change of the effective latency, from the write to
a few edges after the strobe that takes the value, takes the slow path of the
readout and misses the latency limits (see the Interface chapter, section
Triggers). The control software should change the latency outside data
taking, or accept slower frames for the rest of that crossing interval. A
write that leaves the effective latency unchanged has no such effect.

Frame stream
------------

While ``fr_ready`` stays high a frame leaves without gaps, but ``fr_valid``
falls between frames. A frame that waited in the queue follows the one before
it after several idle cycles (see the Interface chapter, section Triggers). A
frame held by ``fr_ready`` past the forced age of a crossing that it selects
loses the unsent hits of that crossing and ends truncated, and if it was cut
after its header it may pause once for each dropped hit (see the Interface
chapter, section Expiry).

Fast-OR path
------------

``fo_out`` is ``fo_in`` delayed by two ``clk`` cycles, with no reset, also
while either reset is asserted. The self-trigger block counts these two cycles
in its latency. Both stages are scan flip-flops, so ``fo_out`` carries chain
data while ``scan_en`` is high. Bit *i* of ``fo_out`` lies directly below bit
*i* of ``fo_in``, and the top level routes each bit straight on from there.

Pins and keep-outs
------------------

The north edge carries the column drains and ``fo_in`` in port order from
west to east. The south edge carries ``fo_out`` under ``fo_in`` and, at its
centre, the frame stream, trigger, crossing strobe, AXI4-Lite, clock and reset
pins. ``scan_en`` and ``scan_in`` are on the west edge and ``scan_out`` on the
east edge. The fast-OR pins are on M7, the other north and south pins on M5,
and the west and east pins on M6. The pin-order files give the position of
every north and south pin.

The abstract obstructs M1 to M9 over the whole outline. The top level must
not route signals over the block on M1 to M7, which carry the block's own
routing, and must place nothing inside the outline. Its M8 and M9 are reserved
for the block's grid (see `Static IR drop`_). Each pin is reached from outside
the outline on its own layer.

Drivers, loads and port timing
------------------------------

Every input is timed with a ``BUFx2_ASAP7_75t_R`` driving the pin, and every
output into a load of 4 fF. An input driven more weakly, or an output that sees
more than 4 fF of pin and wire, needs a buffer at the top level next to the
pin. The top level must deliver each input and take each output within the
input and output delays of the port budgets in the Specification chapter.

``fr_ready`` is the one clk-domain input without a boundary register. It
drives the load enables of the output register and skid buffer directly, so
the aggregator should drive it straight from a register.

Static IR drop
--------------

The block's supply pins are its M9 straps, 0.32 um wide, with one strap of
each net (``VDD``, ``VSS``) in every 5.4 um across the whole core. The top
level must join every strap. M8 inside the block carries only the pads of the
via stacks under the straps.

The limit of 3% per rail applies from the chip supply to every cell. The drop
of the top-level grid and the drop inside the block add, so the limit is shared
between the two levels. The block is analysed as fed over its straps at the
typical corner (0.7 V), with the activity of the workload run, and its drop is
its share. In run 015 the block drew 65.6 mW in the workload run and its share
is 0.60% of the 3%. The top level must hold the drop of its own grid, up to the
straps, within the rest. The SRAM figures, 2.5 mW for each SRAM in the drop and
the SRAM part of the workload power, come from typical-only views and are
estimates.

.. list-table:: Static drop inside the block (run 015, sign-off of commit a2d4611, 65.6 mW)
   :header-rows: 1

   * - Rail
     - Worst drop (mV)
     - Share of the supply (%)
   * - VDD
     - 4.09
     - 0.58
   * - VSS
     - 4.17
     - 0.60
