.. ----------------------------------------------------------------------
.. r09_release.rst   Release 1.0 run of the signed-off block
.. ----------------------------------------------------------------------

===================
R24 Release 1.0 run
===================

1. Run
======

R24 is one whole run of ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=12`` in a clean checkout of commit 2d59fac, the release commit,
with an empty home folder. It cleans the flow's build, builds the layout from
synthesis to GDS with the pinned thread count of 6, runs the project's checks
(which build the hand-off views) and then ``signoff run
signoff/ottawa_stk.toml -j 12 --out build/signoff/full --release``, with
nothing carried over from another run. It started at 13:54 on an otherwise
idle machine, and nothing else ran beside it. It took 7,805 s (2 h 10 min): the
layout took about 8 minutes to GDS, and the sign-off command 7,210 s by its
own clock.

Commit 2d59fac differs from commit 39f2d96 of R23 only in records, documents,
pictures and ``runs/signoff.csv``. The release run rebuilt the same block:

* the netlist of synthesis and the routed DEF are byte-identical to those of
  R23;
* the GDS differs only in the time stamps of its library and structure
  records;
* the hand-off LEF, both Liberty views, the netlist, both SPEF files and all
  six SDC files are byte-identical to those of R23;
* the project's checks printed the same figures, line for line, apart from
  the folder that they wrote to.

2. Report
=========

The run's verdict lines from ``lock`` to ``record`` are all PASS; the last
ones are these.

.. code-block:: text

    PASS  ir           2 of 2 items passed, 3324 s
    PASS  drc          3 of 3 items passed, 3516 s
    PASS  mutants      2 of 2 items passed, 3728 s
    PASS  routing      6 of 6 items passed, 3798 s
    PASS  exceptions   3 of 3 items passed, 7203 s
    PASS  clocks       40 of 40 items passed, 7206 s
    PASS  constrained  19 of 19 items passed, 7207 s
    PASS  sdc          27 of 27 items passed, 7210 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS ottawa_stk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared all 22 figures of ``runs/signoff.csv`` (R23) and
found each within its 2% bound; every figure equals its recorded value.

3. Figures
==========

.. table:: Sign-off figures, R23 against the release run R24

   ============================ ================ ================
   Figure                       R23              R24
   ============================ ================ ================
   setup slack (func, SS)       +7.9 ps          +7.9 ps
   hold slack (FF, both modes)  +4.8 ps          +4.8 ps
   static drop VDD, VSS         2.73%, 2.59%     2.73%, 2.59%
   power                        238.2 mW         238.2 mW
   synthesized cells            109,707          109,707
   wire length                  1,148,509 um     1,148,509 um
   bench tx, rx, drain          4.454, 4.449,    4.454, 4.449,
                                1.001            1.001
   mutants caught, all          96.7% with the   93.3%, the design's
                                extra bench      own bench
   mutants caught, control      95.0%            95.0%
   ============================ ================ ================

The R23 mutant figures count the extra bench ``lane_stall``; a release run
counts only the design's own bench, as the sign-off limits state. The
release draw caught 28 of 30 mutants of the whole design (at least 85%), with
one more proved equivalent and two set aside by the command's rule, and 19 of
20 control mutants (at least 70%). Line and branch coverage were 99.4% and
98.8% (at least 90% each).

The project's checks in the same run passed with the figures of R23:

.. table:: Project checks, R24 (ps)

   ============================ ====================== ======================
   Check                        SS                     FF
   ============================ ====================== ======================
   core_clk skew, insertion     44.1, 336.3            37.3, 203.1
   lane clocks, worst           17.8, 92.0 (rx_clk1)   9.6, 52.6 (rx_clk1)
   tx_clk skew, insertion       2.6, 146.4             2.4, 92.0
   Gray buses, worst, spread    201.8, 30.2            92.5, 13.0
   ============================ ====================== ======================

SLVT was 6.6% of cells, utilization 69.7%, and the four-state, scan-shift
and hand-off view checks passed. The Gray-bus table in ``doc/`` was
generated again from the R24 layout (``make gray-table GRAY_RUN=R24
GRAY_COMMIT=2d59fac``); only its line naming the run and commit changed. The
layout pictures made again from the R24 layout (``make runs-image``) are
pixel-identical to the committed ones, which stay.

4. Open at the release
======================

* Mutant survivors of the release draw: 3 (the deskew quiet flag held low in
  link 0, which only a lock loss reaches; the extra bench ``lane_stall``
  catches it, and the design's own bench has no lock-loss run, since sign-off
  takes at most twelve runs), 8 (the release hold of a group) and 109 (the
  link-1 consumed count outside its stage).
* The equivalence of the netlist with the RTL rests for 364 of 97,016 compare
  points on 20,000 random cycles, not on a proof, as the report says.
* Paths, drop and power through the memories rest on their typical-only
  views and are estimates.
* The drc deck ran on 150 of the die's 748 windows, drawn by the command;
  69,030 markers in 13 rules that stock blocks break too were not judged.

5. Release 1.0 in brief
=======================

Release 1.0 is commit ``2d59fac``. Run R24 built it from a clean checkout with
an empty home folder: the layout from synthesis to GDS, the project's checks
with the hand-off views, and ``signoff run signoff/ottawa_stk.toml --release``.
It took 7,805 s and ended in SIGNOFF PASS: 29 checks passed, and frozen,
antenna, rebuilt, levels and faults had nothing to judge. Its record check
found all 22 figures of ``runs/signoff.csv``, written by the whole sign-off
run R23 at commit ``39f2d96``, within 2%.

The release commit differs from ``39f2d96`` only in records, documents,
pictures and ``runs/signoff.csv``, and R24 rebuilt the R23 block: the
synthesized netlist, the routed DEF and every hand-off view but the GDS are
byte-identical, and the GDS differs only in its time stamps. This table sets
R24's figures beside their bounds and beside R23, whose figures the record
holds.

.. table:: Release run R24 against its bounds and R23

   ============================== ===================== ===================== =====================
   Figure                         Bound                 R23                   R24
   ============================== ===================== ===================== =====================
   setup, hold slack              0 ps, 0 ps            +7.9 ps, +4.8 ps      +7.9 ps, +4.8 ps
   static IR drop VDD, VSS        3%, 3%                2.73%, 2.59%          2.73%, 2.59%
   power                          none                  238.2 mW              238.2 mW
   core_clk skew at SS, FF        60 ps                 44.1 ps, 37.3 ps      44.1 ps, 37.3 ps
   Gray worst, spread at SS       600 ps, 100 ps        201.8 ps, 30.2 ps     201.8 ps, 30.2 ps
   Gray worst, spread at FF       600 ps, 100 ps        92.5 ps, 13.0 ps      92.5 ps, 13.0 ps
   SLVT share of cells            28%                   6.6%                  6.6%
   bench tx, rx, drain            4.5, 4.5, 1.05        4.454, 4.449, 1.001   4.454, 4.449, 1.001
   mutants caught, all            85%                   96.7% (extra bench)   93.3% (own bench)
   verdict                        SIGNOFF PASS          SIGNOFF PASS          SIGNOFF PASS, release
   ============================== ===================== ===================== =====================

The Gray-bus table in ``doc/`` was generated again from the R24 layout. The
hand-off views are built by ``make handoff`` from the release database.

6. RTL freeze
=============

The RTL was frozen at commit ``de016e7`` on a die of 335.34 x 210.6 um with a
core of 69,448 um2, and the outline stays fixed at that size. One change
followed, for review case C9 (commit ``a8da2f0``): a locked link that shows no
good marker for 20 x ``MARKER_INTERVAL`` core cycles hunts again. A later RTL
change needs a reason from a report, a review or a failing test, given in its
commit. The changes of release 1.1 were therefore patches in ``eco/``, made
as an ECO on the release 1.0 layout, and up to commit ``f869141`` the files in
``rtl/`` stayed those of release 1.0. Release 1.1 was folded into ``rtl/`` and
``tb/`` after that commit, as the base of a new implementation.
