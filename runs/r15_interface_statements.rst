.. ----------------------------------------------------------------------
.. r15_interface_statements.rst   Round trip and moved-cell order probes
.. ----------------------------------------------------------------------

===============================================
R66 and R67 Interface statements of release 1.5
===============================================

1. Cause
========

Three statements of the interface specification were not true of release
1.5 in cases where the design meets the requirements. Section 8.4 asked for
5.5 core cycles per cell or better on one stream, from an estimate of 78
core cycles of round trip, and the block looped back to itself ran slower in
every trial (review finding R15-3). Sections 4.2 and 4.3 put a cell moved
after a transmit reset ahead of every later cell of its stream, and section
7.6 bounded the latency of every in-order frame without a condition on the
link's state. The two probe runs below measured the first two, and the third
rests on the deskew RTL. The fix is to the documents only: sections 4.2,
4.3, 7.6 and 8.4 of the interface specification, section 6 of the protocol
model, review findings R15-3 to R15-6 and two comments of the bench's
``stream_rate``. The RTL is that of release 1.5 (commit ``d826424``).

Both probes are additions to the design's bench that the committed bench
does not carry. The patch ``r15_bench_probes.patch`` next to this record
holds them, and it applies to the bench of commit ``05497c0``. Each run used
the simulator of ``make bench-extra`` on the file list that it writes, with
the plusargs given below.

2. Round trip of one stream (R66)
=================================

The probe run ``stream_self`` ties the block's lanes to its own receive
inputs with no delay, brings the trunk up at the reset values, offers one
stream in every cycle and measures 64 trials of 1,500 core cycles, each after
the transmit lane clock takes a new phase against the core clock. It times
each cell at its stamp (the stamper's admission), at the first and last word
of its frame on the lanes, at ``cell_out_valid`` and at the first control
word on either link whose token record covers it, and closes the round trip
at the stamp of the stream's cell 16 later. Seeds 1 to 4 were run
(``+test=stream_self +trials=64 +seed=N``), about 2 s each.

.. code-block:: text

    FIGURE stream_self_cycles_per_cell 5.515 to 5.597 over 64 trials
    stream self: 0 cells stamped before the record that freed their window slot
    STAGE stamp to first word of the cell's frame        mean 22.8 min 21.5 median 22.7 max 32.2 of 21754
    STAGE first to last word of the cell's frame         mean 7.1 min 7.1 median 7.1 max 8.9 of 21754
    STAGE last word to cell_out_valid (release)          mean 20.3 min 18.8 median 20.8 max 23.5 of 21754
    STAGE release to first record, either link           mean 17.1 min 10.3 median 17.6 max 21.5 of 21754
    STAGE first record word to stamp of sequence + 16   mean 21.9 min 20.9 median 21.9 max 24.7 of 21754
    STAGE round trip, stamp of q to stamp of q + 16      mean 89.2 min 82.0 median 89.0 max 98.0 of 21754
    BENCH PASS

These are the lines of seed 1. The four seeds gave the same rates and means,
and their extremes make the ranges of the table in 8.4. The probe of the
release 1.5 record read 5.54 to 5.62 in trials of 2,000 core cycles. A
trial's rate is its length over a whole number of cells, so both fit a round
trip of about 89 core cycles. Every cell of the stream waited for its window,
so the stages add up to the round trip. The first records of the two links
gave the same figures. The estimate that 8.4 gave did not name the end points
of its stages, so the table sets each beside the nearest measured stage.

.. table:: Estimate and measurement of the round trip, core cycles

   ============================================ ========== =============
   Stage                                        Estimate   R66, mean
   ============================================ ========== =============
   transmit path, stamp to first word           25         22.8
   the cell's frame on the lanes                none       7.1
   receive path to the release                  15         20.3
   wait for the next control word               16         17.1
   returning frame, check and stamp             20         21.9
   round trip                                   78         89.2
   core cycles per cell                         4.9        5.52 to 5.60
   ============================================ ========== =============

The frame's own time on the lanes and five more cycles of receive path than
the estimate make most of the difference. The bench's latency check took
1,368 in-order cells in each seed, the worst at 14.30 ns against the 14.61 ns
of 7.6. The receive stages longer than that bound were not traced. The bench's
``stream_rate``, whose far end uses a record 16 core cycles after it arrives
and releases 16 core cycles after a cell's last word, keeps its bound of 5.5
core cycles per cell. At seeds 2 and 3 its late trials read 5.515 to 5.597,
the same figures as the block against itself, and that agreement was not
traced further.

3. Order of a moved cell (R67)
==============================

The probe adds to the bench's tx lane monitor a count of cells of one stream
that leave a link after a later cell of the same stream, and a plusarg
``+one_stream`` that makes ``tx_reset_apart`` offer one stream alone, so that
both framers hold cells of that stream at each transmit reset. Seeds 1 to 4
were run (``+test=tx_reset_apart +one_stream +seed=N``), about 3 s each.

.. code-block:: text

    ORDER link 1 at 6.797 us: stream 30 sequence 336 after sequence 337 (other link last 328)
    ORDER link 0 at 11.633 us: stream 30 sequence 428 after sequence 429 (other link last 420)
    ORDER inversions 7

Each seed gave 5 to 7 such cells, 24 in all, each sent on a link right after
the next cell of its stream. The sprayer's move rule gives this order: a held
cell moves only once the receiving framer holds no cell, so that framer's own
cell leaves first. The far end skipped 37 to 40 sequences per run, no cell
arrived late, and no round lost more cells than the run allows. With the bench's own traffic over all streams (``tx_reset_apart``
and ``tx_reset_service``, seeds 1 to 3) no such cell was seen.

The bench's progress checks after each reset, written for traffic over all
streams, failed 16 to 18 times in each ``+one_stream`` run: no cell frame
on a link, or fewer cells taken than they expect, in the 1,000 cycles that
they allow. In the word-drop and two-reset rounds the far end's loss timer
skipped the stream's lost cells, which the one stream waits for, as read
from the skip counts and not traced. The rounds with link 1 delayed were not
traced. The committed runs, with traffic over all streams, pass.

4. Latency during a hunt
========================

No probe was run. In the deskew (``rtl/stk_deskew.sv``) a lane that holds on
a marker does not read its elastic buffer, so words that arrive during a hunt
wait there until the lanes pair, up to the hold limit of 7.1. 7.6 now states
that its bound holds for frames that arrive while the link is aligned.

5. Checks
=========

``make bench-extra`` passed its seven runs on commit ``a25103d``, whose bench
differs from that of ``05497c0`` in two comments. A run of ``.ci/run`` on a
clean checkout of ``a25103d`` with an empty home folder passed 11 steps in
3,559 s, of which the function group took 3,558 s alongside the others.

6. Not run
==========

* No layout or sign-off run, since no RTL changed.
* The probes were not run on the release 1.3 or 1.4 RTL.
* The latency of a frame that arrives during a hunt was not measured.
