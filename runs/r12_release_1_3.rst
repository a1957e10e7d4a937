.. ----------------------------------------------------------------------
.. r12_release_1_3.rst   Release 1.3 hold split, area and spare cells
.. ----------------------------------------------------------------------

===============================================
R39 onward Release 1.3 area and spare cells
===============================================

1. Baseline split (R39)
=======================

Release 1.3 keeps the function of release 1.2 and recovers area on the scan
paths for spare cells. R39 is its baseline: the release 1.2 layout rebuilt
from main at commit ``f8b15f4`` (``make gds``, 405 s), whose DEF is
byte-identical to that of R37 (sha256 ``1fa27709``). Sign-off's parasitics
and slack of that layout were taken by ``signoff run
signoff/ottawa_stk.toml --only parasitics,slack,placement -j 6`` with an
output folder of its own (3 passed, setup +7.5 ps and hold +6.3 ps, as in
R37). The new project script ``scripts/hold_split.tcl`` then read the final
database at the fast corner alone, the chain list of placement and
sign-off's fast-corner SPEF (``make hold-split
HOLD_SIGNOFF_SPEF=FILE``).

The script names a hold buffer by its instance name (``holdN``, as the
repair writes it), follows its output through buffers to its loads, and
classes it as padding scan inputs, data inputs of registers whose worst
hold path starts at a register of the same clock, or others. Every scan
hop of the chain list is traced from the capture flop's SI back to the
launch flop's QN, and a hop that is wired otherwise fails the check. Its
failing cases are ``tests/cases/scan_hop_swapped.tcl``, which exchanges two
scan inputs of one chain, and a bound of one buffer (``make
hold-split-fails``); both fail as they must.

.. table:: Hold buffers of the release 1.2 layout by what they pad, R39

   ================================ ======== ==========
   Class                            Count    Area um2
   ================================ ======== ==========
   scan inputs                      8,463    529.7
   data inputs within one clock     3,029    208.4
   others                           1,280    85.3
   total                            12,772   823.4
   ================================ ======== ==========

Of the others, 1,107 pad memory inputs and 66 logic gates, and 107 have
loads of several kinds. The clock tree stage placed 12,333 of them and the
repair round 439. The figure of 10,907 that the release 1.2 scripts quote
counts the clock tree stage of an earlier build. The final database holds
134,766 instances without fill, so the hold buffers are 9.5% of them and
823 um2, 1.2 points of the 69,448 um2 core.

The 30,952 scan hops cross a leaf driver in 17,799 cases and a clock gate
in 12,966, since the chains were stitched by position before any tree
existed. The table gives the capture clock arrival minus the launch clock
arrival at FF on the flow's extraction, with the derates taken off, and
the hops that hold repair padded.

.. table:: Scan hops by clock skew at FF, R39

   ================ ======= ======== =========
   Skew ps          Hops    Padded   Buffers
   ================ ======= ======== =========
   under -10        297     124      125
   -10 to -5        1,450   677      686
   -5 to 0          13,814  2,652    2,663
   0 to 5           13,648  3,532    3,547
   5 to 10          1,443   1,189    1,232
   10 to 20         294     273      296
   20 and over      6       6        6
   ================ ======= ======== =========

A hop whose capture clock is late is padded three times as often as one
whose capture clock is early, but a fifth of the early hops are padded too.
The SI hold requirement lies between -27.5 and +0.8 ps (5th to 95th
percentile, sign-off's wires), clock to QN between 3.3 and 25.7 ps, and the
skew between -5.4 and +5.4 ps. Those hops that cross leaves which part near
the root also pay the constraints' early and late derates of 5% on every
cell and wire that the two clock paths do not share.

The hold slack of every endpoint was read under three sets of wires: the
placement estimate that the clock tree stage repairs on, the extraction of
the flow's repair round, and sign-off's SPEF. Near the margin, where
sign-off reads under 15 ps, the differences decide a repair.

.. table:: Hold slack minus sign-off's at FF by class of endpoint, R39

   ======== =========== ======== ============ =========== ============ ========
   Class    Wires       Worst ps Near margin  p5 to p95   Near p99     Near max
   ======== =========== ======== ============ =========== ============ ========
   scan     placement   5.7      3,298        -3.9..3.6   9.4          14.8
   scan     extraction  9.1      3,298        -0.3..2.1   3.8          6.0
   data     placement   8.9      1,133        -5.0..7.4   11.3         21.4
   data     extraction  9.1      1,133        -0.9..3.5   2.4          4.0
   memory   placement   10.9     194          -3.2..54.1  37.9         40.0
   memory   extraction  9.4      194          -2.9..3.9   4.9          4.9
   ======== =========== ======== ============ =========== ============ ========

Sign-off's worst hold slack is 6.7 ps on the scan hops, 7.5 ps on data
inputs and 6.2 ps on memory inputs. The flow's extraction reads at most
6.0 ps more than sign-off on a scan hop near the margin, and at most 4.9 ps
on the other classes, while the placement estimate strays by up to 40 ps
on memory inputs. The repair round's target of 8 ps therefore holds
sign-off clear on every class, and the estimate-based margin of the clock
tree stage decides the count.

.. code-block:: text

    Hold buffers of final.odb by what they pad
    class              count   area um2
    scan                8463      529.7
    data_one_clock      3029      208.4
    other               1280       85.3
    total              12772      823.4
    Scan hops: 30952 in 21 chains, 8453 padded, 17799 across leaf drivers, 12966 across clock gates
    HOLD SPLIT PASS: 12772 hold buffers

2. Trials of the area measures (R40 to R52)
===========================================

Each trial started from the placement of the release 1.2 sources (R39's
database up to placement, or a placement of its own where the measure
changed it) and ran the clock tree stage, and where that looked sound the
routing and the repair round, in a clone of its own with 6 threads. The
figures are the flow's: hold buffers and standard-cell area of the final
database of the repair round, or of the clock tree stage where the trial
stopped there, and the Manhattan length of the scan hops.

.. table:: Trials of release 1.3 against the baseline

   ===== ======================================== ======== ============ ====== ======== ========= ==================================
   Run   Change                                   Hold     Cells um2    Util   Setup ps Scan mm   Outcome
                                                  buffers
   ===== ======================================== ======== ============ ====== ======== ========= ==================================
   R39   release 1.2 layout                       12,772   21,380.7     69.8%  +2.5     76.7      baseline
   R40   chains in bands of 4 ps of arrival,      4,105    21,407       69.8%  -10.3    139.9     clock tree stage only: the longer
         margins 10 ps data, 4 ps scan            (tree)   (tree)                                 scan wires cost setup repair area
   R41   walk of the tree, latest first in a      3,940    20,832       69.0%  +2.9     160.6     7 scan hold buffers; one gcell
         leaf, each chain in its strip                                                            edge over, passed by a trial row
   R42   as R41, chains re-shared in walk order   3,871    21,278       69.6%  -20.3    174.6     clock tree stage only
                                                  (tree)   (tree)
   R43   walk, nearest flop within a leaf,        3,993    21,246       69.6%  -18.2    103.7     one gcell edge over
         each chain in its strip                  (tree)   (tree)
   R44   R43 with margins 8 and 4 ps, ends that   3,188    21,194       69.5%  +4.3     103.7     routed clean
         meet left alone, targets 7 and 7 ps
   R45   R41's order with R44's margins           3,013    20,775       68.9%  +2.5     160.6     routed clean
   R46   R45 with size recovery in the repair     3,013    20,775       68.9%  +2.5     160.6     no cell changed
         round
   R47   placement's own timing repair left to    2,947    20,794       68.9%  -6.1     161.2     one gcell edge over
         the clock tree stage                     (tree)   (tree)
   R48   R45 with the review's fixes, scan        2,822    20,915       69.1%  -8.7     160.4     one gcell edge over
         target 8 ps                              (tree)   (tree)
   R49   chains re-shared in walk order, nearest  3,195    20,828       69.0%  +2.9     99.6      routed clean
         flop within a leaf
   R50   R49 with each chain in its strip         3,280    20,897       69.1%  +3.1     104.0     routed clean
   R51   R49 with the spare cells                 2,092    20,915       69.2%  -65.5    102.0     setup repair stopped at -60.4 ps;
                                                  (tree)   (tree)                                 one gcell edge over
   R52   R51 with a second setup repair           2,653    20,891.2     69.3%  +2.8     102.1     routed clean
   ===== ======================================== ======== ============ ====== ======== ========= ==================================

Cells are the standard cells without the spare cells, and the utilization
counts the spare cells where they exist. Setup is the flow's worst
functional slack after the repair round, or at global routing where the
trial stopped there.

Ordering the chains by the clock trees takes the scan hold buffers from
8,463 to a few dozen in every trial: in R49 94 of the 30,952 hops cross a
clock gate and 1,135 a leaf driver, against 12,966 and 17,799 in R39, and
the median SI hold slack at FF rose from 24.3 to 26.9 ps. Margins by class
(R44, R45) then take most of the rest of the padding, from 3,940 to about
3,000. What the orders did to the wiring decided between them. Bands of
arrival (R40) and the walk alone within a strip (R41) nearly doubled the scan
wiring, and the longer loads on the flops' outputs cost area in setup repair
or a gcell edge in global routing. Taking flops by position within a leaf
and sharing each clock's flops among its chains in walk order (R49) kept the
scan wiring to 99.6 mm, 30% over R39's, and routed clean.

The standard-cell area moved by about 400 um2 between trials that changed
nothing but the scan order, since the order changes the loads that setup
repair starts from, and its path through its steps with them. R45 reached
20,775 um2 and R40 21,407 um2. Size recovery after routing (R46) and leaving
placement's own timing repair to the clock tree stage (R47) changed the area
by nothing that counts, so the utilization goal of 68.5% was not reached by
any of the three kinds of measure (orders and margins, size recovery, and
placement repair).

With the spare cells (R51) the clock tree stage's setup repair stopped at
-60.4 ps, more than 8% of the period short, where the repair leaves out its
closing steps; the tree reached a clock gate 256.9 ps before its last
register, against 210 ps in the other trials. A second call of the repair
when the first ends more than 4% short (R52) took it to -34.5 ps, and the
repair round to +2.8 ps.

3. Release layout and whole sign-off (R53)
==========================================

The flow of R52 was committed with one more change (commit ``bb317ec``). A
partial sign-off of R52's layout (``--only
parasitics,slack,clocks,electrical,constrained,equiv,structure``) failed the
electrical check: 13 scan enable pins read 0.352 ns of slew at SS against
0.32 ns. Their leaf is an INVx1 40 um from its twelve loads, placed by the
placement's own repair. The scan enable is a constant in both modes, so the
flow's timer gives its tree no slew and its repair passes it by. The repair
round now lifts the constant while it repairs the design, and sets it again
after. It then resized 10 cells and added one buffer on that leaf, and
sign-off's electrical check passed (13 of 13) on the same routed database.
A second fresh reviewer read that change (findings R13-9 to R13-12, open).

R53 is ``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` from a clean
checkout of ``bb317ec`` with an empty home folder. It built the layout to
GDS (DEF sha256 ``870cb6bf``), every project check passed, the two area
bounds as pending, and the sign-off run ended in SIGNOFF PASS in 3,469 s in
all.

.. code-block:: text

    UTILIZATION PASS (69.3%, standard cells 20891.3 um2)
    HOLD SPLIT PASS: 2653 hold buffers, bound 3600
    SPARE CELLS PASS (67 groups, 1340 cells, worst register 22.2 um)
    PASS  electrical   13 of 13 items passed, 645 s
    PASS  slack        36 of 36 items passed, 651 s
    PASS  rtl          7 of 7 items passed, 1328 s
            note: not a full proof: 368 of 97237 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 2107 s
    PASS  mutants      2 of 2 items passed, 2587 s
    PASS  clocks       40 of 40 items passed, 2931 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS ottawa_stk: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The hold split of R53's final database with sign-off's fast-corner SPEF
(``make hold-split HOLD_SIGNOFF_SPEF=...``) gives the table below. Only 4
of the 30,952 scan hops are padded, 1,976 cross a leaf driver and 96 a clock
gate. Sign-off's worst hold slack is 9.3 ps on the scan hops, 7.6 ps on data
inputs and 5.0 ps on memory inputs. Near the margin the flow's extraction
read at most 0.9, 3.8 and 6.6 ps more than sign-off on the three classes.

.. table:: Hold buffers of the release layout by what they pad, R53 against R39

   ================================ ======== ========= ========== ==========
   Class                            R39      R53       R39 um2    R53 um2
   ================================ ======== ========= ========== ==========
   scan inputs                      8,463    5         529.7      0.3
   data inputs within one clock     3,029    1,095     208.4      74.2
   others                           1,280    1,553     85.3       118.1
   total                            12,772   2,653     823.4      192.6
   ================================ ======== ========= ========== ==========

Of the others, 1,238 pad memory inputs and 313 data inputs behind logic. The
memory inputs took 131 more than in R39, since the repair round's target of
7 ps reaches them on extracted wires where the clock tree stage's estimate
missed them.

.. table:: Release 1.3 (R53) beside release 1.2 (R37)

   ============================== ===================== =============== ===============
   Figure                         Bound                 R37, 1.2        R53, 1.3
   ============================== ===================== =============== ===============
   power                          137.6 mW (1.3 goal)   136.3 mW        137.2 mW
   static drop VDD, VSS           2.5% (goal)           1.54%, 1.28%    1.49%, 1.26%
   cell area with spare cells     21,380 um2 (1.3 goal) 21,380.8 um2    21,030.0 um2
   standard cells without spares  20,800 um2 (own)      21,380.8 um2    20,891.3 um2
   utilization, final             68.5% (own check)     69.8%           69.3%
   hold buffers                   3,600 (own check)     12,772          2,653
   placed instances without fill  none                  134,766         127,376
   setup, hold slack              0 ps, 0 ps            +7.5, +6.3 ps   +6.0, +5.1 ps
   core_clk skew at SS            60 ps                 45.8 ps         37.7 ps
   core_clk insertion at SS       380 ps                363.6 ps        340.0 ps
   port registers' spread         33.9 ps               24.4 ps         22.6 ps
   Gray worst, spread at SS       600 ps, 100 ps        219.3, 39.2 ps  203.4, 32.3 ps
   SLVT share of cells            28%                   8.3%            6.6%
   routed wire, sign-off          none                  1,133,700 um    1,186,180 um
   free M7 tracks                 a third               45.0%           43.1%
   mutants, own bench             85%, 70%              96.7%, 95.0%    96.7%, 95.0%
   verdict                        SIGNOFF PASS          PASS            PASS
   ============================== ===================== =============== ===============

The power rose by 0.9 mW: the core_clk tree with the spare cells in place
has 2,422 buffers against 1,365 without them, and its buffers and gates take
6.6 mW, while the logic and buffers fell to 5.9 mW with the hold buffers.
Why the tree builder made smaller leaf clusters with the spare groups fixed
in the rows was not found.

4. Release run (R54)
====================

R54 is the release run: ``make signoff SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--release`` from a clean checkout of commit ``28ba3f0``, which
holds R53's record in ``runs/signoff.csv``, with an empty home folder. Its
flow rebuilt the layout byte for byte (DEF sha256 ``870cb6bf``), every
project check passed with the two area bounds pending, and the sign-off run
ended in SIGNOFF PASS under the release bars. The whole run took 3,467 s,
alone on the machine but for the writing of documents.

.. code-block:: text

    UTILIZATION PASS (69.3%, standard cells 20891.3 um2)
    HOLD SPLIT PASS: 2653 hold buffers, bound 3600
    SPARE CELLS PASS (67 groups, 1340 cells, worst register 22.2 um)
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS ottawa_stk: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Every figure equals R53's. The project's rows for the two area bounds in the
sign-off pending list are the project's own, and the release bars did not
count them as open.

5. Landing runs
===============

The landing run of commit ``d414871``, alone on the machine, passed all 10
steps in 2,098 s, over the 30-minute aim, since the function group's bench
on 4 jobs ran to 1,621 s. Commit ``abd8480`` gives the function group 6 jobs
and the layout group 4, and its run, alone on the machine, passed all 10
steps in 1,113 s. The step times are in the record of the landing run's
time.

6. Not run or open
==================

* The utilization with the spare cells (69.3%) and the standard cells
  without them (20,891.3 um2) miss the release bounds of 68.5% and
  20,800 um2, and stand in the sign-off pending list. Orders and margins,
  size recovery after routing and placement's repair left to the clock tree
  stage were the three kinds of attempt.
* The scan enable review's findings R13-9 to R13-12 are open: no flow check
  of the enable tree's slew, the same blind spot at the clock tree stage, an
  enable tree built by the placer's own repair, and constants written by
  hand in the repair round.
* Why the core_clk tree has 2,422 buffers with the spare groups in place,
  against 1,365 without them, was not found. Its buffers and gates take
  0.8 mW more than in release 1.2, and the power is 0.4 mW under its goal.
* The scan chain list is built but is not among the hand-off views.
* No sign-off run without the release bars was made on commit ``28ba3f0``
  itself. R53 made it on the same layout at ``bb317ec``.
* The Gray table, the pictures, the power breakdown and the integration notes
  were made from R53's build, not from R54's, whose layout is byte-identical.
* The hold split's correlation rests on the fast corner and on two layouts
  (R39 and R53).
