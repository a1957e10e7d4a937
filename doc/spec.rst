.. ----------------------------------------------------------------------
.. spec.rst   Ottawa-STK block specification and plan
.. ----------------------------------------------------------------------

==============================
Ottawa-STK block specification
==============================

Ottawa-STK is the stack-trunk block of a stackable Ethernet switch chip. The
chip has four stack trunks of two links each, and each link has two lanes of
53.125 Gb/s. One block serves one trunk. In the transmit direction it numbers
the switch core's cells per destination module, sprays them over the two links
and frames them onto four lanes. In the receive direction it deskews the
lanes, checks every frame and puts the peer's cells back in sequence per source
stream before handing them to the switch core.

The block is one flat level, ``ottawa_stk``, in ASAP7 at a core clock of
1.475 GHz. What is seen at its ports and registers is specified in the
Ottawa-STK interface specification, which this document does not repeat.

1. Structure
============

The units below make up the block. Each is one module with its own file, and
the names are those of the RTL.

.. table:: Units

   ======================== ==================================================================
   Unit                     Function
   ======================== ==================================================================
   ``stk_tx``               input stage, stamper, sprayer, two framers, four lane FIFOs
   ``stk_rx_link`` (x2)     elastic buffers, lock and deskew, frame check, marker view
   ``stk_rx_core``          arrival merge, resequencer, reorder buffer, output stage,
                            stream counters
   ``stk_restart``          epoch, restart handshake, accept and open
   ``stk_reg_port``         four-phase register handshake from the management domain
   ``stk_reg_block``        configuration, status and counter registers
   ======================== ==================================================================

Cells flow from the north edge through the stamper and sprayer to the framers,
and as 256 bits of framed words south to the lane FIFOs. Received words flow
from the south edge through the elastic buffers, deskew and frame check into
the reorder buffer, whose read data leave north to the receive cell bus.

2. Clocks and modes
===================

The block has six clocks, all asynchronous to each other.

.. table:: Clocks

   ================= ==================== ================== ====================================
   Clock             Frequency            Source             Domain
   ================= ==================== ================== ====================================
   ``core_clk``      1.475 GHz (677.9 ps) chip core PLL      cell processing, memories, registers
   ``rx_clk0..3``    830.08 MHz (1204.7)  PHY, one per lane  write side of lane N's elastic buffer
   ``tx_clk``        830.08 MHz (1204.7)  PHY transmit PLL   read side of the lane FIFOs, outputs
   ================= ==================== ================== ====================================

In the functional mode ``func`` every clock runs at its frequency. In the scan
shift mode ``shift`` all six clocks run at 100 MHz with ``scan_en`` at 1, and
every clock gate is open. There are 21 scan chains: sixteen on ``core_clk``,
one on each lane clock and one on ``tx_clk``. No chain crosses a clock. The
ASAP7 scan flop has only an inverted output, so each chain inverts. Capture is
run at the functional frequency and is not a signed-off mode.

Every crossing between clocks passes a two-stage synchronizer. The sixteen
Gray pointer buses (eight of the elastic buffers, eight of the lane FIFOs) are
each bounded at 600 ps per bit, with a spread of at most 100 ps across the bits
of a bus, at the slow and fast corners.

3. Memories
===========

Every macro is reached through a wrapper module, one for each macro kind.

.. table:: Memories

   ====================== ===================== ===== ====================== ======================
   Memory                 Macro                 Count Clock                  Use
   ====================== ===================== ===== ====================== ======================
   Reorder payload        ``fakeram_256x128``   16    ``core_clk``           four banks of four
                                                                             128-bit slices
   Reorder header         ``fakeram_256x64``    4     ``core_clk``           one per bank
   Lane elastic buffer    ``fakeregfile_64x64`` 4     write ``rx_clkN``,     one per lane
                                                      read ``core_clk``
   Stream counters        ``fakeregfile_64x64`` 2     ``core_clk``           delivered and skipped
   Sequence numbers       ``fakeram7_64x21``    1     ``core_clk``           next sequence per
                                                                             destination
   ====================== ===================== ===== ====================== ======================

The macros have typical-only Liberty views. Timing through them carries a 10%
derate, and every figure that rests on them is an estimate. The register
file's shipped simulation model has the wrong ports, so the project keeps its
own model of it beside those of the other macros.

4. Budgets
==========

4.1 Core cycle
--------------

A ``core_clk`` stage has 677.9 ps. Setup uncertainty takes 20 ps and the
clock skew up to 60 ps. The 5% derate on a 550 ps path takes about 28 ps, and
register clock-to-output and setup about 70 ps. That leaves about 450 ps of
logic and wire, or roughly twelve gate levels at the slow corner. A macro read
costs 218 ps, or 240 ps with its derate, so macro outputs are registered next
to the macro before any logic.

4.2 Ports
---------

The switch core is adjacent to the north edge and drives or takes each cell
bus bit 270 ps into the cycle. A north-edge register therefore has
677.9 - 270 - 20 = 388 ps between its clock and the port. The PHY sits next to
the south edge and gives each lane 540 ps of the 1204.7 ps lane cycle, which
leaves a lane register 1204.7 - 540 - 30 = 635 ps. The register port is
asynchronous, and each of its inputs has 2 ns to reach its synchronizer or
sampling register.

4.3 Latency
-----------

An in-order cell must reach ``cell_out_valid`` within 12 core cycles of its
frame's last word pair leaving deskew. The planned stages are assembly, CRC
check, decode, window check, reorder-buffer write with the entry update,
release select, reorder-buffer read, read capture, transfer north and output
register, which is ten cycles.

4.4 Throughput
--------------

A frame occupies five words on each lane of a link, or 6.02 ns, which is 8.88
core cycles. Two links carry one cell per 4.44 core cycles, and one marker per
M frames raises that by (5M + 1) / 5M. At the reset value of 64 frames the line
carries one cell per 4.456 core cycles against the goal of 4.5. An interval of
15 frames or fewer would miss the goal. The core-side buses move one cell per
cycle, so the transmit and receive rates are set by the line. Draining a full
reorder buffer is set by the release scheduler and the output stage, one cell
per cycle.

5. Floorplan
============

The core is sized for 63% utilization at an aspect of 1.6:1, with the long
edges north and south. The first estimate of 12,000 um2 of cells and
26,745 um2 of macros gave about 315 x 197 um. The outline was fixed at RTL
freeze from that synthesis, which gave 16,963 um2 of cells and 26,747 um2 of
macros. At 63% that is 69,381 um2 of core, 333.2 x 208.2 um at 1.6:1, and
rounded up to whole sites (0.054 um) and rows (0.27 um) it is 6,170 sites by
772 rows, 333.18 x 208.44 um. A margin of 1.08 um on each side gives a die of
335.34 x 210.6 um (70,623 um2). The outline stays fixed, so a later netlist
change moves the utilization and never the outline.

.. code-block:: text

    north  cell_out[127:0]  cell_out[255:128]  cell_in, cell_out header   cell_out[383:256] cell_out[511:384]
          +--------------------------------------------------------------------------------------------+
    reg,  |                  north band: bus registers, skid buffer, stamper, sequence memory          |
    scan  +---------------------------+-------------------------------------+--------------------------+
          | slice0      slice1        |  framers, sprayer, register block   |  slice2      slice3      |
          | [A|ch|B]    [A|ch|B]      |  header macros [A|ch|B]             |  [A|ch|B]    [A|ch|B]    |
          | banks 0,1 in A            |  resequencer, stream counters       |                          |
          | banks 2,3 in B            |  elastic buffers, deskew, check     |                          |
          |                           |  lane FIFOs, Gray synchronizers     |                          |
          +---------------------------+-------------------------------------+--------------------------+
    south                                lane0 lane1 tx_clk lane2 lane3

The payload macros (16.72 x 84 um each) stand in two wings flush with the
south edge, two macros high (168 um). Each 128-bit slice is two columns facing
a channel of 12 um, and column A is mirrored so that its pins, which lie
on the macro's left edge, face the channel. A slice is therefore
2 x 16.72 + 12 = 45.4 um wide, and the two wings take about 182 um of the
width. Where the two macro rows meet, the channel carries the lower row's
read data and the upper row's write data at once, and at 10 um it was a
track short there in global routing. The channel holds the slice's write data register, bank controls, read
capture and four-to-one bank select. Write data enter a channel from the south
and read data leave it to the north, and the ``cell_out_data`` pins of each
slice lie above its channel.

The spine between the wings holds the core logic. The lane pins, elastic
buffers, lane FIFOs and all sixteen Gray pointer buses lie at its south end,
each bus with its synchronizer within a few micrometres of its source. The
header macros sit at mid-height with the resequencer beside them. The stamper
and framers lie near the north edge.

Signal routing uses M1 to M7, and M8 and M9 carry the supply. A third of the
M7 tracks belongs to the top level, whose buses to and from the switch core
cross the block north to south on that vertical layer. Over the payload
columns the block's own wiring hardly uses M7, while the channels and the
spine need all of it, so the top level's tracks lie in eight full-height bands,
one over each payload column. A band spans the column less 2.0 um on its pin
edge and 0.4 um on its back edge, which leaves the channel's climbing wires and
the ``cell_out_data`` pin field clear. Each band holds 224 tracks of the
0.064 um pitch, 1,792 of the 5,240 tracks in all (34.2%). Routing obstructions
keep the block's signals and supply straps out of the bands, so the core's M7
straps stand only over the channels and the spine, and the abstract leaves the
bands open.

6. Clock and power plan
=======================

``core_clk`` enters at the north centre and is built as a balanced tree over
the whole core, with the SRAM clock pins joined to the register tree. Each
``rx_clkN`` enters beside its lane pins and ``tx_clk`` at the south centre, and
their trees are local. Each tree has a skew of at most 60 ps and an insertion
delay of at most 380 ps.

The supply grid has followpins on M1 and M2, straps on M5 and M6 that cross
the macros' M4 rails, sparse M7 straps, and a top grid on M8 and M9, where the
block's supply pins lie. Each register file and the sequence memory, narrower
than the M7 pitch, has an M7 pair of its own over its middle. The static IR drop is held within 3% on each rail. In a hierarchy the
drops of the levels add, so the chip's budget is shared out between the block
and the levels above it.

7. Size
=======

The sizing parameter ``NUM_STREAMS`` sets the depth of the stream state table,
the in-flight counters and the token counters. It is 64 as planned and accepts
8 to 64. The memories keep the sizes of section 3 whatever its value.

The plan estimated about 85,000 placed cells at ``NUM_STREAMS`` = 64. The
measured size below replaces that estimate. The first synthesis of the whole
RTL (run R01) gave 87,612 cells, of which 24,733 are registers. The two
pipelining rounds for the core cycle raised the synthesized count to 99,414
(run R03), and the protocol registers for the accept bit, the 21-bit position
records and the token order rule raised it to 113,362 (run R08). The
resequencer's shared compare of the upper head bits took part of that back,
and the synthesis of run R15 gave 109,591 cells. Of these, 27 are macros and
30,855 are registers.

Placement, the clock trees and timing repair add cells that synthesis does not
count. The final database of run R15 holds 132,527 placed instances without
macros, taps, fill and decap, which is 56% over the plan. The table compares
each kind in the synthesized netlist and the final database of R15.

.. table:: Standard cells of run R15 by kind

   ========================== ============= ========= ==================================================
   Kind                       Synthesized   Placed    Change
   ========================== ============= ========= ==================================================
   logic                      78,630        77,339    timing repair removes or replaces 1,291
   registers                  30,855        30,855    each swapped for a scan flop
   clock gates                77            77
   tie cells                  2             423       tie fan-out repair at placement
   hold buffers               0             11,468    hold repair at the clock-tree stage and ECO round
   setup and slew repair      0             9,134     rebuffering, remapped gates, slew buffers
   port buffers               0             1,756     placement
   clock tree buffers         0             1,475     clock trees, with 33 memory leaf buffers
   total                      109,564       132,527
   ========================== ============= ========= ==================================================

The growth over the plan therefore comes from pipelining and the protocol
registers in synthesis, and from hold and repair buffers, port buffers and
clock trees in the layout. Scan adds no instances, but each scan flop is a
quarter larger than the register it replaces (1.35 um wide against 1.08 um).
Beside the cells of the table, the final database holds 2,155 taps, 8,708
row-end cells, 158,525 fill and decap cells and the 27 macros, or 301,942
instances in all.
