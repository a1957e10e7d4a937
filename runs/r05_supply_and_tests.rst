.. ----------------------------------------------------------------------
.. r05_supply_and_tests.rst   Narrow-macro straps, new tests and sign-off
.. ----------------------------------------------------------------------

================================================
R14 to R16 Narrow-macro straps and sign-off
================================================

1. Static drop at the narrow macros
===================================

The whole sign-off run R13 failed only its IR check, at the lane register
file of link 0, lane 1. The run was repeated on the same layout in this
machine's first rebuild, which gave the same figures (R14). The commit of that
rebuild was not recorded, and this record was written at commit 4e8ac7f.

.. code-block:: text

    fail drop/VDD: 3.3491 % (at most 3), 23.4 mV at u_rx_link0.g_lane[1].u_buffer.u_buffer.u_macro (163.49, 30.144)
    fail drop/VSS: 3.0089 % (at most 3), 21.1 mV at u_rx_link0.g_lane[1].u_buffer.u_buffer.u_macro (163.49, 30.144)

The register files are 8.36 um wide and the sequence memory 5.51 um, against
an M7 strap pitch of 21.6 um. The core M7 pairs nearest that register file
stood at x = 154.3 um and 175.9 um, 4.4 um west and 8.2 um east of its edges,
so its current ran along the M6 straps to reach M7. One M7 pair over the
middle of each narrow macro joins its M6 straps to M8 directly.

Added at the floorplan, as a grid of the narrow macros, the pairs moved the
placement and the route stage stopped on one overflowing gcell edge at the
top of the lower payload row (M7, x = 258.8 um). Moving the core M7 pairs out
of the channels as well gave two edges on M3 in a channel where the two rows
meet, and 38 ps of negative setup slack at global route. The pairs are
therefore added after placement, before global routing
(``flow/pdn_straps.tcl``). Placement and the clock trees are then those of
R12, and routing closes as before.

.. table:: Supply trials, judged at global route and by sign-off's ir check

   ======================================== ========== ============ ================ ================
   Trial                                    Overflow   Setup (ps)   Drop VDD         Drop VSS
   ======================================== ========== ============ ================ ================
   R12 layout (R14)                         0          +1.7 (ECO)   3.35%            3.01%
   pairs at the floorplan                   1          -19.3 (GR)   not run          not run
   pairs at the floorplan, core M7 pairs    2          -38.2 (GR)   not run          not run
   out of the channels
   pairs before global routing (R15)        0          +2.0 (ECO)   1.74%            1.50%
   ======================================== ========== ============ ================ ================

The worst VDD point is now a clock buffer beside the lane register files
(12.2 mV), and the worst VSS point the sequence memory (10.5 mV). The drop at
the cells also fell, from 2.0% to 1.74%, since the narrow macros no longer
load the M6 straps around them.

2. Layout R15
=============

R15 was built from commit 6c50a69. The flow's own figures on R15, from the
route and ECO stages and the project's checks with the hand-off SPEF of each
corner:

.. table:: R15 flow figures

   ============================== ========================================
   Item                           R15
   ============================== ========================================
   global route overflow          0 gcell edges
   router violations              0
   ECO setup, hold                +2.0 ps at SS, +4.5 ps at FF
   cells                          132,527 placed instances without fill
   utilization                    69.5%
   SLVT share                     6.5% of cells
   core_clk skew, insertion       51.5 ps, 347.1 ps at SS
   Gray buses, worst bit, spread  236.4 ps, 69.0 ps at SS
   ============================== ========================================

3. Tests for the surviving mutants
==================================

The mutants check of the last landing's CI run drew eight survivors. Six now
fail a run. The other two change no output that any input allowed by the
interface specification can reach, and each has the nearest test instead.

.. table:: Surviving mutants of the last draw

   ====================================================== =============== ===========================================
   Mutant                                                 Caught by       Test
   ====================================================== =============== ===========================================
   8, reach of a position record stuck true               single_stream   records 18 ahead for every stream in turn
   91, group tick inverted at the timeout copy            errors          loss timeout lowered under running timers
                                                                          in each group, at two tick phases
   92, a reached timer lost behind another skip           errors          64 timers reaching 255 together
   96, link-0 token record never frees the window         link_down       16 cells a stream on link 0 alone, then
                                                                          three more within 40 cycles
   97 and 107, link-0 record never raises the gap         link_down       each stream's last cell lost, so that
                                                                          only link-0 records show the gap
   7, release hold of a group stuck low                   none            every stream's delivered count after each
                                                                          core reset (resets)
   109, link-1 consumed count loaded outside its stage    none            1,800 cycles at a link credit of 6 (skew)
   ====================================================== =============== ===========================================

Mutant 7 acts only during a core reset and the 64-cycle counter clear after
it, while every stream entry is empty and no cell or record can reach one, so
no entry is ready to release. Mutant 109 changes a value that is read only in
the cycle of a frame's check, where it equals the correct one. Both remain
survivors of that draw and are listed as open.

All twelve runs pass on the RTL, in 12.9 s together.

4. Whole sign-off run
=====================

The whole sign-off run R16 read the GDS of R15 from a clean build of commit
55227cf, which added the new tests. Its report, shortened:

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 7 (all): rtl/stk_reseq.sv:529: u_rx_core.u_reseq.group_hold[0] stuck at 0
            note: survivor 109 (control): rtl/stk_frame_check.sv:236: u_rx_link1.u_check.check_pending inverted ...
    ERROR sdc          0 of 1 items passed
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
    ERROR exceptions   0 of 1 items passed      (the same run)
    ERROR constrained  0 of 1 items passed      (the same run)
    ERROR clocks       0 of 1 items passed      (the same run)
    figures: power_mw=236.26 setup_slack_ns=0.005468 hold_slack_ns=0.001744
    SIGNOFF FAIL ottawa_stk (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions

The four failed checks share one timing audit of the func mode at SS, which
was still writing its results when its time-out of 60 minutes ended it. In
R13 the same audit finished within its time-out. The machine also ran the
protocol models and a CI run during R16. The configuration now triples every
time-out (``patience = 3``, commit 704d324), and those four checks were run
again alone on the same layout with that configuration (R17). All four
passed, and the audit took about 68 of the run's 93 minutes.

.. code-block:: text

    PASS  exceptions   3 of 3 items passed, 5586 s
    PASS  clocks       40 of 40 items passed, 5588 s
    PASS  constrained  19 of 19 items passed, 5589 s
    PASS  sdc          27 of 27 items passed, 5592 s
    figures: timed_endpoints=1.3128e+05 exceptions=32 excepted_endpoints=1570 max_delays_ns=3.8
    SIGNOFF PARTIAL ottawa_stk (not signed off): 4 passed

Every check has therefore passed on the R15 layout, but in two runs. A
single whole run with the longer time-outs has not been made, so the block
is not signed off.
