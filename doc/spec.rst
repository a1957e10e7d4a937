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
sixteen ``core_clk`` chains are equal to one flop. Once the clock trees are
built, the flops of each clock are ordered by a walk of its tree, leaf by
leaf, so that a scan hop seldom runs from an early clock to a late one, and
no chain ends on a synchronizer's first stage (section 8). The ASAP7 scan
flop has only an inverted output, so a chain of odd length inverts its data.
Capture is run at the functional frequency and is not a signed-off mode.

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

Each wrapper gates its macro's clock with the access enable, and a register
file its read clock with the read enable, because the macros' views take the
same clock power on every edge whether the macro is enabled or not (section
6). The stream counters gate their write clock too. The elastic buffers keep a
free write clock, since they write on nearly every lane cycle. The gates are
open in scan shift, and a memory that is not enabled holds its read data.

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
the whole core. Each memory's clock gate, or for an ungated memory clock a
leaf buffer, is joined to the register tree beside the memory at the depth of
the register leaves around it. Each
``rx_clkN`` enters beside its lane pins and ``tx_clk`` at the south centre, and
their trees are local. Each tree has a skew of at most 60 ps and an insertion
delay of at most 380 ps.

The supply grid has followpins on M1 and M2, straps on M5 and M6 that cross
the macros' M4 rails, sparse M7 straps, and a top grid on M8 and M9, where the
block's supply pins lie. Each register file and the sequence memory, narrower
than the M7 pitch, has an M7 pair of its own over its middle. The static IR drop is held within 3% on each rail. In a hierarchy the
drops of the levels add, so the chip's budget is shared out between the block
and the levels above it.

Power is measured at the typical corner on the sign-off workload, as the
sign-off command gives it, and split by ``make power-breakdown``. The baseline
of release 1.2 is the release 1.1 function built afresh with the release
scripts (run R30). It takes 239.4 mW, split as the table shows.

.. table:: Power of the baseline by part, run R30, TT

   ================================== ======== ======
   Part                               mW       Share
   ================================== ======== ======
   memory clock pins on ``core_clk``  115.1    48.1%
   memory clock pins on lane clocks   8.9      3.7%
   memories' fixed figures            59.0     24.6%
   memories' other Liberty power      3.9      1.6%
   register clock pins                23.8     10.0%
   clock buffers and gates            4.5      1.9%
   clock wires                        3.4      1.4%
   clock sink pin load                6.1      2.6%
   registers' data pins and outputs   7.7      3.2%
   logic and buffers                  6.9      2.9%
   total                              239.4    100%
   ================================== ======== ======

The memories' views charge 1.345 pJ for each clock edge, 3.97 mW for a clock
pin at ``core_clk``, whether the macro is enabled or not, while the workload
enables each payload and header bank on 3.6 to 4.1% of the core cycles. The
memory clock pins are therefore the main part that a change of the design can
recover. Release 1.2 aims at 214.2 mW or less on the same workload, and at a
static drop of at most 2.5% on each rail. The measures below were weighed
against the breakdown, and each names the report lines that it rests on.

.. table:: Power measures of release 1.2

   ==== ============================= ============================================= ============== ==========
   No.  Measure                       Report lines of run R30                       Expected       Taken
   ==== ============================= ============================================= ============== ==========
   P1   gate each memory clock by     core_clk memory clock pins 115.1 mW; enable   about 100 mW   yes
        its access enable             duty 3.6 to 4.1% (payload, header), 15.6%
                                      (sequence), 0.05 to 8.5% (counters), 56%
                                      (elastic buffer reads)
   P2   gate the resequencer's        5,435 registers, 8.9 mW of clock pins, 99.7%  up to 8 mW     no
        per-stream state              of their cycles without a change
   P3   gate the sprayer, stamper and 1,887, 4,595 and 183 registers, 2.8, 3.0 and  up to 5 mW     no
        register block registers      0.3 mW of clock pins, 96.6 to 100% idle
   P4   coarser clock tree leaves     core_clk buffers and gates 4.2 mW, wires 3.3  under 2 mW     no
                                      mW, sink load 5.9 mW
   P5   size and Vt recovery by slack cell leakage 0.33 mW at TT, 2.21 mW at SS,    under 0.3 mW   if needed
        after routing                 of which SLVT 1.78 mW                         at TT
   P6   supply grid within the M7     drop of R30 on each rail; the memories'       drop follows   no
        reservation                   current falls with P1                         the current
   ==== ============================= ============================================= ============== ==========

P1 is taken alone, since it meets the power target by a wide margin and
changes no logic. The elastic buffers' lane-side write clocks stay free,
since the write enable is high on 99.7% of the lane cycles and a gate there
would save 0.03 mW. Each memory's gate stands in for the leaf buffer that an
ungated memory has on the register tree, beside its clock pin, so the memory
is still clocked at the depth of the registers around it.
P2 and P3 would put a clock gate's enable into the one-cycle loop of the
window update and into the stamper's admission, where the enable's setup at
the gate comes out of the cycle, for a saving that the target does not need.
P4 would spend skew for little, since the sink load and the wires follow the
registers. P5 is held back for the leakage at SS, which must stay under the
baseline's 5.69 mW (2.21 mW of cells and 3.48 mW of the memories' typical
views). P6 is left, since the drop follows the current that P1 removes.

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

8. Area and spare cells
=======================

Release 1.3 recovers area on the hold repair of the scan paths and spends
part of it on spare cells, so that a fault found after tape-out can be
mended on the metal masks alone. The function is that of release 1.2.

8.1 Hold repair
---------------

The release 1.2 layout holds 12,772 hold buffers (823 um2, 1.2 points of
the core), counted by the project's hold split on a rebuild of its final
database (run R39). Of these, 8,463 pad scan inputs, 3,029 data inputs whose
worst hold path starts at a register of the same clock, and 1,280 others,
1,107 of them memory inputs. The chains were stitched by position before the
clock trees existed, so 17,799 of the 30,952 scan hops cross a leaf driver
and 12,966 a clock gate. Such a hop pays the skew between two branches and
the 5% early and late derates on every cell and wire of the clock paths that
the two flops do not share, while its SI hold requirement lies between
-27.5 and +0.8 ps and its clock to QN between 3.3 and 25.7 ps at FF.

The hold split also compares each endpoint's hold slack under the placement
estimate, the flow's extraction and sign-off's parasitics. Near the margin
(sign-off slack under 15 ps) the flow's extraction read at most 6.0 ps more
than sign-off on a scan hop, 4.0 ps on a data input and 4.9 ps on a memory
input, while the placement estimate strayed by up to 14.8, 21.4 and 40.0 ps.
On scan hops within one leaf the estimate stayed within 2.6 ps of sign-off.

.. table:: Area measures of release 1.3

   ==== ================================= =============================== ================ ===============================
   No.  Measure                           Report lines of run R39         Expected         Result
   ==== ================================= =============================== ================ ===============================
   A1   order the chains after the trees, 8,463 scan hold buffers; 12,966 most scan hold   taken: 23 scan hold buffers
        by a walk of each tree, leaf by   hops across a clock gate        buffers          (R61)
        leaf
   A2   hold margins by class of path     extraction within 6.0 ps of     a fifth of the   taken: 2,741 hold buffers in
        from the measured correlation     sign-off near the margin        data padding     all (R61)
   A3   delay cells at the scan inputs    1.0 buffer a padded hop         none after A1    not taken
   A4   size recovery by slack after      R32 of release 1.2 saved none   under 0.5 point  tried in R46: no cell changed
        routing
   A5   placement's own timing repair     9,081 buffers, 631 um2 before   part of 631 um2  tried in R47: no saving, and
        left to the clock tree stage      the tree                                         one overflowed gcell edge
   ==== ================================= =============================== ================ ===============================

A1 re-stitches every chain in the clock tree stage. The chains of one
clock share its flops again in the order of the walk, each chain taking as
many flops as placement gave it, so that its clock and its length stay and
it covers one part of the tree and of the core. The walk starts at the
clock's port and visits the later-arriving of two branches first, so that
neighbouring leaves share most of their path from the root. Within a leaf,
whose flops are clocked within a few picoseconds of each other, each next
flop is the nearest to the one before. The scan output port keeps its own
path, and the new last flop drives it through the first buffer that serves
that path alone with an even number of inversions. The stage stops if any
flop's functional loads change, and the chain list is written from the final
order. In the release layout (run R61) 96% of the hops lie within one leaf
and 0.3% cross a clock gate.

A2 repairs hold in two passes, first every path but the scan hops to its
margin, then the scan hops to theirs. The clock tree stage pads data and
memory paths to 8 ps and scan hops to 4 ps on the placement estimate, and
leaves ends that meet their margin alone. The repair round on the routed
database pads to targets of 7 ps for data and memory paths and 8 ps for scan
hops on the flow's extraction, which keeps sign-off at least 2 ps clear of
the largest difference measured near the margin in each class of run R39. On
the release layout the data inputs read up to 7.9 ps more on the flow's
extraction than in sign-off, which still left them 4.7 ps of hold. A3 is not
needed once A1 has taken the skew out of the scan hops. A4 and A5 were tried
for the utilization goal below and changed nothing that counts.

8.2 Spare cells
---------------

Spare-cell groups are spread over the standard-cell area so that every
register lies within 25 um of a group's centre. Each group holds the kinds
and sizes that the netlist uses most, in RVT: one scan flop (SDFHx1), four
inverters (INVx1), two buffers (BUFx3), three NAND2x1, two NOR2x1, one
XOR2x2, two AO22x1 in place of a 2:1 mux, which the library lacks, one
AOI21x1 and two OAI22x1, with one TIELO and one TIEHI cell. The groups are
planned on a square grid whose pitch keeps every point within 22 um of a
centre, with groups added where registers of the placement lie farther, and
each is placed in two rows, fixed, before the other cells are legalized
around it. The build of this release holds 67 groups of 20 cells, 1,340
cells in all, about 1% of the placed instances and 139 um2.

Every spare input is tied through the group's tie cells, and every spare
output is left open. The flop's data, scan input and scan enable are tied
low, and so is its clock, which keeps it off the clock trees and the scan
chains: it takes no clock power and no skew, and a fix connects it by metal
to the nearest leaf net of the clock it needs. The ASAP7 scan flop has no
reset, so a fix that needs one builds it with a spare gate on the data
input. The spare cells are not compare points of the equivalence checks,
since their outputs drive nothing. The flow writes a table of the groups,
their cells and coordinates, which the hand-off ships beside the netlist,
and the integration notes say how a fix uses them.

8.3 Targets
-----------

Release 1.3 holds the cell area with the spare cells at 21,380 um2 and the
power at 137.6 mW, 1% over release 1.2's 136.3 mW, with the drop goal of
2.5% per rail, as goals of the sign-off configuration. The project's checks
hold the hold buffers at 3,600, the standard cells without the spare cells
at 20,800 um2 and the utilization with them at 68.5%. Every signed-off
figure of release 1.2 still holds.

With the spare groups fixed in the rows, the clock tree stage's setup repair
once stopped more than 8% of the period short, where it leaves out its
closing steps, so the stage calls it a second time when the first call ends
more than 4% short. The repair round lifts the scan enable's constant while
it repairs the design, since the timer gives a constant net no slew.

