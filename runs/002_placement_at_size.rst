002: placement at size and the choice of FIFO_DEPTH
====================================================

CI's own command (`make ci`, from a clean clone with an empty HOME) was run
at four commits to take the design through placement and to choose the FIFO
depth by the placed cell count, as the specification asks. Each run also
passed `signoff run --only lock,design,bench,mutants`, the four-state check,
`signoff run --early` on the placed database, and the floorplan, SLVT and
scan-shift checks, except where noted.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - FIFO_DEPTH
     - Placed cells
     - Cell area (um2)
     - WNS (ps)
     - Worst hold at SS (ps)
   * - 002a
     - cb30c7b with the stitch fix
     - 8
     - 50,000
     - 8,197
     - +16.6
     - +8.4
   * - 002b
     - 72b2e00
     - 6
     - 46,967
     - 7,695
     - +8.3
     - +8.4
   * - 002c
     - 13e6f82 (ring SRAMs unturned)
     - 6
     - 46,919
     - 7,692
     - +14.6
     - +8.6
   * - 002
     - 2ffb625
     - 7
     - 48,700
     - 7,984
     - +20.8
     - +8.4

One step of depth costs about 1,500 placed cells over the eight FIFOs, so
depth 7 comes nearest 48,000 and was kept. All four depths pass the twelve
bench runs.

Two faults were found on the way. In run 002a the four-state check failed
(``fr_valid: unknown in 334 cycles``), because the frame builder's chain map
had no reset; it was given one in c81444c. The scan-shift check failed every
chain (``net scan_out[0] has 2 drivers``), because the buffer and tie cell
that drove each scan output before stitching stayed on a net of the port's
name; the stitch removes them since 39c22cf, and the check then passed 18 of
18.

From run 002's reports::

    placed cells 48700, of which slvt 0 (0.0%)
    cell area 7984 um2, core 20634 um2, utilization 56.6%
    worst slack max 20.8
    worst slack min 8.4
    static drop on VDD 1.59 %
    static drop on VSS 1.52 %
    Startpoint: head_arrival[7]$_DFF_P_
    Endpoint: u_bank0.u_half1.u_ram (rising edge-triggered flip-flop clocked by clk)
                                1004.0   data required time
                                -983.2   data arrival time
                                  20.8   slack (MET)

Not run: clock tree, routing, extraction, hold at FF, DRC and LVS. The static
drop is the flow's own estimate with default activity.
