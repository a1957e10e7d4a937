.. ----------------------------------------------------------------------
.. r06_ci_time.rst   Landing run step times and schedule
.. ----------------------------------------------------------------------

=================================
CI step times on the R15 layout
=================================

1. Landing run
==============

The landing run (``.ci/run``, which calls ``make ci`` and
``scripts/ci.sh``) has nine steps: the sign-off command's function checks
(lock, design, bench, coverage and mutants), the flow at full size to GDS,
the floorplan check and its failing case, the sign-off command's early and
layout checks, equivalence, and the project's own checks and their failing
cases. The last landing run took 3,899 s against an aim of 30 minutes and a
limit of 180 minutes, with every step run after the one before and each
sign-off run given 8 jobs.

Each step was timed alone on a copy of the R15 build at commit ca77a48,
without running the flow again, and the times after the change were taken
with the changes below applied. The machine was shared with other flows and
the protocol models throughout, at a load average of 3 to 10 on its 15
cores, so a single time can move by a fifth (the project's checks took 41 s
alone and 62 s in the script). No timed step used more than 6 threads, so the
sign-off runs had 6 jobs where the old script gave 8.

The floorplan stage's key had changed since R15, because commit ca77a48 writes
the outline out. The stage ran again in 6 s and gave a byte-identical
database, DEF and netlist, so no later stage ran. The GDS was merged again
(37 s), since the checkout's merge script is newer than the GDS, and the new
GDS differs from R15's only in its timestamps.

2. Step times
=============

The table gives each step's time alone, before and after the change. The flow
was up to date on the copy. From a clean build it takes about 630 s, the sum
of the R15 stage logs (synthesis 43 s, floorplan to final 553 s, GDS merge
about 35 s).

.. table:: Step times alone (s)

   ================== ========================== ======== ============================ ============
   Step               Threads before             Before   Threads after                After
   ================== ========================== ======== ============================ ============
   signoff-function   8 jobs (timed with 6)      1,375    4 jobs                       about 1,570
   flow               6                          37       6                            37
   floorplan-check    1                          13       1                            13
   floorplan-fails    1                          13       1                            13
   signoff-early      8 jobs (timed with 6)      903      4 jobs                       886
   signoff-layout     8 jobs (timed with 6)      1,309    6 jobs                       1,309
   equivalence        4                          115      4                            115
   project-checks     3                          53       3                            41
   project-fails      3                          40       3                            42
   total in series                               3,858
   ================== ========================== ======== ============================ ============

The function run was made once, with 6 jobs, because its mutants take most of
it. Its checks ended at 58 s (design), 516 s (bench), 525 s (coverage) and
1,370 s (mutants). The mutated bench took 497 s to build and its runs and
proofs 391 s. The builds are bound by one compiler process each, so with 4
jobs only the runs and proofs are expected to slow, to about 590 s, which
gives the estimate of about 1,570 s.

The early run was timed with three job counts. With 3 jobs it ran its two
timing audits one after the other.

.. table:: Early run by job count

   ====== ========= ============
   Jobs   Time (s)  CPU time (s)
   ====== ========= ============
   6      903       2,479
   4      886       2,123
   3      1,456     2,321
   ====== ========= ============

The early and layout runs passed as before:

.. code-block:: text

    PASS  placement    2 of 2 items passed, 68 s
            note: only taps were judged, by the rows and by the 132527 of 132527 cells that lie on one
    PASS  exceptions   3 of 3 items passed, 880 s
    PASS  constrained  19 of 19 items passed, 881 s
    PASS  sdc          27 of 27 items passed, 883 s

    PASS  placement    4 of 4 items passed, 92 s
    PASS  grid         7 of 7 items passed, 203 s
    PASS  macros       19 of 19 items passed, 256 s
    PASS  routing      6 of 6 items passed, 1302 s

3. Repeated work
================

The largest loss was the order: every step waited for the one before,
although the function checks read only the sources and the checks of the
routed design are independent of each other. The table lists the work that
was found done more than once.

.. table:: Work done more than once

   =========================================================  ===============  ====================================
   Work                                                       Cost (s)         Action
   =========================================================  ===============  ====================================
   every step waits for the one before                        3,858 in series  three steps at once (section 4)
   routed netlist written again for the scan shift run        2                the stage's own netlist is simulated
   LVT and SLVT wrapper models written three times            3 each           one make target for all three runs
   layout loaded again by each layout check and failing case  part of 4 to 20  kept
   synthesis repeated by equivalence for its stages           46               kept
   routed DEF read into a database by each sign-off run       38 each          kept, the runs now overlap
   taps judged by both the early and layout runs              68 and 92        kept
   =========================================================  ===============  ====================================

Every stage writes its netlist beside its database with the same command,
without taps and fillers, and the netlist that the scan shift run wrote from
``final.odb`` was byte-identical to ``final.v``. The run without a case now
simulates the stage's netlist, so the check simulates the same gates and
chains as before. The failing case edits the database, and its netlist is
still written from the layout at every run. The wrapper models are one file,
made by the same script from the same kit models, and the three runs read it
in place of three identical copies. Both check steps printed the same lines
as before. Together the two changes save about 7 s, which is less than the
spread between repeated timings of those steps.

The layout checks were left as they are. Each failing case must edit a
freshly loaded design, and the two timing checks could share a session only
if their scripts changed. Together they take about 80 s of steps that run
beside the longest one. A clean build has no hand-off views, so these checks
estimate parasitics from the placement and extract nothing, and a saved SPEF
would not shorten them. The copy held the R15 hand-off views, so the times
above include reading their SPEF. Equivalence synthesizes the RTL again to
keep the inner stages that guide its proof, although the flow's own synthesis
keeps the same stages. That rerun also shows whether the layout was built
from the RTL under test, and it runs beside the longest step, so it stays.
The sign-off runs read the DEF and judge taps in their own way and cannot
share that work.

4. Schedule
===========

The script now runs the steps in three groups of threads. The function checks
start beside the flow. When the flow passes, the layout run starts, and the
early run and then the five make steps follow on a third group. The make
steps stay in one sequence, because most of them rewrite the stage keys and
two make runs at once would race on those files. Every thread count is pinned
in the script, and together they ask for at most 14 of the 15 cores. If the
flow fails, the seven steps that read its layout are listed as not run and
fail. Each step still prints one line with its time, and a failed step the
last 25 lines of its log.

.. table:: Groups of the landing run

   ========================================== =============== ================= ================
   Group                                      Threads         Ends, clean (s)   Ends, copy (s)
   ========================================== =============== ================= ================
   flow, then signoff-layout                  6, then 6       about 1,940       1,346
   signoff-function                           4               about 1,570       about 1,570
   signoff-early, then the make steps         4, then 1 to 4  about 1,780       1,182
   ========================================== =============== ================= ================

The expected total is therefore about 1,940 s (32 minutes) from a clean build
and about 1,570 s (26 minutes) when the flow is up to date, against 3,858 s
for the same steps in series. From a clean build the layout run's router
checker (about 1,130 s of tiles, one after another on 4 threads) must follow
the flow, so the 30-minute aim is not met there.

.. table:: Expected total (s)

   ======================= ============= ===============
   Build                   Before        After
   ======================= ============= ===============
   flow up to date         3,858         about 1,570
   clean build             about 4,450   about 1,940
   ======================= ============= ===============

5. Not checked
==============

A whole landing run with the new script was not made, since it needs more
than 6 cores and a second mutants run. The script ran once on the copy with
the three sign-off runs replaced by stand-ins that pass at once, which ran the
flow and the five make steps for real. All passed, and the make steps took
259 s together. The function run with 4 jobs is an estimate, as is every total
above.

Commits after ca77a48 added the hand-off views and their check to the
project's checks, and an M7 track check to the floorplan checks. Their times
were not taken, because on the R15 copy the current flow would run again. They
run in the third group, which has about 160 s in hand before it would lengthen
a clean run. The scan shift runs and the netlist four-state run passed on the
current Makefile with these changes.

The gray-pointer and clock checks of a landing run time the routed design
with parasitics estimated from the placement, because they run before the
hand-off views are made. Their failing cases, in the next make run, read the
hand-off SPEF, as did the R15 figures of those checks.

The function run reads ``final.def`` into a database as well, although it
judges only the sources. On a kept build in which only the final stage runs
again, that read may meet the flow writing the file. A clean build has no
``final.def`` at that time.

6. Measured landing runs
========================

Six whole landing runs of ``.ci/run`` were timed on clean checkouts with an
empty home folder. The step times are those that the script prints.

.. table:: Measured landing runs (s)

   ===================== ============================ ============================ ============================ ============================ ============================ ============================
   Step                  commit 39f2d96, beside R23   commit a7f2d0b, machine idle commit 0ec9b53, beside R26   commit b3e3fbe, machine idle commit 6827775, machine idle commit 3d52c35, beside R37
   ===================== ============================ ============================ ============================ ============================ ============================ ============================
   flow                  800                          698                          381                          330                          279 427
   signoff-early         828                          931                          523                          500                          380 429
   floorplan-check       32                           36                           19                           22                           18 16
   floorplan-fails       37                           48                           18                           27                           19 16
   equivalence           100                          110                          54                           62                           43 46
   signoff-layout        1,111                        1,143                        681                          676                          510 606
   project-checks        150                          149                          81                           104                          66 112
   project-fails         55                           63                           40                           46                           27 36
   eco-layout            not a step                   not a step                   185                          176                          111 not a step
   eco-m7                not a step                   not a step                   17                           16                           12 not a step
   eco-equivalence       not a step                   not a step                   59                           58                           43 not a step
   signoff-eco-function  not a step                   not a step                   361                          322                          281 not a step
   signoff-function      2,728                        3,342                        1,456                        1,483                        1,133 2,149
   total                 2,728                        3,345                        1,457                        1,483                        1,133 2,150
   ===================== ============================ ============================ ============================ ============================ ============================ ============================

The runs of commits ``39f2d96`` and ``a7f2d0b`` passed all 9 steps. The
function group sets the total in both, far over the estimate of section 4.
After that estimate the bench gained the extra run ``lane_stall``, which the
function group runs too; how much of the excess it accounts for was not
measured. In the run of commit a7f2d0b the simulator build took about 19
minutes (its build log at 16:14, its compile log at 16:33), the bench runs
ended at 17:00, and mutants ended at 3,338 s. Why the idle run took 614 s
longer than the loaded one was not analysed.

The run of commit ``0ec9b53`` holds the steps of release 1.1: the bench of
the ECO's configuration on its patched sources, and after the flow the ECO
stage, its M7 check and its equivalence. It passed all 13 steps in 1,457 s,
within the 30-minute aim, on a newer machine and beside the first part of
the sign-off run R26 (8 jobs). Its simulator build wrote its log ten seconds
after it started, where the earlier runs' took about 19 minutes, and its
function group took 1,456 s against 3,342 s. The cause of that difference,
the machine or a build cache outside the checkout, was not analysed, so the
time may not hold on another machine.

The run of commit ``b3e3fbe``, which adds only run records to ``0ec9b53``,
was made alone on the machine and passed all 13 steps in 1,483 s.

The run of commit ``6827775`` holds the testbench whose run ``single_stream``
holds every stream at its window. It was made alone on the machine and passed
all 13 steps in 1,133 s. Why it took 350 s less than the run of ``b3e3fbe``
on the same machine was not analysed.

The run of commit ``3d52c35`` is the first of release 1.2, whose landing
steps no longer hold the release 1.1 ECO, so it has 9 steps. It was made
beside the sign-off run R37 (12 jobs) and the release build before it, and
passed all 9 steps in 2,150 s, over the 30-minute aim. Its function group,
which runs the bench, coverage and mutants on four jobs, took 2,149 s, against
1,133 s for the same group of commit ``6827775`` alone on the machine, while
its flow took 427 s beside the release build. The run of commit ``83c073c``, which adds
the records of R37 and the rebuilt integration notes, was made beside the
release run R38 (12 jobs) and passed all 9 steps in 2,212 s, its function
group again setting the total (flow 407 s, function group 2,212 s). No run of
release 1.2's steps alone on the machine was made, so their time alone is
not known.

The landing runs of release 1.3 hold ten steps, the memory read check being
the new one. The run of commit ``d414871`` was made alone on the machine
with the function group on 4 jobs and the layout group on 6. It passed all
10 steps in 2,098 s, over the 30-minute aim: the function group's bench
ended at 1,621 s and its mutants at 2,096 s, while the layout steps had
ended at about 1,170 s. Commit ``abd8480`` gives the function group 6 jobs
and the layout group 4, which keeps the three long steps within 14 of the 15
cores. Its run, alone on the machine, passed all 10 steps in 1,113 s, within
the aim, with the function group setting the total.

.. table:: Landing runs of release 1.3, alone on the machine (s)

   ===================== ======================= =======================
   Step                  commit d414871, 4 jobs  commit abd8480, 6 jobs
   ===================== ======================= =======================
   memory-read           18                      20
   flow                  446                     374
   signoff-early         432                     367
   floorplan-check       17                      15
   floorplan-fails       18                      15
   equivalence           51                      39
   signoff-layout        553                     488
   project-checks        113                     100
   project-fails         91                      81
   signoff-function      2,098                   1,112
   total                 2,098                   1,113
   ===================== ======================= =======================

The bench ended at 621 s on 6 jobs against 1,621 s on 4, and the mutants at
1,110 s against 2,096 s. Why the group gained far more than its share of
jobs was not analysed.


Release 1.4 adds the step ``bench-extra``, which runs the further bench runs
on the RTL after the memory read check, and three further runs that
sign-off's coverage and mutants take in. The landing run of commit
``5f2e800``, alone on the machine with the shares of jobs of release 1.3,
passed all 11 steps in 2,370 s, over the 30-minute aim. The function group
set the total again: its bench check ended at 1,250 s, against 621 s in
release 1.3, while its runs took 59 s in all against about 50 s, and the
layout steps had ended at about 1,210 s. Why the bench check took twice as
long was not analysed. An earlier landing run of commit ``872e545``, beside
the end of run R61, failed its project-fails step: the clock check passed
the failing case that loads one ``tx_clk`` leaf with 150 fF on the release
1.4 layout, and the case now loads 500 fF.

.. table:: Landing run of release 1.4, alone on the machine (s)

   ===================== =======================
   Step                  commit 5f2e800, 6 jobs
   ===================== =======================
   memory-read           26
   bench-extra           13
   flow                  409
   signoff-early         484
   floorplan-check       19
   floorplan-fails       20
   equivalence           57
   signoff-layout        653
   project-checks        119
   project-fails         104
   signoff-function      2,370
   total                 2,370
   ===================== =======================
