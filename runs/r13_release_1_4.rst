.. ----------------------------------------------------------------------
.. r13_release_1_4.rst   Release 1.4 function mends and layout
.. ----------------------------------------------------------------------

=============================================
R55 onward Release 1.4 function mends
=============================================

1. Faults and mends
===================

Release 1.4 mends three faults of the release 1.3 RTL, each of which lost
cells or kept a link down with inputs that the interface specification
allows. Each has a run in the design's bench that fails on the release 1.3
RTL and passes on the mended one (Verilator, the bench's fixed seed).

.. table:: Bench runs of the mends

   ==================== ============================================================ ============ =======
   Run                  First failure on the release 1.3 RTL                         Mended       Seconds
   ==================== ============================================================ ============ =======
   ``tx_reset_service`` status 0x16F 14.7 ns after ``tx_rst_n`` rose, link 0 in      BENCH PASS   1.1
                        service before requalifying; a cell frame of stream 8
                        10.5 ns after the release
   ``deskew_turns``     interval 9, lane 0 20 words behind: link 0 not aligned       BENCH PASS   3.1
                        24 intervals after the start (9 of 72 trials)
   ``token_skew``       stream 27 sequence 69 sent with 16 cells in flight, then     BENCH PASS   3.3
                        dropped by the far end as an overrun
   ==================== ============================================================ ============ =======

Transmit reset. The receive link cleared its view only while its elastic
buffers were in reset, and a framer started its held cell behind the first
marker after the reset, about 500 ns before the peer could have qualified a
view again and while it still held its lock on the old word positions. The
view is now cleared while a lane FIFO of the link is in reset too, and the
framer keeps its held cell after such a reset until the link is in service.

Deskew. At a release of the hold the lane that had held read its H buffered
words at one a core cycle, 1.78 a lane word, and the other lane reached H
first when the skew exceeded 0.437 of the marker spacing, so the two could
take turns for good. The held lane now drops its buffered words. The
elastic buffer's consume pointer jumps to the write pointer as last seen,
and the pointer sent to the write side follows one step a cycle, so it stays
a Gray count and only makes the full test early.

Token records. A record that the slower link delivered 16 or more releases
late read as ahead modulo 32, the copy jumped forward and the stream overran
the peer's window. The stamper now keeps for each stream the link of the
record that last set its copy and two move counts, since the last tick of a
guard timer (10 x ``MARKER_INTERVAL`` + 65 core cycles) and in the period
before, saturating at 7. A record of the other link is judged only while
neither has saturated. A first rule that took the other link's records only
once the copy had stood for two ticks failed the bench's ``single_stream``
run (a record reached its window at 24 to 31 of the 32 stamped counts),
since the peer sends a changed count on one link only.

The rule was model-checked with the new token model (Ottawa-STK protocol
model, section 6), ``make model-token`` on two threads: five configurations
pass (119,496 to 9,950,878 states, 1 to 82 s), and the range check alone, a
tick period equal to the path, a saturation value one too large and a check
without the earlier count all fail on their property.

2. Review of the mends
======================

A reviewer who had no part in the mends read them against the interface
specification and the RTL and ran the bench with runs of their own. Three
findings were serious: the view could qualify again on markers the peer had
formed before it saw two bad slots (12 cells lost in 3 of 16 resets at
``MARKER_INTERVAL`` 4), position records covered the held cells so that the
peer's loss timer skipped them, and a skew of H - 1 words failed at some
clock phases (M 4, 6, 12 and 13). The second mends keep the view clear
after a lane FIFO reset until a good slot shows the peer not aligned one
interval after it, or for four intervals, withhold position records while a
framer waits, and release the hold at H + 2 words. The review's runs then
lost no cell started after a release in about 1,800 per run at
``MARKER_INTERVAL`` 4, 8, 16 and 64 (two seeds each), and every skew of
H - 1 words aligned at M 4, 6, 9, 12, 13 and 20 on both lanes. The findings
are R14-1 to R14-12 of the design review record.

3. Layout trials (R55 to R60)
=============================

Each trial built the mended sources to GDS with ``make gds`` in a clone of
its own, keyed on content, so that unchanged stages were taken over.

.. table:: Layout trials of release 1.4

   ===== ============================================ ======== ======== ======== ======== =====================================
   Run   Change                                       Cells    Setup ps Hold ps  Overflow Outcome
   ===== ============================================ ======== ======== ======== ======== =====================================
   R55   first mends (RTL of 4be08cc)                 131,252  +7.5     +3.3     none     routed clean; sign-off's slack, power
                                                                                          and goals on it: cell area 21,561 um2
                                                                                          and power 137.79 mW over the release
                                                                                          1.3 goals
   R56   R55 with a clock gate per eight streams on   129,840  -13.7    -9.0     2 edges  stopped at global route (144.5, 68.1)
         the stamper's new registers
   R57   second mends (RTL of b4ac3fd)                131,867  +5.9     -16.7    1 edge   stopped at global route, M4 at
                                                                                          (222.3, 167.6), resequencer
   R58   R57 with placement density 0.48              131,867  +5.9     -16.7    1 edge   the same route as R57
   R59   R57 with an 18% route reserve                131,867  +5.7     -13.1    1 edge   the edge moved to (222.3, 169.3)
   R60   R57 with the routability target at 0.85      130,247  -0.4     +9.1     none     the repair round ended 2.4 ps short
                                                                                          of its 2 ps setup target
   ===== ============================================ ======== ======== ======== ======== =====================================

Setup and hold of R55 are sign-off's, the others the flow's at the stage
reached (global route for R56 to R59, the repair round for R60). The
global router's last message in R57 to R59 was ``1 gcell edges exceed the
adjusted capacity by 1 tracks; all have free tracks``, on nets of the
resequencer's record registers. The clock gates of R56 were dropped with
that layout; they would save the clock pins of 448 registers, about
0.3 mW by the stamper's share in the block specification's power plan.
The repair round of R60 stops where further steps cost more area than they
gain, and its setup target is listed as pending (signoff/pending), since
sign-off read 3.2 to 4.2 ps more setup than the flow on R53 and R55.

4. Release layout and whole sign-off (R61)
==========================================

R61 is ``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` from a clean
checkout of commit ``826638d`` with an empty home folder: the flow to GDS,
the project's checks and the whole sign-off run, 6,036 s in all. Its layout
is R60's, and the flow ended at -0.3 ps of setup and +9.1 ps of hold in its
own extraction. The run ended in SIGNOFF PASS with 28 checks passed and
wrote its figures to ``runs/signoff.csv``.

.. code-block:: text

    PASS  slack        36 of 36 items passed, 1728 s
    PASS  bench        20 of 20 items passed, 2309 s
    PASS  coverage     3 of 3 items passed, 2785 s
    PASS  power        8 of 8 items passed, 3406 s
    PASS  mutants      2 of 2 items passed, 4360 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 3 (all): rtl/stk_stamper.sv:227: '!rst_n || restart_clear' stuck at 0 ...
            note: survivor 28 (all): rtl/stk_rx_link.sv:136: u_rx_link0.guard_short[6] stuck at 0 ...
            note: survivor 106 (control): rtl/stk_rx_link.sv:150: '!peer_down && guard_count < guard_long' inverted ...
    PASS  clocks       40 of 40 items passed, 5448 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS ottawa_stk: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

.. table:: Release 1.3 layout against release 1.4 layout

   ============================== ================== ==================
   Figure                         R53 (release 1.3)  R61 (release 1.4)
   ============================== ================== ==================
   synthesized cells              110,111            113,430
   registers                      30,973             31,593
   placed cells                   127,376            130,247
   cell area um2                  21,030.0           21,522.6
   standard cells without spares  20,891.3           21,383.9
   utilization                    69.3%              70.0%
   setup, hold ps                 +6.0, +5.1         +5.2, +5.3
   power mW                       137.18             138.19
   static drop VDD, VSS           1.49%, 1.26%       1.29%, 1.74%
   hold buffers                   2,653              2,741
   SLVT share                     6.6%               7.0%
   mutants all, control           96.7%, 95.0%       90.0%, 90.0%
   line, branch coverage          99.4%, 98.8%       99.5%, 98.9%
   ============================== ================== ==================

The mends add 3,319 synthesized cells, 620 registers and 455 um2 at
synthesis (43,238.3 to 43,692.8 um2 of cells and macros, gate counts of the
synthesis reports), and the goals of release 1.4 add that area to release
1.3's cell area goal and allow 1% on release 1.3's power. The project's
utilization and standard-cell bounds of release 1.3 stay pending. Mutant
survivors 3, 28 and 106 are new with the mends, and the design's own bench
catches 90.0% of both draws against 96.7% and 95.0% in R53. The further bench
runs were not run against those mutants alone.

5. Release run
==============

No run under the release bars was made for release 1.4. R61 took 6,036 s,
against 3,469 s for R53, with the project's integration reports made beside
it, and a second whole run did not fit in the session. It is the first open
item of the README.

6. Not run or open
==================

* The run under the release bars (section 5).
* The repair round's setup target of 2 ps in the flow's extraction
  (pending; sign-off reads +5.2 ps).
* The order check's throughput cost, R14-7 and R14-8 of the design review
  record, and the clock gates of R56.
* Mutant survivors 3, 28 and 106.
* The bench judges the return to service after a transmit reset against the
  two-slot rule of 7.2, not against the guard, whose bound rests on the
  review's runs.
