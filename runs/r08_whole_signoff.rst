.. ----------------------------------------------------------------------
.. r08_whole_signoff.rst   Whole sign-off run of the closed block
.. ----------------------------------------------------------------------

========================================
R23 Whole sign-off run of the C9 layout
========================================

1. Run
======

R23 is one whole run of ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=12`` in a clean checkout of commit 39f2d96, with an empty home
folder. It cleans the flow's build, builds the layout from synthesis to GDS
with the pinned thread count of 6, runs the project's checks and then
``signoff run signoff/ottawa_stk.toml -j 12 --out build/signoff/full
--record``, with nothing carried over from another run. It started at 07:29
on an otherwise idle machine, and CI of the same commit ran beside its last 90 minutes (from 08:30), while the timing audit and mutants ran. It took 7,908 s (2 h 12 min), of which the
sign-off command took about 6,920 s. Its layout reproduces R22, with the five
memory clock leaves that the ECO round now sizes.

Two earlier starts were stopped. The first, at commit 2928562, was stopped
when its design check failed: the bench held 13 runs, and sign-off takes at
most 12, so ``lane_stall`` became an extra bench. The second, at commit
b5bfd1a, stopped in its own project checks before the sign-off command ran:
core_clk skew at SS was 63.9 ps against 60, from five memory clock leaves of
BUFx4 (commit 39f2d96 sizes them).

2. Report
=========

The run's verdict lines:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 2735 s
    PASS  drc          3 of 3 items passed, 3191 s
    PASS  routing      6 of 6 items passed, 3237 s
    PASS  mutants      2 of 2 items passed, 3418 s
    PASS  ir           2 of 2 items passed, 3440 s
    PASS  clocks       40 of 40 items passed, 6917 s
    PASS  sdc          27 of 27 items passed, 6920 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ottawa_stk: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

3. Figures
==========

The table compares R23 with R16, the last whole run, on the R15 layout.

.. table:: Sign-off figures, R16 against R23

   ============================ ================ ================
   Figure                       R16              R23
   ============================ ================ ================
   setup slack (func, SS)       +5.5 ps          +7.9 ps
   hold slack (FF, both modes)  +1.7 ps          +4.8 ps
   static drop VDD, VSS         1.74%, 1.50%     2.73%, 2.59%
   power                        236.3 mW         238.2 mW
   synthesized cells            109,564          109,707
   wire length                  1,139,640 um     1,148,509 um
   bench tx, rx, drain          4.454, 4.449,    4.454, 4.449,
                                1.001            1.001
   ============================ ================ ================

Hold is 3.8 ps under the ECO round's +8.6 ps, and setup 4.3 ps over its
+3.6 ps, as the targets of ``r07_m7_bands_and_closure.rst`` foresaw. The drop
rose because the grid has no M7 straps inside the reserved bands over the
wings; the worst point is the east payload memory of slice 3. The project's
checks in the same run passed: core_clk skew 44.1 ps at SS and 37.3 ps at FF,
Gray buses at most 201.8 ps and 30.2 ps of spread at SS, SLVT 6.6%,
utilization 69.7%, four-state, scan shift through all 21 chains and the
hand-off views. The M7 track check on its layout found 2,412 free tracks
(46.0%).

4. Not run
==========

The release run (``--release``), which compares figures with this record, was
not run. Frozen, antenna, rebuilt, levels and faults had nothing to judge, as
the report says. The mutants and coverage checks ran the extra bench
``lane_stall``; the bench check runs the design's twelve runs only.
