.. ----------------------------------------------------------------------
.. r04_route_closure.rst   Protocol RTL, route closure and the first GDS
.. ----------------------------------------------------------------------

=====================================================
R08 to R13 Protocol RTL, route closure and first GDS
=====================================================

1. Protocol RTL at the clock-tree stage
=======================================

The RTL took the control-word accept bit, position records of 21 bits and the
order rule for token records (R08). The clock-tree stage then missed core_clk
by 108.4 ps with 13.3 ns of negative slack, and synthesis grew from about
99,500 to 113,362 cells. No commit holds the RTL of R08 and R09, since commit
b0bca41 carries it together with the new compare described below. This record
was written at commit 5bdd6f6. Of the 80 worst endpoint groups, 69 ended in the
stream entries' position-record compare.

.. code-block:: text

    -63.4  u_rx_core.u_reseq.g_stream[*].u_entry.head[13] -> u_entry.ahead[3]
    -55.0  u_rx_core.u_reseq.group_record_next[*]        -> u_entry.ahead[1]
    -50.1  u_rx_core.u_reseq.u_tokens.taken_record[*]    -> u_tokens.offer[*]

Each entry compared the record's upper 16 bits with its head, for both links.
The resequencer now reads the upper head bits of the record's stream once, as
the window read does, compares them with the record less none, one and two,
and each entry picks one of the three by its borrow and by a wrap of its head
since the read. The clock-tree stage then missed by 2.0 ps, and synthesis
gave 109,474 cells. A later stage put the output register's clock gate, whose
enable waits for ``cell_out_ready``, at 30 ps short against the gate's early
clock; one gate for each 64-bit chunk mended it.

2. Route closure
================

Global routing of R08 overflowed on 32 gcell edges, 27 of them in the top
gcell rows under the ``cell_in`` pin field and the rest in the payload
channels. Every edge was one track over the capacity left by the layer
adjustments. The transmit path (input register, stamper, framers and most of
the sprayer) filled the north band, and the probes below, each a global route
on the clock-tree database, decided the fixes.

.. table:: Overflowing gcell edges at the clock-tree stage

   =================================================== ========== =============
   Change from R08                                     Overflow   Setup (ps)
   =================================================== ========== =============
   none                                                24         -2.0
   density 0.50                                        3          +3.2
   soft blockage 8 um under the pin field              19         +1.0
   one site of padding each side of every cell         3          -74.4
   pins fixed (no ``-skip_io``), density 0.60          6          +2.8
   pins fixed, density 0.50                            5          +6.5
   pins fixed, density 0.50, pin strips                0          -37.7
   =================================================== ========== =============

The placer had been run with its pins free to float, which also switched off
its timing and routability aims: with the pins fixed, the placed slack before
repair went from -410 ps to -64 ps. The remaining edges were in the channels,
in the gcell column beside the payload pin edges, and a strip of one
micrometre there now holds wires only. The first full flow (R10) ended global
routing with no overflow and detailed routing with no violation, and the ECO
stage met setup by 1.7 ps and hold by 5.4 ps.

Later draws, after the supply changes below, left one to three edges at the
middle of the channels where the two macro rows meet. The channel there
carries the lower row's read data and the upper row's write data at once. At
12 um in place of 10, and with the placer swelling cells at nine tenths of a
gcell edge, the route closed again (R11).

3. Sign-off on the layout
=========================

The first sign-off run on the routed design (R10, every item but the function
ones) failed three layout items and passed the rest, slack and routing
included.

.. table:: First sign-off on the layout and the fixes

   ============ ============================================ ==========================================
   Item         Finding                                      Fix
   ============ ============================================ ==========================================
   structure    45 unread inputs                             the sequence field of a transmitted cell
                                                             and bits 31 to 8 of ``reg_wdata`` are
                                                             unread by the specification, and listed
   lvs          1,251 n-wells reached no tap                 the pin strips are removed before fill
   ir           5.47% on VDD, 5.12% on VSS, at the counter   M5 straps at 1.08 um over the register
                register files                               files and the sequence memory (R11: 4.59%
                                                             at a lane register file, 3.0% at cells),
                                                             then M8 and M9 at a pitch of 10.8 um (R12)
   ============ ============================================ ==========================================

An M7 pitch of 10.8 um as well took the channels back to two overflowing
edges, so M7 keeps its pitch of 21.6 um.

.. table:: Flow runs

   ==== ============================================ ========== ========= ======== ======== ======= ============
   Run  Change                                       Overflow   DRC       ECO WNS  ECO hold Cells   Commit
   ==== ============================================ ========== ========= ======== ======== ======= ============
   R09  protocol RTL, old flow                       32         not run   n/a      n/a      131,952 none
   R10  pins fixed, density 0.50, pin strips         0          0         +1.7     +5.4     131,414 fc9d1d6 flow
   R11  12 um channels, swelling at 0.9, small       0          0         +14.4    +5.3     134,127 a244b6f
        memories' M5 straps
   R12  M8 and M9 at 10.8 um                         0          0         +1.7     +5.4     132,525 ba81659
   ==== ============================================ ========== ========= ======== ======== ======= ============

Slack is the flow's own, on extracted wires, at SS for setup and FF for hold.
R10 ran the flow of commit fc9d1d6. Whether its RTL already held the output
register's chunk clock gates of de016e7, committed at the same time, is not
recorded.

4. Whole sign-off run
=====================

The whole sign-off run (R13) read the GDS of R12 after an ECO round with a
slew margin of 10%, which sign-off's extraction had shown one hold buffer to
need (0.321 ns against 0.32). Its layout and configuration are those of commit
35b0cb3. Its report, shortened:

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  clocks       40 of 40 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.3491 % (at most 3), 23.4 mV at u_rx_link0.g_lane[1].u_buffer.u_buffer.u_macro
            fail drop/VSS: 3.0089 % (at most 3), 21.1 mV at u_rx_link0.g_lane[1].u_buffer.u_buffer.u_macro
    FAIL  mutants      2 of 3 items passed
            fail pending/all: nothing fails under the pending row ottawa_stk:mutants:all: remove the row
    figures: setup_slack_ns=0.005461 hold_slack_ns=0.002118 power_mw=236.4 die_area_um2=70623
    SIGNOFF FAIL ottawa_stk (not signed off): 26 passed; failed: mutants, ir

The mutants row has since been removed, and the IR drop stands in the
pending list. A trial of M7 straps over the register files, after the run,
took the channels back to two overflowing edges and was not kept. Nothing of
the run was waived.
