.. ----------------------------------------------------------------------
.. integration.rst   Ottawa-STK notes for chip integration
.. ----------------------------------------------------------------------

=============================
Ottawa-STK integration notes
=============================

Ottawa-STK is delivered as one hard block with its GDS, an abstract LEF,
Liberty views at the slow (SS) and fast (FF) corners, the routed netlist with
its scan chains and spare cells, SPEF at both corners, stand-alone
constraints of the functional and shift modes and a table of the spare cells.
The chip instantiates it once per stack trunk. These notes give what the
level above must provide and what it must leave alone.

Release 1.5 carries the further function mends of the Ottawa-STK interface
specification, sections 4.3, 7.2, 8.2 and 8.3, and a new layout built from
the mended RTL. The mends of release 1.4 stay in place. After a transmit
reset a framer's held cell moves to the other framer as soon as that link is
in service with credit and its framer holds no cell, so the cell leaves
ahead of the stream's later cells in whatever order the links return. Each
link forms its token records from its own rotation and changed flag per
stream, and the sender keeps a lag count per stream, so that it can also
take the other link's records while their lag is known. The mends add two
608-bit selects in front of the framers' held-cell registers, a token
rotation and changed flags for each link in the resequencer and a lag count
for each stream in the stamper.

The views described here were made from the final database of release 1.5,
whose whole sign-off run is R65 (sources of commit d826424). Its layout
orders the scan chains by the clock trees, repairs hold with a margin for
each class of path and holds 67 groups of spare cells for fixes on the metal
masks alone, as those of releases 1.3 and 1.4 do, and placement swells cells
where routes would fill 85% of a gcell edge, as in release 1.4. Its outline,
its pins and their order and its reserved M7 bands are those of releases 1.1
to 1.4. Sign-off's rebuilt check in R65 found the built abstract's table of
outline, pins and M7 obstructions equal to the one written from the release
1.1 abstract. Every figure below is of the release 1.5 layout of R65 unless
it names another run.

Run R65 signed off (SIGNOFF PASS, 28 checks passed), and so did the run
under the release bars R68 (29 checks passed), which rebuilt the same layout
from commit 4bdb432. The project's own checks of the layout and its views all
passed in both runs (Gray buses, clock trees, threshold voltages,
utilization, hold split, spare cells, four-state, scan shift and hand-off
views), with the two open area targets of section 4. The power breakdown of
section 3 was made after R68.

1. Placement and edges
======================

The block measures 335.34 x 210.6 um. Its long edges face north and south. The
switch core abuts the north edge, which carries both cell buses and
``core_clk``. The PHY lanes and their clocks enter at the south edge, and the
register port and scan at the west edge. The pins of each 128-bit slice of
``cell_out_data`` lie above that slice's channel, so the top level's bus to
the switch core should keep the same order.

The pins are listed below by edge, with their layer and the span of their
centres along the edge. The spans are those of the release 1.1 abstract,
which release 1.5 keeps pin for pin.

.. table:: Pins by edge

   ====== ====== ============================================= ==================
   Edge   Layer  Pins                                          Span (um)
   ====== ====== ============================================= ==================
   north  M5     ``cell_in_data``, ``cell_in_valid``,          x 91.98 to 243.37
                 ``cell_in_ready``
   north  M5     ``cell_out_data``, ``cell_out_valid``,        x 18.06 to 318.64
                 ``cell_out_ready``
   north  M5     ``core_clk``, ``core_rst_n``                  x 167.68, 183.66
   south  M5     ``lane0_rx_*``, ``rx_clk0``, ``rx_rst_n0``    x 94.09 to 128.75
   south  M5     ``lane0_tx_*``, ``lane1_tx_*``                x 117.90 to 134.99
   south  M5     ``lane1_rx_*``, ``rx_clk1``, ``rx_rst_n1``    x 155.72 to 165.23
   south  M5     ``tx_clk``, ``tx_rst_n``                      x 165.80, 165.71
   south  M5     ``lane2_tx_*``, ``lane2_rx_*``, ``rx_clk2``,  x 169.74 to 182.32
                 ``rx_rst_n2``
   south  M5     ``lane3_tx_*``                                x 206.60 to 212.75
   south  M5     ``lane3_rx_*``, ``rx_clk3``, ``rx_rst_n3``    x 220.43 to 237.23
   west   M4     ``reg_*``, ``scan_en``, ``scan_in``,          y 173.29 to 208.52
                 ``scan_out``
   ====== ====== ============================================= ==================

Of the 1,814 signal pins, 45 inputs reach no cell of the release 1.5 netlist,
as in releases 1.1 to 1.4: ``cell_in_data[540:520]``, whose sequence field
the stamper overwrites (Ottawa-STK interface specification, section 3), and
``reg_wdata[31:8]``, which no register uses. They carry no arc in the timing
views and may be tied or left driven.

2. Supply and static drop
=========================

The supply pins lie on the block's top grid. Each strap is 1.6 um wide and the
straps of one rail repeat every 10.8 um, as the table gives for the release
1.5 abstract.

.. table:: Supply pins

   ====== ====== ============ ======= ==============================================
   Pin    Layer  Direction    Straps  Position (um)
   ====== ====== ============ ======= ==============================================
   VDD    M9     vertical     31      x = 5.08 to 329.08, over y = 1.07 to 209.53
   VSS    M9     vertical     31      x = 2.28 to 326.28, over y = 1.07 to 209.53
   VDD    M8     horizontal   19      y = 5.08 to 199.48, over x = 1.08 to 334.26
   VSS    M8     horizontal   20      y = 2.28 to 207.48, over x = 1.08 to 334.26
   ====== ====== ============ ======= ==============================================

The block's own static IR drop, measured by the sign-off run R65 on the
release 1.5 layout, is 1.52% of the 0.7 V supply (10.7 mV) on ``VDD`` and
2.02% (14.1 mV) on ``VSS``, against 1.29% and 1.74% on release 1.4 (run R61). These are
estimates, because the memories' currents come from their typical-only views
(section 15). The drops of the levels add, so the chip's budget for its own
grid and bumps is the chip's limit less these figures.

3. Power
========

Sign-off's own power figure of the release 1.5 layout is 139.33 mW at TT on
the sign-off workload (runs R65 and R68), within its goal of 139.6 mW. The
power breakdown, which runs after a whole sign-off run, was made after R68.

The block's power was measured on the release 1.5 layout of run R68, with the
activity of that run's sign-off workload (11.37 us of operation) and the
typical parasitics. Each part holds the internal, switching and leakage power
of its cells. The clock parts are traced from each clock port through the
buffers and clock gates to the clock pins of the registers and memories, and
a register's or memory's clock-pin part is its power with every other pin
held still. The memories' fixed figures are the power that the
specification gives each memory beside its Liberty view, and that sign-off
adds, 3.0 mW for each ``fakeram_256x128`` and 1.0 mW for each other memory.
The table gives the functional power by part at the three corners, all with
the same activity and parasitics. The parts are rounded to 0.1 mW.

.. table:: Functional power by part, run R68, sign-off workload (mW)

   ==================================== ======= ======= =======
   Part                                 TT      SS      FF
   ==================================== ======= ======= =======
   memory clock pins on ``core_clk``    13.3    13.3    13.3
   memory clock pins on lane clocks     8.9     8.9     8.9
   memories' fixed figures              59.0    59.0    59.0
   memories' other Liberty power        3.7     3.7     3.7
   register clock pins                  24.1    19.2    30.8
   clock buffers and gates              6.5     5.5     9.0
   clock wires                          3.4     2.7     4.1
   clock sink pin load                  6.4     4.9     8.5
   registers' data pins and outputs     7.8     6.6     10.0
   logic and buffers                    6.1     5.7     7.8
   spare cells                          0.0     0.0     0.0
   total                                139.3   129.5   155.3
   ==================================== ======= ======= =======

The parts add to 139.34 mW at TT, and the memories take 84.9 mW of it.
Release 1.4 took 138.19 mW on the same workload (run R61), and the 1.1 mW
between them lies mostly in the register clock pins (24.1 mW against 23.6
mW), with 429 more registers, and in the clock buffers and gates (6.5 mW
against 6.2 mW). Release 1.3 took 137.18 mW (run R53), release 1.2 136.28 mW
(run R37) and release 1.1 238.0 mW (run R29). The spare cells, whose inputs
are tied and whose flops are clocked by no tree, take under 0.01 mW at every
corner.

Each memory clock pin's Liberty view charges 1.345 pJ for each clock edge,
which is 3.97 mW for a pin clocked on every ``core_clk`` cycle. The 29 memory
clock pins on ``core_clk`` are clocked through gates that their access
enables open, and take 13.3 mW on the workload, which enables each payload
and header bank on 3.6 to 4.1% of the core cycles (Ottawa-STK block
specification, section 6). With every gate open on every cycle the same pins
would take 115.1 mW. The four elastic buffers' write clocks are not gated and
take 2.23 mW each. The views charge a clock edge alike whether or not the
memory is enabled, so the figures credit each gate with the whole clock power
of the cycles that it blocks. The saving of the gates on silicon depends on
what the real memories draw on a clock edge without an access.

In scan shift all six clocks run at 100 MHz with ``scan_en`` at 1, which
holds every clock gate open, the memories' included. The figures below take a
random bit entering every chain on each shift cycle, so each flop output
changes on half of the cycles, while the functional inputs stand still. They
leave out the memories' fixed figures, which the specification gives for the
functional mode. A chip that budgets those in shift too adds 59.0 mW.

.. table:: Scan shift power by part, run R68, TT, 100 MHz (mW)

   ==================================== =======
   Part                                 TT
   ==================================== =======
   memory clock pins on ``core_clk``    7.8
   memory clock pins on lane clocks     1.1
   memories' other Liberty power        3.5
   register clock pins                  3.2
   clock buffers and gates              1.0
   clock wires                          0.5
   clock sink pin load                  0.9
   registers' data pins and outputs     4.3
   logic and buffers                    7.8
   spare cells                          0.0
   total                                30.1
   ==================================== =======

Leakage is part of every figure above. The table gives it by threshold
voltage in the functional mode. The memories' 3.48 mW comes from their
typical-only views and is the same at every corner. The cells leak 1.27 mW
at SS, 0.78 mW of it in SLVT cells, against 1.14 mW and 0.64 mW on release
1.4 (run R61).

.. table:: Leakage by threshold voltage, run R68, functional mode (mW)

   ========== ======= ======= =======
   Cells      TT      SS      FF
   ========== ======= ======= =======
   LVT        0.029   0.288   0.015
   RVT        0.015   0.204   0.011
   SLVT       0.129   0.777   0.083
   memories   3.480   3.480   3.480
   total      3.653   4.750   3.589
   ========== ======= ======= =======

Every figure of this section is an estimate (section 15). The activity comes
from a simulation without cell delays, so glitch power is left out, and the
SS and FF figures keep the typical parasitics and the memories' typical views.

4. Area
=======

The block's standard cells take 21,899.7 um2 without the spare cells and
22,038.4 um2 with them on the final database of R65. The table splits them
by kind, by instance name and master. Registers are the scan flops, and the clock gates,
which the utilization check counts with them, are given apart. Setup and
slew repair are the buffers and remapped gates that timing repair added.

.. table:: Standard cells by kind, run R65

   ============================== ========= ===========
   Kind                           Cells     Area (um2)
   ============================== ========= ===========
   registers                      32,022    11,723.9
   clock gates                    106       65.9
   logic                          83,284    8,622.5
   setup and slew repair          9,946     729.9
   hold buffers                   3,126     230.5
   clock tree buffers             1,666     392.8
   port buffers                   1,758     134.3
   total without spare cells      131,908   21,899.7
   spare cells                    1,340     138.7
   total                          133,248   22,038.4
   ============================== ========= ===========

With the 27 memories (26,746.8 um2) and the 10,863 tap and row-end cells
(316.8 um2), the cells fill 49,102.0 um2 of the 69,448.0 um2 core, a
utilization of 70.7% with the spare cells by the utilization check of R65.
Sign-off's goal for the cell area of release 1.5 is 22,401 um2, release 1.4's
goal of 21,835 um2 with the 566 um2 that the release 1.5 mends add at
synthesis. Sign-off's own cell area figure of R65 is 22,038 um2. Release 1.4 took 21,522.6 um2 with its spare cells and 70.0%
of the core (R61), and release 1.3 21,030.0 um2 and 69.3% (R53). Release 1.2
took 21,380.7 um2 of standard cells and 69.8% of the core (R39, a rebuild of
the R37 layout), of which 823.4 um2 were hold buffers.

Two area targets of release 1.3 still stand open (Ottawa-STK block
specification, section 8.3). The standard cells without the spare cells take
21,900 um2 against a target of 20,800 um2, and the utilization is 70.7%
against 68.5%. Neither changes the outline, the pins or the room that the
block leaves the chip.

5. Routing and reserved M7 tracks
=================================

Signal routing inside the block uses M1 to M7, and M8 and M9 carry the
block's supply, so they are not open to the top level's signals. The top
level's buses between the switch core and the SerDes cross the block north to
south, and M7 is the block's vertical layer under them. A third of the M7
tracks is therefore reserved for the top level, in eight bands over the whole
height of the die, one over each payload memory column, where the block's own
wiring needs M7 least. The table gives the bands in the block's coordinates,
from the first reserved track's wire edge to the last one's. M7 tracks lie at
x = 0.016 + 0.064 k um, and each band holds 224 tracks.

.. table:: Reserved M7 bands

   ====== ================== ====== ================== ====== ==================
   Band   x (um)             Band   x (um)             Band   x (um)
   ====== ================== ====== ================== ====== ==================
   1      1.472 to 15.776    4      77.248 to 91.552   7      289.216 to 303.520
   2      31.808 to 46.112   5      243.776 to 258.080 8      319.552 to 333.856
   3      46.912 to 61.216   6      274.112 to 288.416
   ====== ================== ====== ================== ====== ==================

The bands hold 1,792 of the block's 5,240 M7 tracks (34.2%). Routing
obstructions keep the block's signals and supply straps out of them from the
floorplan on. On the routed layout of R65 the M7 track check finds 2,201
tracks (42.0%) that hold no shape of the block over the full height, against
2,165 (41.3%) on release 1.4, and none of the reserved ones holds a shape. The
abstract covers M7 except for the bands, each widened by one M7 spacing
(0.032 um) on both sides, so a top-level wire on a band's edge track keeps its
spacing to the block's nearest wire. The floorplan check measures both the
routed DEF and the abstract and fails on a block wire in a band.

6. Clocks
=========

The six clocks are asynchronous to each other and need no balancing between
them. For each clock, the chip balances its own registers that talk to the
block against the block's insertion delay below. The figures are those of the
clock report on the release 1.5 layout of run R65 with its extracted
parasitics. They count from the ideal clock edge at the input of the BUFx4
driver that the constraints place at every input pin, and they carry no
on-chip derate. Memory clock pins count as sinks, so the figures of
``core_clk`` and ``rx_clkN`` are estimates.

.. table:: Clock trees, release 1.5 layout, run R65 (ps)

   ============ ====== ========= ======== ======== ======== ====== ========
   Clock        Corner Registers Memory   Earliest Latest   Skew   Estimate
                                 pins
   ============ ====== ========= ======== ======== ======== ====== ========
   ``core_clk`` SS     31,327    29       312.1    356.1    44.0   yes
   ``core_clk`` FF     31,327    29       185.3    224.6    39.3   yes
   ``rx_clk0``  SS     97        1        81.3     100.2    18.9   yes
   ``rx_clk0``  FF     97        1        48.4     59.5     11.1   yes
   ``rx_clk1``  SS     97        1        65.0     79.8     14.8   yes
   ``rx_clk1``  FF     97        1        37.2     47.2     10.0   yes
   ``rx_clk2``  SS     97        1        65.1     83.5     18.4   yes
   ``rx_clk2``  FF     97        1        37.4     48.4     11.0   yes
   ``rx_clk3``  SS     97        1        70.9     82.0     11.1   yes
   ``rx_clk3``  FF     97        1        40.9     47.6     6.6    yes
   ``tx_clk``   SS     334       0        172.4    174.8    2.4    no
   ``tx_clk``   FF     334       0        101.9    104.6    2.7    no
   ============ ====== ========= ======== ======== ======== ====== ========

The register count of ``core_clk`` includes the 27 memory clock pins named
``clk`` and ``rclk``, which the memory pins count again, so ``core_clk``
clocks 31,300 flops. The 67 spare flops of section 12 are on no tree. The
latest arrival is the insertion delay. The Ottawa-STK block specification,
section 6, holds each tree to a skew of 60 ps and an insertion delay of
380 ps, and every tree meets both at both corners, ``core_clk`` with the
least margin (44.0 ps of skew and 356.1 ps of insertion delay, both at SS,
against 42.2 ps and 349.0 ps, also at SS, on release 1.4). Each memory clock on
``core_clk`` passes a clock gate that is the memory's leaf, placed within
5 um of the memory and joined to the register tree at the depth of the
register leaves around it. The memory's clock pin behind the gate is the
sink that the table counts. The memory pin of each ``rx_clkN`` is an elastic
buffer's write clock, which is not gated.

Sign-off also holds the registers at each clock's ports to within 5% of the
period of the mean arrival at that clock's registers (33.9 ps on
``core_clk``). In R65 the largest spread on ``core_clk`` is at SS, where the
register ``u_rx_core.u_output.select[1]`` is clocked at 349.0 ps against a
mean of 322.7 ps, 26.3 ps apart, and none of the 1,813 registers at
``core_clk`` ports is over the bound. At TT and FF the largest spread is
23.0 ps and 21.0 ps, and every other clock stays within 3.9 ps of its mean.
These arrivals come from sign-off's own timing of the block's constraints,
with the BUFx4 driver, so they differ from the table.

7. Resets
=========

Every reset input is asserted and released asynchronously, and its clock must
run while it is asserted. The minimum lengths below are those of the
Ottawa-STK interface specification, section 2. Inside the block each reset
reaches the first stage of its own two-stage synchronizer within 2 ns.

.. table:: Reset inputs

   ================= ============== ================
   Reset             Minimum length Clock
   ================= ============== ================
   ``core_rst_n``    20 ns          ``core_clk``
   ``rx_rst_nN``     20 ns          ``rx_clkN``
   ``tx_rst_n``      20 ns          ``tx_clk``
   ================= ============== ================

Both ends of a trunk must program the same ``MARKER_INTERVAL``, and the delay
of every lane between the two blocks must stay 15 ns below one marker interval
(below 371 ns at the reset value), which the restart handshake relies on. The
interface specification, section 9, gives the smallest usable interval for a
given lane delay (28 frames for 150 ns). The lane must pass words on without
valid-low cycles while it runs, since two or more such cycles just before a
marker spoil its slot (same specification, section 4.4). A release 1.5 block
keeps the lane word formats of release 1.1, and its mends and those of
release 1.4 act at its own end (sections 4.3, 7.1, 7.2, 8.2 and 8.3 of the
same specification), so it can face a block of releases 1.1 to 1.4, whose
own faults stay at their end, or a release 1.0 block across a trunk, with
the limits given in section 7.1.

8. Timing at the boundary
=========================

The port budgets of the block's constraints are listed below. Each budget
counts from the mean clock arrival at the block's registers, so the chip
meets it when its own registers are clocked at that arrival. A -max budget is
the time outside the block, and every -min budget is 0.

.. table:: Port budgets

   =============================================== ====== ============ ============ ===========
   Pins                                            Dir    Clock        Functional   Shift
   =============================================== ====== ============ ============ ===========
   ``cell_in_valid``, ``cell_in_data``,            in     ``core_clk`` 270 ps       3 ns
   ``cell_out_ready``
   ``cell_in_ready``, ``cell_out_valid``,          out    ``core_clk`` 270 ps       3 ns
   ``cell_out_data``
   ``laneN_rx_valid``, ``laneN_rx_data``           in     ``rx_clkN``  540 ps       3 ns
   ``laneN_tx_valid``, ``laneN_tx_data``           out    ``tx_clk``   540 ps       3 ns
   ``scan_in[k]``, ``scan_out[k]``                 both   chain clock  30% of the   3 ns
                                                                       period
   ``reg_req``, ``reg_write``, ``reg_addr``,       in     ``core_clk`` 2 ns inside  3 ns
   ``reg_wdata``                                          in shift
   ``reg_ack``, ``reg_rdata``                      out    ``core_clk`` 2 ns         3 ns
                                                          in shift
   ``core_rst_n``, ``rx_rst_nN``, ``tx_rst_n``     in     own clock    2 ns inside  3 ns
                                                          in shift
   =============================================== ====== ============ ============ ===========

In the functional mode 30% of the period is 203.4 ps on ``core_clk`` and
361.4 ps on the lane clocks. The register port and the resets have no port
delay there. Their inputs are bounded inside the block as sections 7 and 9
give, and they keep no hold relation. In the shift mode all six clocks run at
100 MHz, and every pin is timed against its domain's clock, the register port
on ``core_clk`` and each reset on its own clock.

The hand-off constraints give these budgets as plain port delays, counted from
the clock edge at the block's pin. Each is the budget plus the clock arrival
at the register that the budget counts from, so the numbers hold at one
corner, and each mode has a file for each corner. An input takes that
register's late arrival for -max and its early arrival for -min, and an output
takes the early arrival for -max and the late one for -min, with the sign
reversed. The arrivals of the release 1.5 layout (run R65), with the
constraints' derates and without the BUFx4 driver, are these.

.. table:: Clock arrival at the reference registers, run R65 (ps)

   ============ ========== ========== ========== ==========
   Clock        SS early   SS late    FF early   FF late
   ============ ========== ========== ========== ==========
   ``core_clk`` 285.8      332.9      178.5      206.7
   ``rx_clk0``  64.5       75.0       40.3       46.5
   ``rx_clk1``  48.7       56.9       30.0       34.8
   ``rx_clk2``  49.6       57.7       30.4       35.1
   ``rx_clk3``  51.0       60.0       32.0       37.3
   ``tx_clk``   132.5      153.3      84.6       97.8
   ============ ========== ========== ========== ==========

For example ``cell_in_data`` has an input delay of 602.9 ps (-max) and 285.8
ps (-min) at SS, and ``cell_out_data`` an output delay of -15.8 ps (-max) and
-332.9 ps (-min). The budgets are those of release 1.1, and each plain port
delay moved with its arrival. Against release 1.4 (run R61) the arrivals of
``core_clk`` came 6.8 to 11.1 ps later at SS and 4.3 to 4.8 ps later at FF,
those of ``rx_clk0`` 5.9 to 10.5 ps later, those of ``rx_clk1`` and
``rx_clk2`` between 1.7 ps earlier and 0.5 ps later, those of ``rx_clk3``
14.4 to 19.1 ps earlier, and those of ``tx_clk`` 10.6 to 19.2 ps earlier, so
the hand-off constraints of release 1.4 do not serve this layout. The
functional mode holds ``scan_en`` at 0 and the shift mode at 1. The
constraints load every output with 3 fF and carry the clock uncertainties
of 20 ps (setup, ``core_clk``), 30 ps (setup, lane clocks) and 8 ps (hold).

9. Register port
================

The register port is a four-phase handshake from a domain asynchronous to
every clock of the block (Ottawa-STK interface specification, section 10.1).
The manager holds ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable while
``reg_req`` is high and for 2 ns before it rises. The block synchronizes
``reg_req`` into ``core_clk`` and samples the request two core cycles after the
synchronized request first rises. It loads ``reg_rdata`` four core cycles
(2.7 ns) before it raises ``reg_ack``. The bounds below keep the block's share
of these windows. None of them has a hold check.

.. table:: Register port bounds

   ================================= ======================================== =======
   Path                              End                                      Bound
   ================================= ======================================== =======
   ``reg_req``                       first stage of its synchronizer          2 ns
   ``reg_write``, ``reg_addr``,      registers that sample the access         2 ns
   ``reg_wdata``
   any start to ``reg_ack``,         output pin                               2 ns
   ``reg_rdata``
   ================================= ======================================== =======

The bounds run from the launching pin without clock latency. The chip must
therefore deliver the inputs within 2 ns of one another and keep the address,
data and ``reg_write`` stable from 2 ns before ``reg_req`` rises until
``reg_req`` falls. ``reg_rdata`` is then settled at the pins before the manager
can see ``reg_ack``.

10. Hold margins
================

Hold is repaired twice, in the clock tree stage on the placement estimate of
the wires and in the repair round on the routed database with the flow's
extraction. Each pass pads every path but the scan hops to its margin first,
then the scan hops to theirs, and leaves alone an end that already meets its
margin. The margins count above the constraints' 8 ps hold uncertainty and
their 5% derates, and the repair round aims 1 ps past each target. They are
these for each class of path.

.. table:: Hold margins by class of path (ps)

   ===================================== ================== ===============
   Class                                 Clock tree stage   Repair round
   ===================================== ================== ===============
   data inputs of registers              8                  7
   memory inputs                         8                  7
   scan inputs (SI)                      4                  8
   ===================================== ================== ===============

The margins rest on a comparison of each end's hold slack at FF under the
placement estimate, the flow's extraction and sign-off's parasitics. It was
made on the release 1.2 layout (R39, a rebuild of R37) and again on R53, R61
and R65. The table gives, for the ends near the margin (sign-off slack under
15 ps), the most by which each estimate read more slack than sign-off.

.. table:: Largest excess of hold slack over sign-off's near the margin, FF (ps)

   ======== ========== =========== ============ ========== =========== ============
   Class    Ends, R39  Placement,  Extraction,  Ends, R65  Placement,  Extraction,
                       R39         R39                     R65         R65
   ======== ========== =========== ============ ========== =========== ============
   scan     3,298      14.8        6.0          231        5.5         2.1
   data     1,133      21.4        4.0          994        22.4        4.7
   memory   194        40.0        4.9          255        39.0        4.9
   ======== ========== =========== ============ ========== =========== ============

The repair round's targets lie at least 2 ps above the largest excess of the
flow's extraction on R39 in every class. In the order of the clock trees
nearly every scan hop lies within one leaf, where the placement estimate
follows sign-off closely, so the clock tree stage pads scan hops to 4 ps
only. The estimate strays by up to 40 ps on memory inputs, which the repair
round then pads on extracted wires. On R65 the flow's extraction read up to
4.7 ps more than sign-off on a data input near the margin, over the 4.0 ps
of R39, and up to 4.9 ps more on a memory input, against 7.9 ps and 5.1 ps
on release 1.4 (R61). The worst data input kept 6.0 ps and the worst memory
input 5.8 ps with sign-off's parasitics.

The hold buffers of the release 1.2 and 1.5 layouts are split below by what
they pad. A buffer pads a data input when the worst hold path of its load
starts at a register of the same clock. Of the others in R65, 1,002 pad
memory inputs, 31 logic, and 17 data inputs and logic.

.. table:: Hold buffers by what they pad, runs R39 and R65

   ================================ ========= =========== ========= ===========
   Class                            R39       R39 (um2)   R65       R65 (um2)
   ================================ ========= =========== ========= ===========
   scan inputs                      8,463     529.7       20        1.3
   data inputs within one clock     3,029     208.4       2,056     157.5
   others                           1,280     85.3        1,050     71.7
   total                            12,772    823.4       3,126     230.5
   ================================ ========= =========== ========= ===========

The block leaves the following hold margins. All are slacks at FF against
constraints that carry the 8 ps hold uncertainty.

- Inside the block, the hold split of R65, timed with sign-off's parasitics,
  reads a worst slack of 9.1 ps on scan inputs, 6.0 ps on data inputs and 5.8
  ps on memory inputs. Sign-off's worst hold slack of R65 is +5.2 ps in both
  modes, on a memory's write data input in the reorder buffer
  (``u_rx_core.u_rob.g_slice[2].u_slice.g_bank[1].u_ram.u_macro``), against
  +5.3 ps on release 1.4 (R61).
- At the outputs, sign-off's worst hold slack of R65 is +62.2 ps
  (``scan_out[13]``), against +61.7 ps in R61.
- At the inputs, against the hand-off constraints, the worst hold slack is
  +9.4 ps on ``cell_in_data`` and +8.1 ps on the lane inputs, on the timing
  view and the routed database alike (section 14).

11. Test
========

The block has 21 scan chains, and chain k runs from ``scan_in[k]`` to
``scan_out[k]``. No chain crosses a clock. Every register of the block is a
scan flop on a chain, apart from the 67 spare flops of section 12. The
chains are ordered after the clock trees are built. The flops of each clock
are taken in the order of a walk of its tree from the clock port, which
visits the later-arriving of two branches first, and within one leaf each
next flop is the one nearest the flop before. The chains of one clock then
share those flops in that order, each keeping the length that placement
gave it, so that a chain covers one part of the tree. No chain ends on a
synchronizer's first stage. In R65, 30,653 of the 32,001 scan hops (95.8%)
lie within one leaf and 92 cross a clock gate, against 13,153 and 12,966 on
the release 1.2 layout (R39).

The chains of the release 1.5 layout (run R65) are listed below.

.. table:: Scan chains, release 1.5 layout, run R65

   ================== ================== ========= ========= =====================================
   Chains             Clock              Length    Output    Pins
   ================== ================== ========= ========= =====================================
   0, 1, 2, 4, 5, 6,  ``core_clk``       1,956     true      ``scan_in[k]``, ``scan_out[k]``
   8, 9, 10, 12, 13,
   14
   3, 7, 11, 15       ``core_clk``       1,957     inverted  ``scan_in[k]``, ``scan_out[k]``
   16 to 19           ``rx_clk0`` to     97 each   inverted  ``scan_in[19:16]``,
                      ``rx_clk3``                            ``scan_out[19:16]``
   20                 ``tx_clk``         334       true      ``scan_in[20]``, ``scan_out[20]``
   ================== ================== ========= ========= =====================================

The sixteen ``core_clk`` chains hold 31,300 flops and all chains 32,022. The
ASAP7 scan flop has only an inverted output, so a chain of an odd length
delivers its bits inverted at ``scan_out[k]``, and one of an even length as
they entered. The scan shift check of R65 shifted 256 bits through each chain
and found every one as the table gives. The ``scan_in`` pins lie at
y = 199.40 to 206.22 um and the ``scan_out`` pins at y = 179.05 to
180.97 um on the west edge. Shift runs at 100 MHz on all six clocks with
``scan_en`` at 1, which opens every clock gate, the memories' included
(section 3 gives the power).

The clock tree stage writes the chain list ``scan_chains.txt``: a line for
each chain with its number, clock and length, followed by its flops from
``scan_in`` to ``scan_out``, named as in the netlist without escapes. It is
not one of the hand-off views of section 13, and the SI connections of the
netlist give the same order.

12. Spare cells
===============

The block holds 67 groups of spare cells, so that a fault found after
tape-out can be mended on the metal masks alone. Each group holds the 20
cells below, in RVT apart from the two tie cells (LVT), in two adjacent rows
3.9 um long. The groups were placed and fixed before the other cells were
legalized around them, 41 on a square grid across the rows and 26 more
beside the registers that the grid left out of reach. Every register lies
within 25 um of a group's centre. The spare check of R65 found the farthest
at 22.3 um (``u_tx.g_link[1].u_framer.next_cell_q[83]``, from group
``spare_g061``).

.. table:: Cells of a spare group

   =========== ====== =============================== ===============================
   Cell        Count  Use                             Inputs tied to
   =========== ====== =============================== ===============================
   SDFHx1      1      scan flop without reset         low
   INVx1       4                                      high
   BUFx3       2                                      high
   NAND2x1     3                                      one low, two high
   NOR2x1      2                                      one low, one high
   XOR2x2      1                                      low
   AO22x1      2      2:1 mux, which the library      one low, one high
                      lacks
   AOI21x1     1                                      high
   OAI22x1     2                                      one low, one high
   TIELOx1     1      low tie of the flop's row
   TIEHIx1     1      high tie of the other row
   =========== ====== =============================== ===============================

Every input of a spare cell is tied, those of the flop and of the cells in
its row to the group's TIELO and those of the other row to its TIEHI. Every
spare output is left open. The flop's D, SI, SE and CLK are all tied low, so
it stands off the clock trees and the scan chains and takes no clock power.
A fix that needs it connects CLK by metal to the nearest leaf net of the
clock it needs. The flop has no reset pin, so a fix that needs a reset builds
it with a spare gate on D. The spare cells are in the netlist as
``spare_gNNN_KIND_M`` with the tie nets ``spare_gNNN_tielo_net`` and
``spare_gNNN_tiehi_net``.

The spare-cell table ``ottawa_stk_spare_cells.txt`` ships beside the
netlist. It is written from the layout and holds a line for each group's
centre, followed by a line for each of its cells, in these columns.

.. table:: Columns of the spare-cell table

   ============== ============================================================
   Column         Content
   ============== ============================================================
   group          ``spare_g000`` to ``spare_g066``
   instance       the cell's instance name, or ``center`` on the group's line
   master         the cell's master, empty on the group's line
   x, y           a cell's lower left corner, or the centre of the group's
                  cells, in um in the block's coordinates
   orientation    the cell's orientation (R0 or MX)
   ============== ============================================================

A metal-only fix changes only the metal layers M1 to M7 and the via layers
V0 to V6. No cell moves and no base layer changes. M8 and M9 carry the supply
grid and stay as they are, and the fix keeps its M7 wiring out of the bands
of section 5, so the block's abstract and its pins stay valid. The fix takes
the spare cells of the group nearest the fault, cuts the tie of each input
that it uses and wires the cell's inputs and output into the logic. The
fixed block is then extracted again and timed in both modes at both corners,
its views are written again, and its netlist is checked for equivalence with
the changed RTL. The spare cells are not compare points of the equivalence
checks, since their outputs drive nothing, and a spare cell that a fix uses
becomes part of the logic that they compare.

13. Hand-off views
==================

Each view and what it was made from and checked against is given below. The
check is the loading of section 14 unless another is named.

.. table:: Hand-off views

   ============================== ========================================= ==========================================
   View                           Made from                                 Checked against
   ============================== ========================================= ==========================================
   ``ottawa_stk.gds``             final DEF streamed with the kit's cell    one top cell whose outline is the
                                  layouts; the memories are empty cells     abstract's; sign-off's drc and lvs
   ``ottawa_stk.lef``             abstract written by the final stage       technology LEF; its pins against both
                                                                            Liberty views and the GDS outline
   ``ottawa_stk_slow.lib``,       timing model of the final database, one   its pins against the LEF, an arc on every
   ``ottawa_stk_fast.lib``        session per corner, functional            connected pin, port arcs against the
                                  constraints without the BUFx4 driver,     routed database (section 14)
                                  extracted wires
   ``ottawa_stk.v``               netlist of the final stage, with the      linked on the kit's LEF and Liberty and
                                  scan chains and spare cells and without   read with both SPEF files
                                  fill, decap and taps
   ``ottawa_stk_slow.spef``,      extraction of the final database with     read on the netlist for each mode and
   ``ottawa_stk_fast.spef``       the kit's rules, in each corner's session corner
   ``func_slow.sdc``,             written by the timing sessions from the   read on the timing views and on the
   ``func_fast.sdc``,             project's constraints, with the port      netlist; none sources a file or needs
   ``shift_slow.sdc``,            budgets as plain numbers of their corner  the sign-off helper
   ``shift_fast.sdc``
   ``func_internal.sdc``,         the same writing, bounds and derates      read on the netlist after the corner's
   ``shift_internal.sdc``         that name cells or pins inside the block  file
   ``ottawa_stk_spare_cells.txt`` the final stage's table of the spare      the spare check, which reads the same
                                  cells (section 12)                        database (section 12)
   ============================== ========================================= ==========================================

In R65, sign-off's lvs traced the GDS's metal and vias to the cells' pins
without extracting devices, since ASAP7 has no LVS deck, and passed. Its drc
ran its deck on 150 of the die's 748 windows and passed. Both take the memories as
their LEF pins.

ASAP7 has one set of extraction rules, so the two SPEF files hold the same
wires. Each timing view is written in a timing session of its own, because
with both corners loaded the fast view takes the slow corner's clock-to-output
and hides hold at the top. The views are of the functional mode only, and the
shift mode is timed flat.

The setup and hold arcs of the timing views carry the derates of the block's
constraints, 5% early and late on cells and wires and 10% on the memories.
Their clock-to-output arcs come out without it, and on the pins of
section 14 the routed design's figure is the view's times 1.05 at SS and 0.95
at FF, to within 1 ps. A chip that puts its own 5% cell derate on the block's
instance therefore gets the block's own clock-to-output. The
views leave out the path exceptions that name an end or a through point, such
as the register port's output bound and the bounds inside the block, which the
hand-off constraints carry instead.

The hand-off constraints set no driving cell, and they leave out the
constraints' own on-chip derates, which the setup and hold arcs of the timing
views already hold and which the chip sets for itself. When
the chip times the block flat from its netlist and SPEF, it reads the corner's
file and then the mode's internal file, whose cell and pin names count from
the block's top. Both internal files hold the 600 ps bounds of the Gray
pointers and lane FIFO words, the 1200 ps bounds of the FIFO side resets and
the memories' 10% derate. The functional one also holds the register port
and reset bounds of sections 7 and 9.

14. Loading check
=================

The views of the release 1.5 layout (run R65) were read together once, in a
fresh timing session, as the chip reads them (the repository's
``handoff-check`` target). The session read the technology LEF, the kit's
cell and memory LEFs and the block's LEF, the GDS (for its top cell and
outline), both Liberty views beside the kit's libraries, a chip netlist of one
block instance, and each mode's file of each corner on the timing views. It
then took the block's netlist in place of the chip's, read both SPEF files for
each mode and corner, and each mode's files with the internal ones. Every step
read without a warning or an error, apart from four notices that the check
lists and passes: the block's netlist replacing the chip's, the two corners'
libraries holding the same cells, each SPEF naming the block where the
session still names the chip, and the kit's FF library lacking four XOR and
XNOR arcs of its SS twin, which the flow's own stages report too. Both
Liberty views hold the LEF's 1,814 signal pins, and every pin that reaches a
cell has its arc at both corners. The check fails, as it must, on a slow
view with the pin ``lane2_rx_valid`` taken out.

The port arcs below compare the timing view with the routed database at the
same corner, on the worst pin of each group. An input's figure is its setup
or hold time at the block's pin, and an output's its delay from the clock edge
at the pin, latest at SS and earliest at FF. No path of the table passes
through a memory.

.. table:: Port arcs, hand-off views of the release 1.5 layout, run R65 (ps)

   ========================= ================== ======= ============= ===============
   Check                     Pin                Corner  Timing view   Routed database
   ========================= ================== ======= ============= ===============
   setup                     cell_in_data[442]  SS      -27.3         -27.3
   setup                     lane0_rx_data[24]  SS      54.0          54.0
   clock to output           cell_out_data[410] SS      607.9         637.9
   clock to output           lane0_tx_data[30]  SS      456.7         479.1
   hold                      cell_in_data[516]  FF      161.1         161.1
   hold                      lane0_rx_data[35]  FF      24.2          24.2
   clock to output           cell_out_data[557] FF      268.9         255.5
   clock to output           lane0_tx_data[7]   FF      185.2         176.0
   ========================= ================== ======= ============= ===============

Setup and hold agree to the tenth of a picosecond. The clock-to-output figures
differ by the derate of section 13 (607.9 ps x 1.05 is 638.3 ps against
637.9 ps, and 268.9 ps x 0.95 is 255.5 ps against 255.5 ps). The routed
figures come from each corner's own session on the final database with its
extracted wires and the functional constraints without the BUFx4 driver.

The check also prints each port arc's slack against the hand-off constraints
of its corner and does not judge it. Against those constraints, with their
8 ps hold uncertainty, the worst hold check of ``cell_in_data`` at FF, on
``cell_in_data[516]``, has a slack of +9.4 ps on the timing view and on the
routed database alike (+6.0 ps on release 1.4), and that of the lane inputs,
on ``lane0_rx_data[35]``, +8.1 ps. The flat netlist without on-chip derates
has no hold slack below 10.3 ps at FF. No hold check of ``cell_in_data`` at
FF is negative on this layout. A chip that times the block through its fast
timing view and drives ``cell_in_data`` at exactly its -min port delay meets
them with 9.4 ps to spare.

The following were not loaded or not checked.

- The GDS's layers and pins, which only sign-off's drc and lvs compare with
  the layout.
- A shift-mode timing view, which is not made.
- The block inside a chip netlist with its SPEF read under the instance. The
  session timed the block's netlist as the top.
- The share of the netlist's nets that the SPEF annotates, which was not
  counted.
- The slack of the flat netlist, which the check reports without on-chip
  derates and does not judge.
- Differences between the timing view and the routed database, which the
  check prints and does not bound.
- The spare-cell table, which the check does not read.

15. Estimates
=============

The kit's memories (``fakeram_256x128``, ``fakeram_256x64``,
``fakeregfile_64x64`` and ``fakeram7_64x21``) have only a typical Liberty view
and abstracts without layout, and the constraints derate them by 10% in place
of 5%. The GDS holds them as empty cells named after their abstracts, the
block's LEF and SPEF take their outlines and pins from those abstracts, and
the internal constraints carry their derate. Every figure of a path through a
memory, the clock figures of ``core_clk`` and ``rx_clkN`` in section 6, the
hold figures of memory inputs in section 10, the static drop in section 2 and
the power of section 3 rest on them and are estimates. The timing views' arcs
in section 14 run between pins and registers and do not.
