001: flow bring-up to placement
===============================

The flow from kit to placement was brought up on the RTL as it stood during
integration (between commits 2caf4cc and cb30c7b, with the bank fixes not yet
in), at FIFO_DEPTH 8 and 6 threads. The run is not reproducible from one
commit, and its figures are superseded by run 002.

Power grid
----------

pdngen stopped with PDN-0179 when asked for M8 straps over the rows stacked
from the M2 rails to M9, and an M8 strap over the rows would also have cut off
the rails of the other net beneath it. The grid was changed to M1 and M2 rails
with M9 straps of 0.32 um every 5.4 um for each net, joined by M2 to M9 via
stacks at a cut pitch of 0.114 um. The bank SRAMs connect from M4 to M9, the
ring SRAMs through M8 straps of 1.6 um. This departs from the planned M8 and
M9 mesh and stays open.

Scan outputs
------------

The scan-shift check failed every chain on the first stitched netlist
(2 passed, 16 failed): synthesis drove each ``scan_out`` bit through a tie
cell and a buffer, and the stitch moved the port to the last flop's net but
left the buffer driving the old net, which kept the port's name. The stitch
now removes the tie cell and its buffer. Chains after the fix: 15 on clk of
804 or 805 flip-flops and one on axi_clk of 54.

Placement
---------

::

    placed cells 48005, of which slvt 0 (0.0%)
    cell area 8029 um2, core 20644 um2, utilization 56.8%
    worst slack max 42.5
    worst slack min 9.9
    u_frame.front_valid[5] -> u_frame.front_word[174]   25 levels   42.5 slack (MET)
    u_bank1.chase_address[7]$_DFFE_PP_/D   1025.22  981.02  44.21 (MET)

The frame builder's merge and the bank's link chase are the two tightest
paths, each with about 45 ps left with ideal clocks and estimated wires. Both
are likely to need repair after the clock tree. Global placement took about
9 of the 15.5 minutes; a second run from the same checkpoint gave the same
result at 6 threads.

Not run: clock tree, routing, hold repair at FF, extraction.
