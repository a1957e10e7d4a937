.. ----------------------------------------------------------------------
.. r11_release_1_2.rst   Release 1.2 baseline, power breakdown and trials
.. ----------------------------------------------------------------------

================================================
R30 to R32 Release 1.2 baseline and power trials
================================================

1. Baseline
===========

Release 1.2 is a new implementation of the release 1.1 function. The three
RTL patches and the testbench patch of release 1.1 were applied to ``rtl/``
and ``tb/`` (commit ``1abbbe6``), so the testbench equals the locked one, and
the ECO stage and its configuration left main. The ID register keeps revision
0x02.

R30 is the baseline: the folded sources built with the release scripts
unchanged, and the whole sign-off run on the result once. It was made from a
clean checkout of commit ``5ac9b04`` with an empty home folder. The first
attempt, at commit ``62c476d``, stopped in the repair round, which ended at
+1.9 ps of setup and +2.8 ps of hold against its targets of 2 ps and 8 ps;
those two misses were then listed as pending in ``5ac9b04``, so that the
unchanged scripts reach GDS. ``make signoff SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` then built the GDS, and its project checks stopped
make at the utilization check (70.7% against the project's bound of 70%).
The sign-off run was started by hand with the command that make gives it,
``signoff run signoff/ottawa_stk.toml -j 8 --out build/signoff/full
--record``, and ``make -k checks`` ran the rest of the checks. The sign-off
run took 4,226 s beside the power work of the same session.

.. code-block:: text

    FAIL  electrical   11 of 13 items passed, 1504 s
            fail slew/func/SS: 1 pins over; worst hold21967/Y 0.3208 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst hold21967/Y 0.3208 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 1514 s
    PASS  power        8 of 8 items passed, 2610 s
    PASS  mutants      2 of 2 items passed
            note: survivor 8 (all): rtl/stk_reseq.sv:529: u_rx_core.u_reseq.group_hold[0] stuck at 0
            note: survivor 109 (control): rtl/stk_frame_check.sv:236: u_rx_link1.u_check.check_pending inverted ...
    SIGNOFF FAIL ottawa_stk (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one slew miss is a hold buffer's output, 0.8 ps over the limit. The
fresh netlist differs from release 1.0's, the repair round and the pin placer
followed it, and the build came out with 138,022 placed cells against
134,232, 15.9% SLVT against 6.6%, and its north pins up to 45 um from where
the release 1.1 abstract has them. The table sets R30 beside release 1.1's
run R29.

.. table:: Baseline R30 beside release 1.1 (R29)

   ============================== ===================== ====================== ======================
   Figure                         Bound                 R29, release 1.1       R30, baseline
   ============================== ===================== ====================== ======================
   setup, hold slack              0 ps, 0 ps            +7.9 ps, +4.9 ps       +12.3 ps, +0.9 ps
   repair round setup, hold       2 ps, 8 ps            +3.6 ps, +9.1 ps       +1.9 ps, +2.8 ps
   static IR drop                 3%                    2.73%                  2.72%
   power                          none                  238.0 mW               239.4 mW
   core_clk skew at SS            60 ps                 44.1 ps                43.8 ps
   Gray worst, spread at SS       600 ps, 100 ps        201.8 ps, 30.2 ps      245.0 ps, 83.4 ps
   Gray worst, spread at FF       600 ps, 100 ps        92.5 ps, 13.0 ps       112.1 ps, 37.0 ps
   SLVT share of cells            28%                   6.6%                   15.9%
   utilization, final             70% (own check)       69.8%                  70.7%
   placed cells                   none                  134,232                138,022
   mutants, own bench             85%, 70%              96.7%, 95.0%           96.7%, 95.0%
   verdict                        SIGNOFF PASS          SIGNOFF PASS           SIGNOFF FAIL
   ============================== ===================== ====================== ======================

2. Power breakdown
==================

``make power-breakdown`` splits the sign-off power figure on the layout of
the last whole sign-off run, with that run's workload activity and typical
parasitics. Each instance's power is read from the timer at the corner of the
sign-off power figure. The clock networks are traced from their ports through
buffers and clock gates to the clock pins of registers and memories, and a
register's or memory's clock-pin part is its power with every other pin held
still. The memories' fixed figures of the specification are added as in the
sign-off figure. On R30 its parts add to 239.39 mW, against the sign-off
figure of 239.36 mW.

.. table:: Power of R30 by part, TT, functional workload

   ================================== ======== ======
   Part                               mW       Share
   ================================== ======== ======
   memory clock pins on ``core_clk``  115.1    48.1%
   memory clock pins on lane clocks   8.9      3.7%
   memories' fixed figures            59.0     24.6%
   memories' other Liberty power      3.9      1.6%
   register clock pins                23.8     10.0%
   clock buffers and gates            4.5      1.9%
   clock wires                        3.4      1.4%
   clock sink pin load                6.1      2.6%
   registers' data pins and outputs   7.7      3.2%
   logic and buffers                  6.9      2.9%
   total                              239.4    100%
   ================================== ======== ======

Release 1.1's figure of 238.0 mW had been taken to be mostly logic and
clock, with 59 mW of memories. The breakdown shows 187 mW in the memories,
124 mW of it on their clock pins, whose views charge 1.345 pJ for each edge
whether the memory is enabled or not. The workload enables each payload and
header bank on 3.6 to 4.1% of the core cycles.

The register table gives, for each unit, the share of clocked cycles on which
a register's output does not change. A load of the value a register already
holds counts as no load, so the share bounds what gating the register could
save from above. The units with the largest idle clock-pin power are the
resequencer's per-stream state (5,435 registers, 8.9 mW, 99.7% idle), the
stamper (4,595 registers, 3.0 mW, 96.6%) and the sprayer (1,887 registers,
2.8 mW, 99.9%). The other units are mostly behind the clock gates of release
1.0 already.

.. code-block:: text

    registers by unit, corner TT, mode func
      unit                         registers   gated     rare       idle    pins mW    idle mW
      u_rx_core.u_reseq                 5435       0     5360      99.7%      8.925      8.897
      u_tx.u_sprayer                    1887       0     1879      99.9%      2.776      2.773
      u_tx.u_stamper                    4595    2808     1976      96.6%      2.950      2.851
      u_rx_core.u_output                2933    2880      170      71.8%      0.217      0.155

Scan shift at 100 MHz, with a random bit entering every chain on each cycle
and every clock gate open, takes 30.4 mW at TT without the memories' fixed
figures, which the specification gives for the functional mode. Leakage is
3.81 mW at TT, 5.69 mW at SS and 3.69 mW at FF, of which the memories'
typical-only views give 3.48 mW at every corner. The cells' leakage at SS is
2.21 mW, 1.78 mW of it in SLVT cells.

.. table:: Leakage of R30 by threshold voltage (mW)

   ======== ======== ======== ========
   Vt       TT       SS       FF
   ======== ======== ======== ========
   LVT      0.022    0.215    0.012
   RVT      0.016    0.208    0.011
   SLVT     0.293    1.784    0.188
   memory   3.480    3.480    3.480
   total    3.811    5.687    3.691
   ======== ======== ======== ========

The check fails on the case ``power_clock_cut.tcl``, which clocks one
register from a floating net, and on a leakage bound of 1 mW at SS.

3. Memory clock gates
=====================

The plan's power section weighs six measures against the breakdown and takes
P1 alone: each memory wrapper gates its macro's clock with the access
enable. A review of the change before layout found that the floorplan lost
the lane buffers' write clocks behind their gates (R12-1), that ICGx4 gates
made the memories the latest sinks of ``core_clk`` (R12-2), and that gates on
the elastic buffers' write clocks would save 0.03 mW (R12-3). The fixes went
in before R31.

R31 built the gated sources from synthesis to GDS in the working tree, with
the pins placed from the release 1.1 abstract's table, ICGx8DC gates as the
memories' leaves and the repair round's second pass. The table gives the flow's
own figures against the baseline's.

.. table:: Flow figures of R31 against R30

   ============================== ============== ==============
   Figure                         R30            R31
   ============================== ============== ==============
   placed cells                   138,022        135,648
   utilization, final             70.7%          70.3%
   repair round setup, hold       +1.9, +2.8 ps  +25.7, +8.4 ps
   core_clk skew at SS            42.9 ps        54.4 ps
   Gray worst, spread at SS       245.0, 83.4 ps 229.5, 34.3 ps
   SLVT share                     15.9%          13.6%
   abstract against release 1.1   pins moved     equal
   ============================== ============== ==============

The memories' clock pins arrive between 291.2 and 311.0 ps at SS, inside the
registers' range of 281.7 to 336.2 ps, so the gates hold them at the depth
of the register leaves. The skew grew in the register tree itself: its
earliest sinks are merge and payload write registers beside the reorder
memories, and its latest the output registers under the north pins. The
project's utilization check failed at 70.3%, over its bound of 70%.

4. Room for the utilization bound
=================================

Most of the 12,618 hold buffers of R31's clock tree stage pad scan inputs,
and the stage used BUFx2 and BUFx4 alone, since the kit's delay cells fall
under the bar on ``*xp*`` cells. Two changes of that stage were tried on
R31's placement.

R32 added a power and area recovery by slack after setup repair
(``repair_timing -recover_power 100`` with a 20 ps setup margin). The
repair resized 54,430 cells and then took its own work back, since it saved
no area at that slack, so the stage ended as in R31.

R33 let hold repair alone use the delay cells HB1xp67 to HB4xp67 in LVT and
RVT. The stage then placed 10,907 hold buffers in place of 12,618, and the
core fell from 70.3% to 69.8% with the same slack. This change was kept.

5. Whole sign-off of the gated layout
=====================================

R34 is the whole sign-off run, ``signoff run signoff/ottawa_stk.toml -j 12
--out build/signoff/full --record``, on the layout of R33's settings built to
GDS in the working tree from the sources of commit ``633b7b9`` (R33's stage
from synthesis on, with the repair round, the final stage and the GDS). The
project's checks all passed on that layout first, utilization at 69.9%. The
run took 4,395 s, with the power breakdown and the Gray table of the same
layout made beside it, and ended in SIGNOFF FAIL on one item of the clocks
check.

.. code-block:: text

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 1275 s
    PASS  slack        36 of 36 items passed, 1288 s
    PASS  power        8 of 8 items passed, 1870 s
    PASS  ir           2 of 2 items passed, 2322 s
    PASS  mutants      2 of 2 items passed, 2955 s
            note: all: set aside by rule, without proof, and redrawn: 27, 31. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    FAIL  clocks       39 of 40 items passed, 4365 s
            fail port_skew/func/SS/core_clk: 0.040888 ns (at most 0.033895), u_rx_core.u_output.cell_out_data[424]$_DFF_P_/CLK at 0.3349, mean 0.294; 61 of 1803 port registers over
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL ottawa_stk (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

Power fell from 239.4 mW to 136.7 mW (-42.9%) and the drop from 2.72% to
1.50% on VDD and 1.24% on VSS, both within the release's goals of 214.2 mW and
2.5%. Setup is +32.6 ps and hold +6.3 ps. The rebuilt check found the
abstract's pin table equal to release 1.1's. The mutant draw set aside two
mutants of the memory wrappers by rule, and its survivors are 8 and 109
again, so the own bench catches 96.7% of the draw and 95.0% of its control
part.

.. table:: Power of R34 by part against R30, TT, functional workload (mW)

   ================================== ======== ========
   Part                               R30      R34
   ================================== ======== ========
   memory clock pins on ``core_clk``  115.1    13.3
   memory clock pins on lane clocks   8.9      8.9
   memories' fixed figures            59.0     59.0
   memories' other Liberty power      3.9      3.7
   register clock pins                23.8     23.1
   clock buffers and gates            4.5      5.9
   clock wires                        3.4      3.2
   clock sink pin load                6.1      5.9
   registers' data pins and outputs   7.7      7.5
   logic and buffers                  6.9      6.2
   total                              239.4    136.7
   ================================== ======== ========

The clock gates' own power appears under the clock buffers and gates, which
grew by 1.4 mW. Scan shift takes 30.0 mW. Leakage is 3.76 mW at TT, 5.38 mW
at SS and 3.66 mW at FF, so the leakage at SS is 0.31 mW under the baseline's,
mostly from fewer SLVT cells (1.46 mW at SS against 1.78 mW).

The failing item is the spread of the port registers' clock arrivals: the
output registers of ``cell_out_data`` under the north pins are clocked 40.9
ps after the mean of the port registers, and sign-off allows 5% of the
period. The tree builder had left 33.8 ps of skew in the ``core_clk`` tree
under its bound of 40 ps (R30's tree had 23.8 ps), and routing added the
rest. The project's own clock report gave 57.7 ps of skew at SS over all
sinks, within the 60 ps of the specification. The tree's bound was lowered to
25 ps for the release.

6. Clock tree for the port registers
====================================

Two trials of the clock tree's settings followed, each built to GDS and
judged by the project's clock and utilization checks and by the arrivals of
the registers next to the ``core_clk`` ports, read at SS without derates
from the hand-off parasitics (a probe outside the project's checks). On the
R34 layout that probe gave the latest port register 37.3 ps after the mean,
where sign-off read 40.9 ps.

.. table:: Clock tree trials against R34

   ============================== ============ ============ ============
   Figure                         R34          R35          R36
   ============================== ============ ============ ============
   skew bound of the builder      40 ps        25 ps        25 ps
   largest tree buffer            BUFx12       BUFx12       BUFx16f
   builder's own core_clk skew    33.8 ps      16.6 ps      17.7 ps
   core_clk skew, insertion, SS   57.7, 339.3  46.8, 381.2  45.8, 363.6
   port registers after the mean  37.3 ps      30.1 ps      26.1 ps
   repair round setup, hold       +25.4, +9.1  +18.1, +9.1  +2.5, +9.1
   utilization                    69.9%        70.0%        69.8%
   ============================== ============ ============ ============

R35 met the port spread but put the latest ``core_clk`` sink at 381.2 ps, over
the insertion bound of 380 ps, and a bound of 30 ps built the same tree. R36
added BUFx16f to the tree's buffers, which took the insertion to 363.6 ps and
kept the spread. Its abstract's pin table equals release 1.1's. R36's
settings were taken for the release run.

7. Release layout
=================

R37 is ``make signoff SIGNOFF_JOBS=12`` with R36's settings, from a clean
checkout of commit ``3d52c35`` with an empty home folder: synthesis to GDS
(DEF sha256 ``1fa27709``, byte-identical to R36's), the project's checks,
which all passed, and then the whole sign-off run with ``--record``. The
first call of that run had asked for ``--release --record`` together, which
the command refuses, since a release compares its figures with a record
written by a run of its own. The run was then started with ``--record``
alone on the same build. It took 4,145 s, beside the landing run of the same
commit, and ended in SIGNOFF PASS.

.. code-block:: text

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  slack        36 of 36 items passed, 1740 s
    PASS  power        8 of 8 items passed, 2248 s
    PASS  mutants      2 of 2 items passed, 2408 s
    PASS  ir           2 of 2 items passed, 2458 s
    PASS  clocks       40 of 40 items passed, 4118 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS ottawa_stk: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup is +7.5 ps and hold +6.3 ps, the port registers lie within 24.4 ps of
their mean (40.9 ps on R34), power is 136.3 mW and the drop 1.54% on VDD and
1.28% on VSS. The power breakdown on R37's activity gives 136.29 mW, scan
shift 29.6 mW, and leakage of 3.65, 4.70 and 3.59 mW at TT, SS and FF, so
the leakage at SS is 0.98 mW under the baseline's 5.69 mW.

8. Release run
==============

R38 is the release run: ``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release``
from a clean checkout of commit ``1361bf5``, which holds R37's record in
``runs/signoff.csv``, with an empty home folder. Its flow rebuilt the layout
byte for byte (DEF sha256 ``1fa27709``), every project check passed, and the
sign-off run ended in SIGNOFF PASS under the release bars with nothing open.
The whole run took 4,029 s beside the landing run of commit ``83c073c``.

.. code-block:: text

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 2424 s
            note: survivor 8 (all): rtl/stk_reseq.sv:529: u_rx_core.u_reseq.group_hold[0] stuck at 0
            note: survivor 109 (control): rtl/stk_frame_check.sv:236: u_rx_link1.u_check.check_pending inverted ...
    PASS  clocks       40 of 40 items passed, 3525 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS ottawa_stk: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals R37's: setup +7.5 ps, hold +6.3 ps, power 136.3 mW,
drop 1.54% and 1.28%, port registers within 24.4 ps, mutants 96.7% and 95.0%
of the draw by the design's own bench, coverage 99.4% of lines and 98.8% of
branches. The table sets release 1.2 beside the baseline and release 1.1.

.. table:: Release 1.2 (R38) beside the baseline (R30) and release 1.1 (R29)

   ============================== ===================== =============== =============== ===============
   Figure                         Bound                 R29, 1.1        R30, baseline   R38, 1.2
   ============================== ===================== =============== =============== ===============
   power                          214.2 mW (1.2 goal)   238.0 mW        239.4 mW        136.3 mW
   static drop VDD, VSS           2.5% (1.2 goal)       2.73%, 2.59%    2.72%, 2.58%    1.54%, 1.28%
   leakage at SS                  under 5.687 mW        not measured    5.687 mW        4.704 mW
   setup, hold slack              0 ps, 0 ps            +7.9, +4.9 ps   +12.3, +0.9 ps  +7.5, +6.3 ps
   core_clk skew at SS            60 ps                 44.1 ps         42.9 ps         45.8 ps
   core_clk insertion at SS       380 ps                336.4 ps        352.2 ps        363.6 ps
   Gray worst, spread at SS       600 ps, 100 ps        201.8, 30.2 ps  245.0, 83.4 ps  219.3, 39.2 ps
   Gray worst, spread at FF       600 ps, 100 ps        92.5, 13.0 ps   112.1, 37.0 ps  100.2, 16.8 ps
   SLVT share of cells            28%                   6.6%            15.9%           8.3%
   utilization, final             70% (own check)       69.8%           70.7%           69.8%
   abstract against release 1.1   equal                 equal           pins moved      equal
   mutants, own bench             85%, 70%              96.7%, 95.0%    96.7%, 95.0%    96.7%, 95.0%
   verdict                        SIGNOFF PASS          PASS, release   FAIL            PASS, release
   ============================== ===================== =============== =============== ===============

9. Not run or open
==================

* No sign-off run without the release bars was made on commit ``1361bf5``
  itself. R37 made it on the same layout at ``3d52c35``.
* The power breakdown and the Gray table were made from R37's build, not from
  R38's, whose layout is byte-identical.
* The landing runs of the release 1.2 steps were timed only beside sign-off
  runs, at 2,150 s and 2,212 s.
* Survivors 8 and 109 stay, with the arguments of the review record.
* The memories' views charge every clock edge alike, so the gates' saving on
  silicon depends on the real memories, and every power and drop figure is an
  estimate.
