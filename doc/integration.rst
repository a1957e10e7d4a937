.. ----------------------------------------------------------------------
.. integration.rst   Ottawa-STK notes for chip integration
.. ----------------------------------------------------------------------

=============================
Ottawa-STK integration notes
=============================

Ottawa-STK is delivered as one hard block with its GDS, LEF, Liberty views at
the slow and fast corners, the routed netlist, SPEF and the constraints of
both modes. The chip instantiates it once per stack trunk. These notes give
what the level above must provide and what it must leave alone.

1. Placement and edges
======================

The block's long edges face north and south. The switch core abuts the north
edge, which carries both cell buses and ``core_clk``. The PHY lanes and their
clocks enter at the south edge, and the register port and scan at the west
edge. The pins of each 128-bit slice of ``cell_out_data`` lie above that
slice's channel, so the top level's bus to the switch core should keep the
same order.

.. table:: Edges

   ====== ==================================================================
   Edge   Pins
   ====== ==================================================================
   north  ``core_clk``, ``core_rst_n``, ``cell_in_*``, ``cell_out_*``
   south  ``rx_clkN``, ``rx_rst_nN``, ``laneN_rx_*``, ``tx_clk``, ``tx_rst_n``,
          ``laneN_tx_*``
   west   ``reg_*``, ``scan_en``, ``scan_in``, ``scan_out``
   ====== ==================================================================

2. Routing and supply
=====================

Signal routing inside the block uses M1 to M7. A third of the M7 tracks over
the block is free, and the top level may route the switch core's buses to the
next SerDes there. M8 and M9 carry the supply, and the block's ``VDD`` and
``VSS`` pins lie on them. The block's static drop is held within 3% of the
supply on each rail. The drops of the levels add, so the top level's own
budget must be the chip's limit less that share.

3. Clocks and resets
====================

The six clocks are asynchronous to each other and need no balancing between
them. The block's insertion delay is at most 380 ps on each clock, which the
top level's tree should allow for at the block's clock pins. Every reset input
is asserted and released asynchronously and must be held for at least 20 ns
with its clock running. Both ends of a trunk must program the same
``MARKER_INTERVAL``, and the delay of every lane between the two blocks must
stay below one marker interval (387 ns at the reset value), which the restart
handshake relies on.

4. Timing at the boundary
=========================

The cell bus ports are timed for 270 ps of the core cycle outside the block,
the lane inputs for 540 ps after ``rx_clkN`` and the lane outputs for 540 ps
before ``tx_clk``. The register port is asynchronous: its inputs must settle
within 2 ns of one another, and its address, data and ``reg_write`` must be
stable from 2 ns before ``reg_req`` rises until ``reg_req`` falls.

5. Test
=======

The block has 21 scan chains, each with its own ``scan_in`` and ``scan_out``
pin. Sixteen are clocked by ``core_clk``, one by each lane clock and one by
``tx_clk``. The ASAP7 scan flop has only an inverted output, so a chain's data
leave it inverted or not according to its length. Shift runs
at 100 MHz on all six clocks with ``scan_en`` at 1.
