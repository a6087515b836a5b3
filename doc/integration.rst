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

The views stage of the flow writes them from the routed database into
``build/rob_top``.

.. list-table::
   :header-rows: 1

   * - View
     - Format
     - Use at the top level
   * - layout
     - GDS
     - merged into the chip layout
   * - abstract
     - LEF
     - placement and routing over and around the block, with its pins and
       its blockages on M1 to M7
   * - timing model
     - Liberty
     - timing of every port against ``clk`` and ``axi_clk`` at the sign-off
       corners
   * - netlist
     - Verilog
     - gate-level netlist with the scan chains stitched
   * - parasitics
     - SPEF
     - extracted parasitics of the routed block, for flat timing of the chip
   * - constraints
     - SDC
     - the func and shift modes of the block
   * - pin orders
     - text
     - north and south pins, each from west to east

The SRAM Liberty exists for the typical corner only and is derated by 10%, so
every figure of the timing model that passes through an SRAM is an estimate.
The RTL ties ``scan_out`` to 0, and the chains exist in the layout netlist
alone. An equivalence check at the top level holds ``scan_en`` at 0.

Clocks
------

``axi_clk`` is ``clk`` divided by two outside the block. The block times the
paths between the two domains as synchronous within one ``clk`` period, so
each rising edge of ``axi_clk`` must reach the pins with a rising edge of
``clk``. The two trees inside the block are balanced against each other, and
their insertion delays are reported after the clock tree so that the top level
can align the roots. Any offset left between the roots comes off the setup and
hold margins of the paths between the domains.

.. list-table:: Clock insertion delay inside the block (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Minimum
     - Maximum
     - Skew
   * - ``clk``
     - SS
     - 244.2
     - 374.1
     - 129.9
   * - ``clk``
     - FF
     - 142.3
     - 229.4
     - 87.0
   * - ``axi_clk``
     - SS
     - 305.3
     - 354.7
     - 49.4
   * - ``axi_clk``
     - FF
     - 178.3
     - 206.3
     - 27.9

The figures come from the routed and extracted database of run 008, rising
edges. The mean arrival of all registers is 305.9 ps (clk) and 330.5 ps
(axi_clk) at SS, and 178.2 ps and 192.3 ps at FF. The latest clk arrival is
an SRAM clock pin, which has a buffer of its own beside the leaf buffer
nearest to it. The trees were balanced against each other within 8.2 ps after
the tree with estimated wires, and routing left axi_clk 25 ps later at SS,
which the block's own timing of the paths between the domains includes. In
scan shift both clocks run at 100 MHz.

Resets and crossing synchronization
-----------------------------------

``rst_n`` and ``axi_rst_n`` are active low and may be asserted and released at
any time and independently, because each passes a two-stage synchronizer
inside the block. Their edge-by-edge behaviour is given in the Interface
chapter. A frame that is being sent when ``rst_n`` falls is cut without a
trailer, so the aggregator must discard a partial frame whenever the clk
domain of the block is reset.

After every reset of the clk domain the block is unsynchronized. It holds
``cd_ready`` low, ignores triggers and does not count crossings until a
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
Triggers). The control software should
change the latency outside data taking, or accept slower frames for the rest
of that crossing interval. A write that leaves the effective latency unchanged
has no such effect.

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

Pins
----

The north edge carries the column drains and ``fo_in`` in port order from
west to east. The south edge carries ``fo_out`` under ``fo_in`` and, at its
centre, the frame stream, trigger, crossing strobe, AXI4-Lite, clock and reset
pins. ``scan_en`` and ``scan_in`` are on the west edge and ``scan_out`` on the
east edge. The pin-order files give the position of every pin.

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

The limit of 3% per rail applies from the chip supply to every cell. The drop
of the top-level grid and the drop inside the block add, so the limit is shared
between the two levels. The block's supply pins are its M9 straps, 0.32 um
wide, one of each net in every 5.4 um across the whole core. The block is
analysed as fed over those pins, with 2.5 mW for each SRAM and the activity of
the workload run, at the typical corner (0.7 V), and its drop is its share. The
top level must hold the drop of its own grid, up to the M9 straps of the
block, within the rest of the 3%, and must join every strap.

.. list-table:: Static drop inside the block (run 008, sign-off at commit 63a507a, 65.3 mW)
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
