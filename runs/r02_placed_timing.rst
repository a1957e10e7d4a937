.. ----------------------------------------------------------------------
.. r02_placed_timing.rst   Placed timing and the RTL pipelining rounds
.. ----------------------------------------------------------------------

==============================
R02 Placed timing of core_clk
==============================

The first placement (R02) missed core_clk by 792 ps with 2,994 ns of negative
slack, while the lane clocks and ``tx_clk`` met. Its RTL, like that of R01, is
held by no commit, and this record was written at commit b635ac6. A script
that groups the failing endpoints by start and end register showed the causes.

.. code-block:: text

    -792.0  u_rx_link1.u_deskew.pair_index -> u_rx_link1.u_check.data_term
    -791.9  u_tx.u_stamper.clear_active_q  -> u_rx_core.u_reseq.read_head
    -745.7  u_rx_core.u_merge.check_cell   -> u_rx_core.u_reseq.update_overrun
    -685.6  u_rx_core.u_reseq.u_tokens.offer -> u_tx.g_lane[*].u_lane_fifo.storage
    -623.9  u_core_reset_sync.stage2       -> u_rx_link0.g_lane[*].u_buffer.u_core_reset_sync.stage1

Each was fixed in the RTL at its cause. The CRCs became parity trees, the
accept flag and the token record became registers, the window read got a
stage of its own with a one-hot stream select, the release scheduler became
two stages, the framer writes the lane FIFOs from an output register, and each
unit registers its own copy of the core reset. The last cross-clock group was
a constraint matter and is bounded in the crossing constraints.

.. table:: Placed core_clk slack through the rounds

   ===================================== ========== =========== ============== ==========
   State                                 WNS (ps)   TNS (ns)    Cells (synth)  RTL
   ===================================== ========== =========== ============== ==========
   first RTL (R02)                       -792       -2,994      87,612         none
   first pipelining round                -348       n/a         about 95,000   9f3f1f8
   second round, mixed Vt                -368       -137        100,247        a1cc6f2
   second round, LVT first               -328       -74         99,414         a1cc6f2
   second round, placement repair (R03)  +9.7       0.0         99,414         a1cc6f2
   ===================================== ========== =========== ============== ==========

The last row came from a timing repair after global placement on the LVT-first
netlist, which sizes all cells together. It raised the placed area from
41,700 to 45,274 um2 (67% utilization). The clock-tree stage of the flow runs
the same repair at both corners, and reached +15.0 ps of setup and +10.0 ps of
hold (R04), so the plan's goal of placed timing within 5% of the period is met
after repair and not before it.

The RTL column gives the commit that holds each round's RTL. The layout flow
was first committed later (d0acd02), so no commit is known to hold the
placement scripts of these rounds.
