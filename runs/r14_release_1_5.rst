.. ----------------------------------------------------------------------
.. r14_release_1_5.rst   Release 1.5 function mends and layout
.. ----------------------------------------------------------------------

=============================================
R62 onward Release 1.5 function mends
=============================================

1. Faults and mends
===================

Release 1.5 mends two faults that the release 1.4 mends left, with inputs
that the interface specification allows. Each has a run in the design's
bench that fails on the release 1.4 RTL and passes on the mended one
(Verilator, the bench's fixed seed), and a failing case of
``make bench-extra-fails`` that brings the fault back in one RTL file.

.. table:: Bench runs of the mends

   ================== ============================================================ ============ =======
   Run                First failure on the release 1.4 RTL                         Mended       Seconds
   ================== ============================================================ ============ =======
   ``tx_reset_apart`` round 12, two resets: stream 29 sequence 152 reached the far   BENCH PASS   3.4
                      end on link 1 after the far end had skipped it
   ``stream_rate``    link 0: no token record of stream 11 with freed count 2146   BENCH PASS   3.2
                      36 core cycles after its release
   ================== ============================================================ ============ =======

The seconds are those of ``make bench-extra`` on the mended RTL.

Held cell. After a lane FIFO reset a framer kept its held cell until its own
link was in service again, while the sprayer gave the stream's later cells
to the other link as soon as that one was back. When the links returned
apart, the peer saw the gap, its loss timer skipped the held cell and the
cell, sent later, was dropped as late. The sprayer now moves such a cell to
the other framer as soon as that link is in service with credit and holds
no cell, ahead of any cell from the stamper, in the cycle that it decides
the move, so that the holder cannot start the cell meanwhile. The move costs
two 608-bit selects in front of the framers' held-cell registers, whose bits
lie side by side in the placement.

Token records. The sender of release 1.4 took a record of the link that had
not set its copy only while the copy had moved less than 7 in each of the
last two guard periods, which a stream at full rate never meets, and the
receiver's single rotation offered a count that went out on that link again
only once it changed. Each link now has its own rotation and changed flag
per stream, and the sender keeps per stream by how much the copy lies ahead
of the other link's last record, saturating at 16. A record of one link is
never older than that link's last record, so the other link's records are
judged by the range test while that count is below 16, and the move counts
of release 1.4 stay as the rule for a link whose lag is not known.

The rule was model-checked with the token model (Ottawa-STK protocol model,
section 6), ``make model-token MODEL_THREADS=4``: the five configurations
pass (236,712 to 24,853,364 states, 1 to 250 s), the rule without the lag
count passes, and a lag bound one above N - W fails at N = 4 and 8, as do
the variants of release 1.4.

2. Bench
========

The far end of the bench now forms its token records with a rotation and
changed flags per link, and its sender keeps the lag count, as 8.2 states.
Its check of the block's records follows each link's chain on its own,
since a count that one link has carried now comes on the other link too.
``single_stream`` holds each stream at its window and needs a record that
frees nothing between two releases. Such a record now comes round on a link
every 64 control words, about 320 lane cycles, so the phase frees a cell
every 340 lane cycles instead of 200, and the run's limit is 1,500 us. Its
checks are unchanged, and with the gap of 200 it fails as expected on the
new far end (``a record reached its window at only 0 of 32 stamped
counts``).

``stream_rate`` passes at the bench's seed. At other seeds it reads above
5.5 in a few trials on the mended RTL, as on the earlier ones, in runs of
the simulator with ``+seed=N``:

.. table:: stream_rate maxima by seed, release at 16 core cycles

   ===== ======================== ======================== ========================
   Seed  Release 1.3 RTL          Release 1.4 RTL          Release 1.5 RTL
   ===== ======================== ======================== ========================
   1     5.034, 6.250             not run                  5.051, 5.034
   2     5.455, 5.556             5.597, 5.556             5.597, 5.556
   3     5.226, 5.515             5.263, 5.515             5.226, 5.515
   4     5.263, 5.495             not run                  5.263, 5.495
   ===== ======================== ======================== ========================

Each cell gives the worst trial of the block's stream toward the far end and
of the far end's stream into the block, in core cycles per cell. The release
1.3 RTL reads 6.250 into the block at seed 1 because its single rotation
leaves a count on one link only. The slow trials at seeds 2 and 3 come late
in the run, in both directions, with no hunt or restart, and their cause was
not traced. A probe bench with the block's lanes looped back to its own
inputs read 5.54 to 5.62 in every trial on the release 1.3, 1.4 and 1.5 RTL
alike (review finding R15-3). Measured at the ports, the block takes at
least 27.1 core cycles (median 36.3) from the ``cell_in`` handshake to the
first word of the cell's frame, against about 25 in the estimate of 8.4, and
a far end that takes 24 core cycles instead of 16 to use a record put 29 to
40 of 64 trials above 5.5 in an earlier form of the run.

3. Layout trials (R62 to R64)
=============================

Each trial built the mended sources to GDS with ``make gds`` in a clone of
its own. All three routed with no overflow and met the repair round's
targets, so the setup target of release 1.4 left the pending list.

.. table:: Layout trials of release 1.5

   ===== ============================================ ========== ======== ======== ======== ==========
   Run   RTL                                          Synthesis  Placed   Setup ps Hold ps  Flow s
   ===== ============================================ ========== ======== ======== ======== ==========
   R62   held-cell move and rotation per link         114,918    132,235  +2.9     +9.0     512
   R63   R62 with the lag count, set on takes only    116,141    133,562  +2.7     +9.0     501
   R64   R63 with the lag count also set by ignored   116,742    133,248  +2.4     +9.1     599
         records (commit ``6d58d55``)
   ===== ============================================ ========== ======== ======== ======== ==========

Setup and hold are the flow's at the end of the repair round. The clock
tree stage of R64 ended at -14.2 ps of setup against +1.4 ps in R63, and
the repair round recovered it. R64's RTL is that of the release.

4. Release layout and whole sign-off (R65)
==========================================

R65 is ``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` from a clean
checkout of commit ``d826424`` with an empty home folder: the flow to GDS,
the project's checks and the whole sign-off run, 6,340 s in all. Its
layout is R64's (DEF sha256 ``a0836ff2``), and the flow ended at +2.4 ps of
setup and +9.1 ps of hold in its own extraction. The run ended in
SIGNOFF PASS with 28 checks passed and wrote its figures to ``runs/signoff.csv``.

.. code-block:: text

    PASS  slack        36 of 36 items passed, 2092 s
    PASS  bench        20 of 20 items passed, 3714 s
    PASS  coverage     3 of 3 items passed, 3765 s
    PASS  power        8 of 8 items passed, 4511 s
    PASS  ir           2 of 2 items passed, 4995 s
    PASS  clocks       40 of 40 items passed, 5312 s
    PASS  mutants      2 of 2 items passed, 5628 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 0 (all): rtl/stk_stamper.sv:159: bit 4 of a constant inverted in 'lag_q[stream]', in th
            note: survivor 8 (all): rtl/stk_reseq.sv:529: u_rx_core.u_reseq.group_hold[0] stuck at 0
            note: survivor 28 (all): rtl/stk_rx_link.sv:136: u_rx_link0.guard_short[6] stuck at 0 (Yosys's $dff, p
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS ottawa_stk: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

.. table:: Release 1.4 layout against release 1.5 layout

   ============================== ================== ==================
   Figure                         R61 (release 1.4)  R65 (release 1.5)
   ============================== ================== ==================
   synthesized cells              113,430            116,742
   registers                      31,593             32,022
   placed cells                   130,247            133,248
   cell area um2                  21,522.6           22,038.4
   standard cells without spares  21,383.9           21,899.7
   utilization                    70.0%              70.7%
   setup, hold ps                 +5.2, +5.3         +5.9, +5.2
   power mW                       138.19             139.33
   hold buffers                   2,741              3,126
   SLVT share                     7.0%               8.2%
   mutants all, control           90.0%, 90.0%       90.0%, 95.0%
   line, branch coverage          99.5%, 98.9%       99.2%, 98.4%
   static drop VDD, VSS           1.29%, 1.74%       1.52%, 2.02%
   ============================== ================== ==================

Every failing case of ``make checks-fails`` failed as it must on the layout
of R65, run by hand in the same checkout after the project's checks.

5. Release run (R68)
====================

R68 is ``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release`` from a clean
checkout of commit ``4bdb432`` with an empty home folder, 6,146 s in all.
That commit holds the RTL, constraints, flow and sign-off configuration of
``d826424``, and the commits between them change records, documents and two
comments of the bench. The flow rebuilt R65's layout (DEF sha256
``a0836ff2``), the project's checks passed, and the run ended in SIGNOFF
PASS with 29 checks passed. Its record check compared 22 figures with those
that R65 wrote to ``runs/signoff.csv``.

.. code-block:: text

    PASS  bench        20 of 20 items passed, 1555 s
    PASS  coverage     3 of 3 items passed, 2035 s
    PASS  mutants      2 of 2 items passed, 5323 s
            note: survivor 0 (all): rtl/stk_stamper.sv:159: bit 4 of a constant inverted in 'lag_q[stream]', in th
            note: survivor 8 (all): rtl/stk_reseq.sv:529: u_rx_core.u_reseq.group_hold[0] stuck at 0
            note: survivor 28 (all): rtl/stk_rx_link.sv:136: u_rx_link0.guard_short[6] stuck at 0 (Yosys's $dff, p
            note: survivor 107 (control): rtl/stk_rx_link.sv:150: '!peer_down && guard_count < guard_long' inverted
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS ottawa_stk: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Every figure of R68 equals R65's except those that the release bars take
from the design's own bench alone. Line and branch coverage read 99.2% and
98.4% (99.6% and 99.1% in R65 with the further runs), and the control draw
95.0% (100% in R65). Mutant 107 of the control draw, the guard comparison of
link 0 inverted, survived the design's bench. In R65, with the same draw,
the further run ``tx_reset_apart`` caught it.

``make power-breakdown``, run in the same checkout after R68, took 78 s and
passed in its four runs (functional at TT, SS and FF, shift at TT). The
integration notes give its tables: 139.34 mW at TT by parts against sign-off's
139.33 mW, 129.5 mW at SS and 155.3 mW at FF, and 30.1 mW in scan shift.

6. Not run or open
==================

* ``stream_rate`` above 5.5 in late trials at seeds 2 and 3 (section 2),
  and the block against itself at 5.5 to 5.6 in every trial of a probe run
  (review finding R15-3). The cause of the first was not traced. Section 8.4
  of the interface specification now gives the second as the measured rate
  (run R66).
* The far end's release at 21 core cycles is reported by ``stream_rate``
  and not judged (R15-4).
* Mutant survivors 0, 8 and 28 of the release draw, and 107 of the control
  draw by the design's bench alone (section 5), are not caught by the
  design's bench.
* The CI run of the landing commit was not made by hand before landing. Its
  new steps, ``make bench-extra`` (7 runs) and ``make bench-extra-fails`` (3
  cases), were run by hand and passed.
