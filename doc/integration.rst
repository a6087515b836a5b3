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

``make views`` writes the set from the finished database into
``build/rob_top/views``, with one OpenROAD session for each corner of the
timing model and for each mode of the constraints. The layout comes from
``make finish``.

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/rob_top``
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
   * - timing model
     - ``views/rob_top_SS.lib``, ``views/rob_top_TT.lib``,
       ``views/rob_top_FF.lib``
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

The SRAM Liberty exists for the typical corner only and is derated by 10%, so
every figure of the timing model that passes through an SRAM is an estimate.

Timing model at the top level
-----------------------------

The port budgets of the constraints count from the mean clock arrival of the
block's registers, through a reference register near the mean. The model has
no registers, so on the model every budget counts from the clock edge at the
block's pin. The top level must add the insertion delay of the block (the mean
in `Clocks`_) to each input delay and take it off each output delay.

The model must be timed with propagated clocks. With an ideal clock, OpenSTA
takes the clock tree inside the model off its arcs.

Three limits of the model were found by the read-back below:

* Its setup and hold checks on the inputs carry no on-chip variation, and the
  derates of the top level scale only its clock to output arcs. The inputs
  therefore read up to 42 ps better than on the flat block.
* It holds one clock to output delay for each output and edge, the late one,
  so the hold of the outputs reads about 9 to 21 ps better than on the flat block.
* ``rst_n`` and ``axi_rst_n`` are bounded by ``set_max_delay
  -ignore_clock_latency``. The model folds the clock tree into the setup check
  of these pins, and the bound cannot take it off, so they read better by
  about the insertion delay. The flat figure (more than 1 ns of slack) holds.

Read-back
~~~~~~~~~

``make views-readback`` reads the set back into OpenSTA and OpenROAD, one
corner for each session, and writes ``build/views_readback/report.txt``. It
fails on any part that does not run and on any mismatch. The Liberty model is
instantiated in a wrapper with the same ports and timed with the func
constraints. The flat block is timed from ``8_final.odb`` with the SPEF and
the func constraints of the same corner. The abstract is placed in a die of its
own size, and every pin must lie on the die edge, and on the north and south
edges at the position that the pin-order files give.

The figures below come from run 010, the release build of commit d471fbb,
whose ``make signoff`` ends with this read-back. They are the same as those
of run 008's database read back at commit 6f71326, since the two finished
databases are the same. The target takes 3 to 4 minutes on one thread.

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

For the comparison the model's slack is moved by the arrival at the reference
register that the flat timing used. That arrival is the late one for setup
and the early one for hold, for example 328.5 ps and 283.2 ps for ``clk`` at
SS. The difference is the model's slack less the flat slack, once with the
derates of the constraints and once with no derate on either side.

.. list-table:: Worst port slack in func, run 010 (ps)
   :header-rows: 1

   * - Check
     - Path
     - Clock
     - Flat
     - Model
     - Difference
     - Without derates
   * - SS setup
     - input to register
     - ``clk``
     - 147.1
     - 171.9
     - 24.8
     - -11.6
   * - SS setup
     - input to register
     - ``axi_clk``
     - 556.4
     - 597.9
     - 41.5
     - 0.9
   * - SS setup
     - register to output
     - ``clk``
     - 99.0
     - 105.8
     - 6.8
     - 6.5
   * - SS setup
     - register to output
     - ``axi_clk``
     - 905.0
     - 898.3
     - -6.7
     - -6.4
   * - SS setup
     - reset to synchronizer
     - none
     - 1038.4
     - 1324.2
     - 285.8
     - 284.7
   * - FF setup
     - input to register
     - ``clk``
     - 352.7
     - 365.8
     - 13.2
     - -2.6
   * - FF setup
     - input to register
     - ``axi_clk``
     - 824.5
     - 847.2
     - 22.7
     - 0.1
   * - FF setup
     - register to output
     - ``clk``
     - 331.8
     - 331.1
     - -0.7
     - -0.6
   * - FF setup
     - register to output
     - ``axi_clk``
     - 1021.5
     - 1017.8
     - -3.8
     - -3.6
   * - FF setup
     - reset to synchronizer
     - none
     - 1060.9
     - 1239.8
     - 178.9
     - 178.3
   * - FF hold
     - input to register
     - ``clk``
     - 14.6
     - 30.3
     - 15.7
     - 3.9
   * - FF hold
     - input to register
     - ``axi_clk``
     - 15.9
     - 28.1
     - 12.2
     - 0.5
   * - FF hold
     - register to output
     - ``clk``
     - 46.5
     - 55.3
     - 8.8
     - 9.3
   * - FF hold
     - register to output
     - ``axi_clk``
     - 42.4
     - 52.6
     - 10.2
     - 10.7

No path runs from an input port to an output port in either view. Where the
run 010 sign-off reports the same path, the flat figures agree with it (99.0
and 331.8 ps output setup at SS and FF, 42.4 ps output hold at FF, 352.7 ps
setup from ``bx_sync`` at FF). The report also holds TT and the hold at SS.

The differences over 1 ps have these causes:

* On the inputs, the part that goes when the derates are removed (12 to 41
  ps) is the missing on-chip variation of the model's checks.
* On the outputs at hold, the model uses the late clock to output delay.
* On the resets, the clock tree is folded into the model's checks.
* The rest, up to 14.1 ps at SS, was not separated further. The model was
  written with an ideal edge at every input and clock pin, while the flat
  block has the board driver on each pin, which is the likely cause.

Clocks
------

``clk`` and ``axi_clk`` come from one origin outside the block. ``axi_clk``
runs at half the rate of ``clk`` and in phase with it, so each rising edge of
``axi_clk`` reaches the pins with a rising edge of ``clk``. The block times the
paths between the two domains as synchronous within one ``clk`` period. Any
offset left between the roots comes off the setup and hold margins of those
paths. In scan shift both clocks run at 100 MHz.

.. list-table:: Clock insertion delay inside the block, rising edges (ps)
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
     - 374.1
     - 305.9
     - 243.0
     - 341.6
   * - ``clk``
     - TT
     - 179.1
     - 281.2
     - 224.0
     - 181.4
     - 260.4
   * - ``clk``
     - FF
     - 142.3
     - 229.4
     - 178.2
     - 146.2
     - 214.7
   * - ``axi_clk``
     - SS
     - 305.3
     - 354.7
     - 330.5
     - 318.5
     - 334.5
   * - ``axi_clk``
     - TT
     - 225.3
     - 261.2
     - 243.4
     - 235.2
     - 246.5
   * - ``axi_clk``
     - FF
     - 178.3
     - 206.3
     - 192.3
     - 186.4
     - 195.0

The minimum and maximum are over every clock sink of the flat block of run 010,
with the derates, and the mean is that of the registers, as the port budgets
use it. The model columns are what the top level sees from the Liberty model
with the board driver on the clock pin, from the same read-back. The latest
``clk`` arrival is an SRAM clock pin, which has a buffer of its own beside the
leaf buffer nearest to it. The model's range is narrower because its clock
tree carries no derate. Against the registers of the flat block with no
derate it is 1.3 to 14.1 ps early, most at SS on ``clk``. Routing left
``axi_clk`` 25 ps later than ``clk`` at SS, which the block's own timing of the
paths between the domains includes.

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
its share. In run 010 the block drew 65.3 mW in the workload run and its share
is 0.60% of the 3%. The top level must hold the drop of its own grid, up to the
straps, within the rest. The SRAM figures, 2.5 mW for each SRAM in the drop and
the SRAM part of the workload power, come from typical-only views and are
estimates.

.. list-table:: Static drop inside the block (run 010, sign-off of commit d471fbb, 65.3 mW)
   :header-rows: 1

   * - Rail
     - Worst drop (mV)
     - Share of the supply (%)
   * - VDD
     - 4.10
     - 0.59
   * - VSS
     - 4.23
     - 0.60
