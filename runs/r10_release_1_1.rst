.. ----------------------------------------------------------------------
.. r10_release_1_1.rst   Release 1.1 ECO and its sign-off runs
.. ----------------------------------------------------------------------

===========================================
R25 to R29 Release 1.1 ECO sign-off
===========================================

1. Change
=========

Release 1.1 closes finding L5 of the Ottawa-STK design review record, a
false lock on cell payload words that read as markers, together with L1 to
L4, C10, the findings of the release 1.1 review (R11-1 to R11-13) and T1.
The rules are in sections 7.1, 7.2 and 9 of the interface specification and
were checked in the lock and message models before the RTL changed. The RTL
change is three patches in ``eco/``: the deskew's good-slot rule, the view
clear and the ID revision. The testbench patch adds the run
``marker_payload``, folds a lock-loss and a view-clear phase into the run
``restart`` and keeps the errors run's injected errors from spoiling two
slots in a row by chance. The release 1.0 sources and scripts are unchanged.

The ECO stage (``eco/eco.tcl``) works on the routed release 1.0 database.
The patched copy was synthesized with the release script, and the cones
of 82 changed register inputs (aligned, good_before, bad_before, paired,
quiet_count and the view registers of both links, and bits 8 and 9 of the
register read data) and of 64 new registers were copied into the database,
558 gates in all. The 246 gates that then drove nothing were swept. Only
the new cells were placed, with every other cell locked, and only the
touched nets were routed again. A timing round then repaired the patch to
the release's ECO targets of +2 ps setup and +8 ps hold in the flow. The
new registers are plain flops outside the scan chains.

.. table:: Flow slack of the ECO stage, core_clk (ps)

   ============================ ========== ==========
   Point                        Setup SS   Hold FF
   ============================ ========== ==========
   patch at global route        -90.0      -5.8
   after detailed route         -77.3      +1.7
   after the timing round       +3.6       +9.1
   ============================ ========== ==========

The worst path before the round ended at ``u_rx_link1.u_view.view[10]``, a
register whose input the patch rebuilt. The round's setup repair resized 25
gates and its hold repair added 14 buffers.

2. Runs
=======

R25 is ``make eco-signoff SIGNOFF_JOBS=12`` in a clean checkout of commit
``c28c9dd`` with an empty home folder, on an otherwise idle machine. It
cleaned both builds, built release 1.0 from synthesis to GDS, the ECO to its
GDS, ran the project's checks, the M7 check and the equivalence checker on
the ECO's layout, and then ``signoff run signoff/ottawa_stk_eco.toml``. It
took 4,188 s, of which the sign-off command took 3,490 s.

Its release 1.0 DEF and synthesized netlist are byte-identical to those
built in the working tree from commit ``85e32ec`` at the start of the work
(DEF sha256 ``55452819``), and its ECO DEF is byte-identical to the one that
the working tree built (sha256 ``87f15a5a``), so the stages repeat exactly.

Every check passed but ``record``, which had no row for the configuration
``ottawa_stk_eco`` in ``runs/signoff.csv``:

.. code-block:: text

    PASS  frozen       10 of 10 items passed, 425 s
    PASS  slack        36 of 36 items passed, 717 s
    PASS  rtl          7 of 7 items passed, 1341 s
    PASS  bench        20 of 20 items passed, 1831 s
    PASS  mutants      2 of 2 items passed, 2352 s
    PASS  ir           2 of 2 items passed, 2378 s
    PASS  sdc          27 of 27 items passed, 3490 s
    PASS  goals        9 of 9 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ottawa_stk_eco: run once with --record, and commit it
    SIGNOFF FAIL ottawa_stk_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

R26 is the same run with ``SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on commit
``0ec9b53``, which adds the picture and CI's ECO steps to ``c28c9dd``. It ran
beside a CI run for its first 24 minutes and took 5,101 s, of which the
sign-off command took 4,330 s. Its ECO DEF is byte-identical to R25's, and it
ended in SIGNOFF PASS, with every figure as in R25. It wrote the 22 figures
of the configuration ``ottawa_stk_eco`` into ``runs/signoff.csv`` beside
release 1.0's, which it left as they were.

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 3356 s
    PASS  sdc          27 of 27 items passed, 4330 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ottawa_stk_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

R27 is the release run: ``make eco-signoff SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--release`` in a clean checkout of commit ``b3e3fbe``, which
adds only run records to ``0ec9b53``, with an empty home folder, beside a run
of the protocol models on two threads. A first attempt beside a rerun of
``make signoff`` of release 1.0 was ended by the machine's out-of-memory
killer, which stopped the ECO's sign-off process at 15 GB, so the two sign-off
runs were then made one at a time. R27 took 3,436 s, ended in SIGNOFF PASS
under the release bars with nothing open, and gave every figure of R25 again
(setup +7.9 ps, hold +4.9 ps, IR drop 2.73%, power 238.0 mW, 93.3% and 95.0%
of mutants).

.. code-block:: text

    PASS  frozen       10 of 10 items passed, 453 s
            note: placement: frozen.except allows 246 changes
    PASS  bench        20 of 20 items passed, 974 s
    PASS  mutants      2 of 2 items passed, 1970 s
            note: survivor 5 (all): build/release_1_1/src/rtl/stk_stamper.sv:196: bit 3 of
            'stamped_q[stream] & {5{in_member[0][stream%8]}}' inverted in 'group_stamped[stream/8] | ...'
            note: survivor 8 (all): build/release_1_1/src/rtl/stk_reseq.sv:529: u_rx_core.u_reseq.group_hold[0] stuck at 0
            note: survivor 109 (control): build/release_1_1/src/rtl/stk_frame_check.sv:236: ...check_pending inverted ...
    PASS  sdc          27 of 27 items passed, 2806 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS ottawa_stk_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release draw counts only the design's own bench, so R27 lists survivor 5
as well, which R25 and R26 showed as caught by the extra run
``marker_payload``. Their own-bench figures (93.3%) already counted it as a
survivor, so the figure did not move. Section 3 gives the case.

R28 is ``make signoff SIGNOFF_JOBS=8`` of release 1.0 in a clean checkout of
the same commit ``b3e3fbe``, beside the end of the protocol model run and
short testbench runs of up to four threads. It took 3,762 s and ended in
SIGNOFF PASS with every figure of R24 (setup +7.9 ps, hold +4.8 ps, power
238.2 mW, 96.7% of mutants with the extra benches, 93.3% by the design's own
bench). The commits after ``b3e3fbe`` change the text of section 9 of the
interface specification, the message model and its documents, and the ECO's
testbench patch, and no RTL, testbench, script or constraint of release 1.0.

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 2512 s
    PASS  sdc          27 of 27 items passed, 3332 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS ottawa_stk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

R29 is the release run again, on commit ``9359bea``, whose testbench holds
every stream at its window in the run ``single_stream`` (section 3). It was
made with R27's command, from a clean checkout with an empty home folder,
alone on the machine, took 3,495 s and ended in SIGNOFF PASS under the release
bars with nothing open. Its release 1.0 DEF (sha256 ``55452819``) and ECO DEF
(``87f15a5a``) are byte-identical to those of R25 and R27, and every figure
but the mutants is as in R27. Survivor 5 is caught by the run
``single_stream``, so the design's own bench catches 96.7% of the full draw
(95.0% of the control draw). Release 1.1 is commit ``9359bea``.

.. code-block:: text

    PASS  gatesim      24 of 24 items passed, 1678 s
    PASS  mutants      2 of 2 items passed, 2072 s
            note: survivor 8 (all): build/release_1_1/src/rtl/stk_reseq.sv:529: u_rx_core.u_reseq.group_hold[0] stuck at 0
            note: survivor 109 (control): build/release_1_1/src/rtl/stk_frame_check.sv:236: ...check_pending inverted ...
    PASS  sdc          27 of 27 items passed, 2930 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS ottawa_stk_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

3. Figures
==========

The figures below are R25's, beside those of the release run R24.

.. table:: Release 1.1 (R25) against release 1.0 (R24)

   ============================== ===================== ====================== ======================
   Figure                         Bound                 R24, release 1.0       R25, release 1.1
   ============================== ===================== ====================== ======================
   setup, hold slack              0 ps, 0 ps            +7.9 ps, +4.8 ps       +7.9 ps, +4.9 ps
   static IR drop VDD, VSS        3%, 3%                2.73%, 2.59%           2.73%, 2.59%
   power                          none                  238.2 mW               238.0 mW
   core_clk skew, insertion SS    60 ps, 380 ps         44.1 ps, 336.3 ps      44.1 ps, 336.4 ps
   core_clk skew, insertion FF    60 ps, 380 ps         37.3 ps, 203.1 ps      37.3 ps, 203.1 ps
   lane clocks worst, SS then FF  60 ps, 380 ps         17.8 ps, 92.0 ps; 9.6  17.8 ps, 92.0 ps; 9.6
                                                        ps, 52.6 ps            ps, 52.6 ps
   tx_clk, SS then FF             60 ps, 380 ps         2.6 ps, 146.4 ps; 2.4  2.6 ps, 146.4 ps; 2.4
                                                        ps, 92.0 ps            ps, 92.0 ps
   Gray worst, spread at SS       600 ps, 100 ps        201.8 ps, 30.2 ps      201.8 ps, 30.2 ps
   Gray worst, spread at FF       600 ps, 100 ps        92.5 ps, 13.0 ps       92.5 ps, 13.0 ps
   SLVT share of cells            28%                   6.6%                   6.6%
   utilization at the end         none                  69.7%                  69.8%
   free M7 tracks, reserved       a third reserved      46.0%, 34.2%           46.0%, 34.2%
   bench tx, rx, drain            4.5, 4.5, 1.05        4.454, 4.449, 1.001    4.454, 4.454, 1.001
   mutants, design's own bench    85% all, 70% control  93.3%, 95.0%           93.3%, 95.0%
   line, branch coverage          90% each              99.4%, 98.8%           99.4%, 98.8%
   synthesized cells              none                  109,734                110,028
   placed cells                   none                  133,842                134,232
   ============================== ===================== ====================== ======================

The Gray figures are the project's Gray-bus report on the ECO's layout in
R25, which gave all sixteen buses as in the table of ``doc/``, to the tenth
of a picosecond. The table in ``doc/`` was not regenerated, because its
generator ties it to a layout whose every source is a committed file, and
the ECO's sources are a patched copy. The receive figure of the bench moved
because the testbench's far end changed, not the design's path.

The ECO's own targets are goals on the figures of the frozen check, and all
five were met.

.. table:: ECO targets

   ================== ======= ========
   Figure             Goal    R25
   ================== ======= ========
   cells_added        700     636
   cells_removed      300     246
   cells_resized      50      5
   cells_moved        0       0
   nets_rerouted      2000    1,259
   ================== ======= ========

The frozen check found no change of ports, pins, pin order, outline or
supply grid above M7 (V7, M8, V8 and M9), and no moved cell, with the 246
swept gates listed as exceptions. The project's M7 check on the ECO's DEF
and abstract found 46.0% of the tracks free and no shape in a reserved track.

By the design's own bench, the release 1.1 draw of mutants left survivors 5,
8 and 109. Survivors 8 and 109 are the cases of release 1.0. Survivor 5 is new
to the 1.1 draw: bit 3 of stream 51's term in the stamper's select of the
stamped count, inverted. That count is read only when a freed record of the
stream arrives while a cell of it waits at its window, and only the run
``single_stream`` holds a stream there, one chosen at random. The extra run
``marker_payload`` catches it. Survivor 3 of release 1.0, the deskew quiet
flag of link 0 held low, is now caught by the design's own bench, through the
lock-loss phase of the run ``restart``.

Commit ``9359bea`` gives survivor 5 a better test. The run ``single_stream``
now holds every stream in turn at its window, with a far end that frees one
cell every 200 lane cycles, until a token record that frees no cell has
reached a waiting cell at each stamped count modulo 32, and each stream must
reach exactly 16 cells beyond its tokens. On the patched RTL the run passed
for seeds 1, 2 and 3. With the mutant written into a copy of the RTL by hand
it failed for seeds 1 and 2, first on streams 48 to 50, which the mutant
admits late, and then with ``stream 51 sequence 32 stamped with only 16
freed``. The run now lasts 528 us of simulated time and about 20 s in the
sign-off simulator, and the twelve runs together took 26 s in a bench-only
sign-off run, against 9 s before. In the release run R29 the design's own
bench caught survivor 5 in the run ``single_stream`` and left survivors 8
and 109.

4. Equivalence
==============

Sign-off's equiv check proved the final netlist equal to the resynthesized
patched RTL. Its rtl check proved every output, clock, reset and macro input
and 30,603 of 30,973 register next states, and left 370 of 97,208 compare
points on 64 random runs of 20,000 cycles, which found no difference (364 of
97,016 at release 1.0). The open points are the CRC-32 terms of both frame
checks, the stamper's and the sprayer's CRC shares and the marker CRC-8 of
the deskew: wide XOR trees that synthesis rebuilds, in modules that the ECO
did not change. Register names were already kept through synthesis, so the
note's suggestion does not apply. The equivalence checker of the flow
(``make eco-equiv``) proved the whole ECO netlist equal to the patched RTL
with a checked certificate, these points included.

5. Not run or open
==================

* The hand-off views were rebuilt from the ECO's database by the project's
  checks in R25 and read together by its loading check. The LEF is
  byte-identical to release 1.0's, and the port budgets moved by 0.5 ps at
  most.
* The Gray-bus table in ``doc/`` was not regenerated from the ECO's layout,
  whose report gives the same figures (section 3).
* Survivors 8 and 109 remain, as at release 1.0.
* The new run phase was checked against survivor 5 written into the RTL by
  hand and in R29's draw; the specification bounds admission at the window
  from above only, so a block that admits late is caught by this phase and by
  the throughput bounds, not by a stated rule.

6. Release 1.1 in brief
=======================

Release 1.1 changes the receive rules of the link, as sections 7.1, 7.2 and 9
of the interface specification give them, to close finding L5 of the review
record: a cell whose payload words read as good markers could make a hunting
link align on traffic, take a view from it and close the trunk until a reset.
A marker slot now counts only when the frame that ends at it passed its check,
its pair follows that frame without a pause, the first lane holds no control
word there, and, until the link aligns, both lanes show a marker. A lock on
cell words therefore never aligns, and the link is aligned again within 7
marker intervals, twice the lane delay and 150 ns. A restarting marker with
another epoch clears an old view at once (C10, L1). The lane word formats are
unchanged, so a 1.1 end works with a 1.0 peer, and the direction toward the
1.1 end is protected. The ID register reads revision 0x02. The lock model and
the message model check the rules, and a review of them, without the RTL,
found R11-1 to R11-13, which were settled in the rules before the RTL
(``doc/design_review.rst``). Reading the restart unit against section 9
afterwards found that it counts a link for restart steps 2 to 4 only while its
view also shows aligned 1, as it has since release 1.0, where the text had
counted every link the end is aligned on (D1). Section 9 now states both
rules, and the message model checks the unit's rule at both ends and against a
peer with the other rule (``make model-restart``).

Release 1.1 is a functional ECO on the routed release 1.0 database. At
commit ``9359bea`` the release 1.0 RTL, scripts and ``make signoff`` are unchanged and rebuild
release 1.0. The RTL and testbench changes are patches in ``eco/``, each
naming its findings, and ``make eco-signoff`` builds release 1.0, applies the
patches to a copy, resynthesizes it, copies the cones of the 82 changed
register inputs and 64 new registers into the routed database, sweeps the dead
gates, places and routes only the patch, repairs its timing to the release 1.0
ECO targets (+2 ps setup, +8 ps hold in the flow), and runs the checks and
``signoff run signoff/ottawa_stk_eco.toml``. That configuration includes the
same locked limits, freezes the ports, pins, pin order, outline, the supply
grid above M7 and the place of every cell that stays, and holds the ECO's own
goals. ``eco/README.rst`` describes the ECO, and ``runs/r10_release_1_1.rst``
records R25 to R29. The release run R29 is the first with the testbench of
commit ``9359bea``, in which the run ``single_stream`` holds every stream at
its window, so the design's own bench catches mutant 5 of the release 1.1
draw, which R27 had left.

.. table:: Release 1.1 (R29) beside release 1.0 (R24)

   ============================== ===================== ====================== ======================
   Figure                         Bound                 R24, release 1.0       R29, release 1.1
   ============================== ===================== ====================== ======================
   setup, hold slack              0 ps, 0 ps            +7.9 ps, +4.8 ps       +7.9 ps, +4.9 ps
   static IR drop VDD, VSS        3%, 3%                2.73%, 2.59%           2.73%, 2.59%
   power                          none                  238.2 mW               238.0 mW
   core_clk skew at SS, FF        60 ps                 44.1 ps, 37.3 ps       44.1 ps, 37.3 ps
   Gray worst, spread at SS       600 ps, 100 ps        201.8 ps, 30.2 ps      201.8 ps, 30.2 ps
   Gray worst, spread at FF       600 ps, 100 ps        92.5 ps, 13.0 ps       92.5 ps, 13.0 ps
   SLVT share of cells            28%                   6.6%                   6.6%
   bench tx, rx, drain            4.5, 4.5, 1.05        4.454, 4.449, 1.001    4.454, 4.454, 1.001
   mutants, design's own bench    85% all, 70% control  93.3%, 95.0%           96.7%, 95.0%
   synthesized, placed cells      none                  109,734, 133,842       110,028, 134,232
   verdict                        SIGNOFF PASS          SIGNOFF PASS, release  SIGNOFF PASS, release
   ============================== ===================== ====================== ======================

The hand-off views and the integration notes were rebuilt from the release 1.1
database. The LEF is byte-identical to release 1.0's, and the port budgets
moved by 0.5 ps at most. The Gray-bus report on the release 1.1 layout gave
every bus as in the table of ``doc/``, which was generated from R24. ``make
signoff`` of release 1.0 was run again as R28 on commit ``b3e3fbe`` and ended
in SIGNOFF PASS with R24's figures. The later commits change no RTL,
testbench, script or constraint of release 1.0, and R29 rebuilt its layout
byte for byte, but R28 was not repeated on the final commit.
