.. ----------------------------------------------------------------------
.. design_review.rst   Ottawa-STK plan review findings and their covers
.. ----------------------------------------------------------------------

================================
Ottawa-STK design review record
================================

The plan was reviewed by engineers who had no part in it, working concrete
cases through it. The plan was then fixed. A second reading of the plan
produced the cases S1 to S6, writing the specification produced S7 to S10,
and the protocol model's counterexamples are C1 to C8. C9 is a weakness that
the reasoning about C8 found and the model then showed, and C10 is one that
the reasoning about C9 found. The table below gives each failing case, its
severity, the fix or the reason for none, and the test or run that covers it.
Sections are those of the Ottawa-STK interface specification unless another
document is named. Run names are those of the testbench.

.. table:: Review findings

   ==== ============================================ ========= ====================================================== ===============================
   Id   Failing case                                 Severity  Fix                                                    Cover
   ==== ============================================ ========= ====================================================== ===============================
   R1   A token record lost in a bad frame leaves    serious   cumulative freed counts modulo 32, repeated in         run ``errors``; message model
        the sender's in-flight count high for good             rotation; in flight is stamped minus freed (8.2)
   R2   One bit error in a marker restarts the       serious   CRC-8 in the marker; a change is taken only from both  run ``errors``
        trunk                                                  lanes in two consecutive good markers (7.2)
   R3   The epoch that a core reset should advance   serious   a restart handshake that keeps no state across the     run ``restart``; message model
        is cleared by that reset                               reset (9)
   R4   A two-clock FIFO reset from one side only    serious   each FIFO reset as one unit, both pointers held at     runs ``resets``, ``resets_all``
        breaks the pointers                                    zero while either side is in reset (2)
   R5   A core reset during a register access cuts   moderate  handshake state not cleared by the core reset; a       run ``reg_reset``
        the handshake and repeats the access                   pending request is performed once after it (10.1)
   R6   The 16-cell window against the token round   serious   idle frames only when a lane FIFO would run dry,       runs ``workload``,
        trip limits one stream, and a full stream              counts taken with the control word, round trip and     ``single_stream``
        stops the bus                                          head-of-line blocking stated (4.1, 8.4)
   R7   4.4 cycles per cell is below the line's      minor     4.44 quoted as the best case, markers every 64 frames  run ``workload``
        best case                                              at reset; the 4.5 goal stays (block specification 4.4)
   R8   The locked cell ceiling is twice the         moderate  none: the ceiling guards against gross errors, and     first synthesis record in runs/
        estimate                                               ``NUM_STREAMS`` is set from the first synthesis
   R9   Skew, insertion delay and the 12-cycle       moderate  a clock report script of the project at both corners,  latency assertion in every run;
        latency have no locked goal                            and a latency assertion in the testbench (7.6)         clock report on routed runs
   S1   A core reset while one link is down hangs    serious   only aligned links count for the restart, and at       run ``link_down``; message model
        the trunk                                              least one is needed (9, step 5)
   S2   A cell that arrives as its sequence is       serious   the entry update checks the arrival again against the  pipeline model; run ``errors``
        skipped is later released as another cell              head as moved in that cycle (7.3)
   S3   Overlapping core resets leave the ends on    serious   a restarting end that sees a restarting peer takes     run ``restart``; message model
        epochs that never converge                             epoch 1 (9, step 3)
   S4   The end that was not reset sends cells       serious   an accept flag in the marker; an end opens only when   run ``restart``
        before its peer accepts the new epoch                  the peer sets it on every link in service (6.2, 9)
   S5   Address and data that take up to the 2 ns    moderate  the request is sampled two core cycles after the       runs ``resets``, ``reg_reset``;
        bound are sampled before they arrive                   synchronized request, and the acknowledge rises four   constraints of the register port
                                                               cycles after the read data (10.1)
   S6   A position record makes the receiver skip    serious   records come from the last cell handed to a framer     run ``link_down``; message model
        a cell still waiting for a link                        (8.3)
   S7   A cell word that looks like a marker takes   serious   markers are recognized by position once a lane is      run ``skew``
        a lane out of frame                                    locked (7.1)
   S8   The end that opens first discards the        serious   an end accepts cells before it opens (9)               run ``restart``
        peer's first cells
   S9   Epoch 255 plus one reads as no epoch         minor     255 is followed by 1 (9, step 3)                       message model
   S10  A restarting end that sees its peer adopt    serious   leaving restarting on an equal epoch takes priority    run ``restart``; message model
        its epoch chooses again                                over choosing (9, step 2)
   C1   An end opens while still restarting and the  serious   an end opens only while it shows accept, and a         run ``restart``; message model
        peer discards its first cell                           receiver takes cells on its own accept (9)
   C2   A token record overtaken on the other link   serious   a record is taken only from the copy up to the         message model; run ``restart``
        moves the sender's freed copy back                     stamped count (8.2)
   C3   A position record overtaken by 16 cells      serious   records carry all 21 bits (6.1, 8.3)                   message model; run
        reads as a gap and skips a waiting cell                                                                       ``single_stream``
   C4   A cell arriving as its sequence is skipped   serious   the re-check of S2                                     pipeline model variant; run
        is released as a later cell                                                                                   ``errors``
   C5   A released cell's read waits behind writes   moderate  release select skips a head whose bank the next        pipeline model
        until its slot is reused                               cycle's update writes (11)
   C6   A stale restarting marker leads a restarting serious   every lane's delay outside the block stays below one   message model configurations
        end to the epoch the other end runs                    marker interval (9; integration notes)                 ``reset1``, ``reset0``, variants
   C7   A restarting end that sees its own epoch     serious   leaving restarting on an equal epoch comes before      message model variant
        chooses again and pairs with a stale view              choosing (9, step 2), as for S10                       ``link_c7``; run ``restart``
   C8   A core reset with a link failure in the same minor     none in the design: the reset end writes a marker      message model configurations
        run takes a cell in a session that its                 first on every link (4.3), and the peer replaces its   ``reset1_death``,
        sender did not pair with                               old view within two marker slots, before the end       ``reset0_death`` and their
                                                               qualifies a view in four (7.1, 9). The model now       variants
                                                               keeps that order
   C9   A view kept past two marker slots, as when   serious   a locked link also hunts once no good marker has       message model configurations
        one lane direction stops while the peer                passed a slot for 20 x ``MARKER_INTERVAL`` cycles,     ``reset1_stall``,
        stays locked, leaves the ends on different             868 ns at the reset value (7.1). Its view is cleared,  ``reset0_stall`` and their
        epochs after a core reset and a link failure           the peer takes the link out of service on aligned 0,   variants; run ``lane_stall``
                                                               and while the words stay stopped a view from before a
                                                               peer's reset is cleared within 1255 ns of it (9)
   C10  A stop shorter than the lock-loss limit      minor     none yet: a locked link could also hunt once either    open, by reasoning; not in the
        around a core reset of the peer, whose                 lane delivers no word for a few cycles, so that words  message model (Ottawa-STK
        words resume with the markers on their                 never resume into an old view (7.1)                    protocol model, section 1.5)
        slots by chance (one resume in 321), keeps
        the old view up to 2028 ns after the reset,
        and a link failure within that time repeats
        C9
   ==== ============================================ ========= ====================================================== ===============================

The lock-loss rule of C9 was then reviewed by an engineer who had no part in
it, working 17 cases through the specification's sections 2, 6, 7 and 9 and
the message model, without the RTL or the testbench. The rule closes C9 as
written for every allowed interval, and bit errors, lane skew, clock tolerance
and short stops do not make a link hunt in normal operation. The findings
below remain. L1 repeats C10 with a second resume, and the others predate the
rule, which inherits them. None has a fix in the design yet.

.. table:: Findings of the lock-loss review

   ==== ============================================ ========= ======================================================
   Id   Failing case                                 Severity  Fix or reason for none
   ==== ============================================ ========= ======================================================
   L1   A stopped direction that resumes with a good moderate  none yet: a slot whose markers on both lanes show
        marker on its slot by chance and stops again           restarting with epoch 0, unlike the view, could clear
        restarts the timer but keeps the old view,             the view at once; it needs a model run first. Section
        so the hunt can come about 2120 ns after the           9 states the 1255 ns bound for stopped words only
        peer's reset, past the 1547 ns of section 9
   L2   Section 7.2 does not say that the first view moderate  none yet: state that the first view is taken at the
        is taken at the fourth marker, not at the              slot after the one at which the link aligns, and add
        slot where the link aligns. Taken at the               a directed run
        third, a lane delay difference over 310 ns
        reopens C9
   L3   At small values of ``MARKER_INTERVAL`` the   moderate  none yet: give the lane delay bound in ns and derive
        handshake needs every lane delay under one             the smallest usable interval from it (M of 25 or more
        interval, 25.3 ns at 4 frames                          for 150 ns)
   L4   The message model stops a direction only     moderate  none yet: keep a stop at any time as a safety-only
        while a view is stale after a reset, so                configuration, or model a link failure as both
        frozen views after an ordinary link failure            directions stopping with lock lost later
        are not explored
   L5   A cell can carry two good marker words in    serious   none yet: scramble the frame words between markers,
        its payload words 8 and 9. A hunt over such            or count a marker slot only when the frame before it
        traffic can lock on them, and for about 7              passed its check; add a run whose cells carry marker
        lock positions in 64 it stays falsely                  words
        aligned with a view taken from the traffic,
        which can close the trunk until a reset
   ==== ============================================ ========= ======================================================

The review also found smaller points that are open in the same way: the text
of 7.1 understates item 5, which acts on any gap longer than the limit; a
change of ``MARKER_INTERVAL`` makes the links hunt until both ends are written,
not once; a core reset returns the interval to 64 while the peer may keep
another value; and the limit assumes a core clock between 1.11 and 1.58 GHz.

Release 1.1 answers these findings with new receive rules (the interface
specification, sections 7.1, 7.2 and 9), checked in the lock model and the
message model (the Ottawa-STK protocol model, sections 1 and 5) before the
RTL was changed. The table below gives the state of each finding at release
1.1. Run names are those of the testbench and of the models.

.. table:: Lock-loss findings at release 1.1

   ==== ========= ====================================================== ===============================
   Id   State     Fix                                                    Cover
   ==== ========= ====================================================== ===============================
   L5   closed    a marker slot counts only when the frame that ends at  lock model ``lock_l5``,
                  it passed its check, its pair follows that frame       ``lock_any`` (and
                  without a pause and the first lane holds no control    ``lock_l5_10`` failing on the
                  word there (7.1, item 3); a lock on cell words never   1.0 rule); run
                  aligns, and the link is aligned again within 7         ``marker_payload``
                  intervals, twice the lane delay and 150 ns; the
                  residual cases are stated in 7.1
   L4   closed    a stop at any time is a lock model configuration; it   lock model ``lock_l4`` (and
        for the   showed that a drop of words just before a slot could   ``lock_l4_no_pause``,
        lock      align on cell words, which the pause condition of 7.1, ``lock_l4_view`` failing
        rules     item 3 removes; a stop at any time in the message      without the pause condition)
                  model is still left out (R11-5)
   L1   closed    a good slot at which both lanes show the peer          message model ``reset1_stall``,
                  restarting with an epoch other than that of a view     ``reset0_stall`` (and their
                  with an epoch clears the view at once (7.2), so a      ``_c10`` variants failing
                  resumed direction never holds the old view             without the rule)
   C10  closed    the same rule; the old view is gone within three       as for L1
                  intervals and one lane delay of the peer's reset (9)
   L2   closed    7.2 states that the first view is taken at the fourth  run ``marker_payload``
                  marker after the lock, and the delay that each spoiled
                  slot adds
   L3   closed    9 gives the lane delay bound in ns, with the 15 ns of  text only
                  the two blocks' own path, and a table of the smallest
                  usable interval for a given delay
   ==== ========= ====================================================== ===============================

The release 1.1 rules were then reviewed by an engineer who had no part in
them, working the findings above and new cases through the specification and
the two models, without the RTL or the testbench. The review ran the lock
model and, by hand, the message model with the candidate view rule on and
off and in two other forms. It found the following, and the rules and text
were changed before the RTL as the table gives.

.. table:: Findings of the release 1.1 review

   ====== ============================================ ========= ====================================================== ===============================
   Id     Failing case                                 Severity  Fix                                                    Cover
   ====== ============================================ ========= ====================================================== ===============================
   R11-1  The view clear, as first proposed, also      moderate  only a view that holds an epoch (not 0) is cleared     message model ``_stall`` and
          acted on a clear view, so the first view               (7.2)                                                  ``_death`` runs
          after alignment could wait or, read
          literally, never be taken
   R11-2  The clear was argued from markers with epoch moderate  a restarting marker with any epoch other than the      message model ``_stall`` runs;
          0, but the first good slot after a resume              view's clears it, and the bound is three intervals and the late transmit reset is
          can carry the peer's chosen epoch when its             one lane delay of the reset (7.2, 9)                   reasoned, not modelled
          transmit reset ended late, and the bound was
          given as 1255 ns
   R11-3  The lane delay bound left out the path       moderate  15 ns of the blocks' own path is added, and the table  text only
          inside the two blocks                                  is derived from D + 15 ns (9)
   R11-4  The pause condition needs a lane that passes moderate  stated at the ports (4.4), in 7.1 with the core clock  run ``marker_payload``; the
          words without valid-low cycles, which                  that it needs (above 1.383 GHz), and in the            ``skew`` run's pauses
          release 1.0 did not                                    integration notes
   R11-5  The message model stops a direction only     moderate  none in release 1.1: the lock model checks a stop at   open
          around a peer's core reset                             any time for the lock rules, and a message model run
                                                                 with such stops did not end within the time limit
   R11-6  With the first form of the clear, a peer     minor     removed by the R11-1 form                              reasoning
          that turns aligned while restarting at epoch
          0 clears one link's view while the other may
          hold an old one
   R11-7  A header on the second lane can read as a    minor     a slot at which the first lane holds a control word    reasoning; the lock model keeps
          marker at a slot that falls on a frame's               never counts (7.1, item 3)                             pair 0 free of markers
          first pair after a drop of one pair
   R11-8  Against a release 1.0 peer that aligned on   minor     stated in 7.1                                          text only
          this block's cells, the recovery bound grows
   R11-9  "Two consecutive good slots" and the delay   minor     "with no slot between them", and delays of one and two text only
          of a spoiled slot were unclear                         slots (7.1, 7.2)
   R11-10 The 150 ns of the recovery bound had no      minor     its parts are given, and the last cell frame "begins   lock model ``lock_any_tight``
          stated basis                                           to arrive" (7.1)
   R11-11 A change of ``MARKER_INTERVAL`` does not say minor     transmit side stated in 4.3 (the running interval      open for the receive side
          which slot uses the new value, and the links           ends at the first frame boundary that holds the new
          hunt until both ends are written                       count); the receive side and the hunts stay open
   R11-12 Counting and delivery during a lock, a lane  minor     stated in 7.1 and 7.2                                  text only
          reset and the treatment of a clear view were
          not stated
   R11-13 The lock model's failed-frame limit is       minor     none: the review's runs with the limit of 8 passed     open
          scaled to 3, not the design's 8                        (458,000 to 9.4 million states) but are not among the
                                                                 model's configurations
   ====== ============================================ ========= ====================================================== ===============================

Writing the release 1.1 testbench from the specification found one more
case, given below with its fix.

.. table:: Finding of the release 1.1 testbench

   ====== ============================================ ========= ====================================================== ===============================
   Id     Failing case                                 Severity  Fix                                                    Cover
   ====== ============================================ ========= ====================================================== ===============================
   T1     One lane holds on the sender's marker and    moderate  until the link is aligned a slot counts only with good run ``marker_payload``, lane-
          the other on a cell word up to 15 words                markers on both lanes (7.1, item 3)                    slip cases
          before its own marker. On idle frames whose
          second-lane words repeat, the frames pass
          and every slot shows one good marker, so the
          link aligns falsely, hunts again after cells
          fail, and recovers past the 7.1 bound
   ====== ============================================ ========= ====================================================== ===============================

Reading the restart unit of the RTL against section 9 of the specification,
after the release 1.1 runs, found one more case. It is a difference between
the text and the RTL of release 1.0, not a change of release 1.1.

.. table:: Finding of the restart unit read against the specification

   ====== ============================================ ========= ====================================================== ===============================
   Id     Failing case                                 Severity  Fix                                                    Cover
   ====== ============================================ ========= ====================================================== ===============================
   D1     Section 9 let a link whose view shows        minor     none in the RTL; section 9 states both rules and that  message model runs _bw and _bw1
          aligned 0 count for restart steps 2 to 4,              this block uses the stricter one, and the message      (make model-restart), each
          while the restart unit of the RTL, since               model gains a switch for it (BOTH_WAYS_ENDS), run at   configuration that passes, with
          release 1.0, counts a link only when its               both ends and at one end against the text's rule       the C9 variant still failing
          view also shows aligned 1. The message model
          checked only the text's rule, and the
          testbench's far end follows the text, so the
          block's own rule had not been checked
   ====== ============================================ ========= ====================================================== ===============================

The smaller points of the first lock-loss review are settled as follows. The
text of item 5 of 7.1 is unchanged. A change of ``MARKER_INTERVAL`` and the
core reset's return of the interval to 64 remain as stated (R11-11), and the
limit still assumes a core clock between 1.11 and 1.58 GHz, with the pause
condition needing more than 1.383 GHz.

The release draws of mutants in the sign-off runs R24 and R29 left two
survivors that the design's own bench does not catch. Each was worked through
the RTL and the specification to find whether an input that the specification
allows makes it visible at the ports or registers. The table gives the result,
and sections 1 and 2 of this record give the arguments.

.. table:: Survivors of the mutant draws

   ====== ============================================ ========= ====================================================== ================================
   Id     Failing case                                 Severity  Fix                                                    Cover
   ====== ============================================ ========= ====================================================== ================================
   M8     Survivor 8, the release hold of a group      none      none needed: the hold ends 64 core cycles (43 ns)      reasoning only, with no run or
          (``group_hold[0]`` of the resequencer)                 after a core reset ends, and no cell or position       proof. The nearest check is run
          stuck at 0. It shows only if a stream of               record reaches a stream entry before then, because     ``resets``, which counts cells
          group 0 asks for a release or skip while               both need a view, and the first view comes at least    released just after core resets
          the stream counters clear after a core                 63 lane words (75.9 ns) after the reset (2, 7.2, 7.3
          reset                                                  and 9, and section 1 of this record)
   M109   Survivor 109, the link-1 consumed count      none      none needed: the mutant is equivalent for every input. no test can catch it. The frame
          outside its stage. The frame check of link             The fields read with ``frame_valid`` are the checked   check's part is proved and the
          1 loads the fields of a checked frame in               frame's, since only a last pair passes the stage from  rest is argued. The
          every cycle but its check. It shows only if            the mutant's last load to the check, and every user    nearest check is the far end's
          a field is used without ``frame_valid``                of the fields qualifies them with ``frame_valid``      credit check, with the consumed
                                                                 (section 2 of this record)                             count held back in runs ``skew``
                                                                                                                        and ``outready``
   ====== ============================================ ========= ====================================================== ================================

1. Survivor 8
=============

The resequencer holds every release and skip request while the stream
counters clear after a core reset. The hold (``group_hold``) is registered
from the counters' busy flag (``schedule_hold``). It is set at the first edge
of the core reset and ends 64 core cycles after the reset ends, 43 ns at 1.475
GHz. The mutant holds nothing in group 0, streams 0 to 7, so it differs from
the design only if one of these streams shows ``release_ready`` or
``skip_ready`` while the hold is set.

In the first cycle of the reset the stream entries still hold their old
state, because they take the reset a cycle late (``group_rst_n``). A request
in that cycle can be granted, but the event (``event_valid``), the grant hold,
the output credits and the rotation pointers take the reset at the end of the
same cycle, and the grant has no effect. From the next cycle on the entries
are clear. An entry sets ``release_ready`` only from a stored arrival, and
``skip_ready`` only from its loss timer, which runs only while a stored later
cell or a position record shows a gap (7.4). Cells reach the window check
only while the block accepts (``accept_next``), and position records are used
only while the link's view shows the block's own epoch and accept 1
(``view_current``), as section 7.3 gives. After a core reset the block accepts
only once it has left restarting, and that needs a view with an epoch on a
link (9, steps 1, 2, 3 and 5). The first cell or record thus needs a view.

The core reset empties the elastic buffers, and words that arrive during it
are discarded (2). The first view is taken at the fourth marker after the lock
(7.2), and marker slots are 5 x ``MARKER_INTERVAL`` + 1 words apart on a lane,
with values below 4 acting as 4 (4.3, 10.2). The four markers therefore span
at least 63 lane words after the reset, 75.9 ns at the lane rate of section 5.
That is 32 ns more than the hold lasts, and the margin holds for any core
clock above 0.85 GHz. No request of any group can come while the hold is set,
and the mutant cannot be seen at the ports or registers.

This argument rests on reading the RTL and the specification, and no run or
formal proof has checked it. No input that the specification allows makes a
cell arrive inside the hold, so no run can catch the mutant. The nearest check
is the run ``resets``, which checks that cells released just after core resets
are counted.

2. Survivor 109
===============

Each frame check loads the fields of a checked frame (kind, consumed count,
token record, accept bit and position record) at the end of the cycle in
which ``check_pending`` is high, and they are used in the next cycle together
with ``frame_valid``. The mutant, in link 1, loads them at the end of every
cycle in which ``check_pending`` is low instead.

``check_pending`` is high in the cycle after the input stage holds a frame's
last pair (``stage_slot[4]``). The fields are taken from the frame's first
pair (``frame[0]``) and the kind decoded from it, and both change only after a
stage cycle that holds a first pair. ``pair_slot`` is one-hot, since the
deskew forms it from a pair count of 0 to 4, and two last pairs never follow
each other. The mutant's last load before a check comes at the end of the
cycle in which the stage holds the last pair. That cycle stores no first pair,
so the mutant holds the values that the design loads at the check, and the
fields agree in every cycle with ``frame_valid`` high. In other cycles they
differ, but every user qualifies them with ``frame_valid``: the sprayer's copy
of the consumed count (loaded on ``peer_consumed_valid``), the stamper's token
records (``token_valid``), the resequencer's position records (``pos_valid``)
and the arrival merge's cells (``cell_valid``). The frame's cell and its sent
count come from other registers. The mutant is therefore equivalent for every
input sequence, allowed or not, and no test can catch it.

The first part, that the fields agree whenever ``frame_valid`` is high, was
proved for the frame check alone by a k-induction run, with its clock gates
taken as enables and ``pair_slot`` assumed one-hot. The same run fails
without the one-hot assumption. That run is not among the project's checks,
and its files are not kept in the repository. The qualification of every use
with ``frame_valid`` rests on reading the RTL.

Reading the survivors against the RTL also found one weakness, given below.

.. table:: Weakness found with the survivors

   ====== ============================================ ========= ====================================================== ===============================
   Id     Failing case                                 Severity  Fix                                                    Cover
   ====== ============================================ ========= ====================================================== ===============================
   W1     Two token records of one stream checked on   minor     none: it only delays admission, never admits past the  reasoning only; no run
          both links in one cycle: the stamper takes             window, and a later record of the stream always comes,
          link 1's record even when it is the older,             since the rotation covers every stream
          so its copy of the freed count can lag the
          rule of 8.2 until the stream's next record
   ====== ============================================ ========= ====================================================== ===============================

Release 1.2 gates each memory's clock with its access enable. The change was
read before layout by a reviewer who had no part in it, against this
specification, the block specification's memory and clock plan and the RTL
around each memory, with runs of the change from synthesis to GDS on copies
of the sources. The findings and their fixes are below. Function, reset and
start-up, scan shift, the crossings of the elastic buffers and the enable
timing were worked through and found sound, and the bench, the four-state
checks, the scan-shift check and the equivalence check passed on those runs.

.. table:: Findings of the release 1.2 clock gate review

   ====== ============================================ ========= ====================================================== ===============================
   Id     Failing case                                 Severity  Fix                                                    Cover
   ====== ============================================ ========= ====================================================== ===============================
   R12-1  The floorplan finds each register file's     serious   the search passes the memory's own clock gate to its   the flow's floorplan stage,
          write clock by the port on its clock net,              clock input                                            which stops when a lane buffer
          which is now the gate's output, so no lane                                                                    is missing
          buffer is found and the stage stops
   R12-2  With ICGx4 gates as their leaves (56 ps at   moderate  the gates are ICGx8DC (35 ps, against 43 ps for the    the project's clock report
          SS) the memories are the latest sinks of               register leaves' BUFx12)                               and sign-off's clocks check
          ``core_clk`` and its skew rises from 42.9
          to 51.0 ps of the 60 ps bound
   R12-3  The elastic buffers' write gates save        minor     the elastic buffers keep a free write clock; only      power breakdown
          0.03 mW, as the write enable is high on                their reads and the other memories are gated
          99.7% of the lane cycles, and raise the
          lane clocks' skew from 15 to 31 ps
   R12-4  A memory that is not enabled holds its read  minor     release 1.3: a check bound into every memory wrapper   ``make memread`` in CI, which
          data in simulation where its model gave X,             spoils the read data in every cycle but the one after  fails on a counter read taken
          so a reader a cycle late would no longer               an enabled read                                        a cycle late
          show in the bench
   R12-5  The plan said that the memory clock pins are minor     the memory and clock plan describe the gates           text only
          joined to the register tree
   R12-6  A memory whose gate drives more than one     minor     the clock tree stage stops with the pin count of the   the flow's clock tree stage
          pin, or a buffer between gate and memory,              net; no such gate is in the design
          stops the clock tree stage without naming
          the gate
   ====== ============================================ ========= ====================================================== ===============================

Release 1.3 orders the scan chains again once the clock trees are built and
repairs hold with a margin for each class of path. The change was read
before the release layout by a reviewer who had no part in it, against the
block specification's sections on clocks and modes and on the clock plan,
the interface specification, the constraints and the sign-off
configuration, with measurements on trial layouts. The findings and their
fixes are below.

.. table:: Findings of the release 1.3 scan order and hold review

   ====== ============================================ ========= ====================================================== ===============================
   Id     Failing case                                 Severity  Fix                                                    Cover
   ====== ============================================ ========= ====================================================== ===============================
   R13-1  The first re-stitching moved the scan output serious   the cut is the input of the first buffer that serves   the clock tree stage compares
          port's load off the old last flop, and on              the port's path alone and sees QN with an even number  every flop's functional loads
          19 of 21 chains of the release 1.2                     of inversions; the stage stops if any flop's           before and after and stops on a
          placement that load also drove logic, which            functional loads change                                change; equivalence of the
          then followed the new last flop                                                                               final netlist
   R13-2  Ordering by the walk alone, within each      moderate  the chains of a clock share its flops in the walk's    the routing stage's overflow
          chain's strip of placement, doubled the scan           order, and flops under one leaf follow by position:    judge; scan wire in the run
          wiring (76.7 to 160.6 mm) and left a gcell             99.6 mm and no overflow (R49)                          record
          edge over in global routing
   R13-3  The repair round did not list the hold       moderate  both are inputs of their stages' keys                  the stage keys
          classes among its inputs, nor the clock
          tree stage placement's chain list, so a
          change there did not rerun them
   R13-4  With no scan input timed, the hold judge     moderate  the judge stops unless every scan input has a hold     a probe with every scan input
          read no figure and passed                              slack and the other ends give one                      set false stops the judge
                                                                                                                        (30,973 inputs without slack)
   R13-5  The comments that founded the margins        minor     the margins and targets are derived from the hold      text and sign-off's hold slack
          quoted figures that the correlation record             split of run R39 by class (plan, section 8.1); the
          does not hold, and a scan target of 7 ps               scan target is 8 ps
          left sign-off 1.0 ps clear
   R13-6  Text still described the old order and       minor     the stitching, cell and sign-off texts and the tools   text only
          the old share of scan padding                          table were brought up to date
   R13-7  No check followed a chain from its scan      moderate  the hold split follows each chain from its scan input  ``make hold-split-fails`` with
          input port to its scan output port, nor its            port to its scan output port, checks each flop's       a scan output taken from the
          clock, length or last flop                             clock, the length and the last flop                    first flop of a chain
   R13-8  Membership, clocks, first stages, dangling   none      none                                                   the reviewer's measurements on
          nets, scan port timing and the temporary                                                                      a trial layout
          exception were found sound
   ====== ============================================ ========= ====================================================== ===============================

The repair round's lifting of the scan enable's constant, added after that
review to mend a slew that sign-off read on one scan enable leaf, was read by
a second reviewer who had no part in it, against the same sections, on the
release layout of run R53. The case analysis was found restored exactly in
both modes, with the driving cell kept and the slack unchanged, and the
equivalence and scan-shift checks unaffected. The findings below stay open in
release 1.3, since their fixes change the layout after its sign-off run.

.. table:: Findings of the release 1.3 scan enable review

   ====== ============================================ ========= ====================================================== ===============================
   Id     Failing case                                 Severity  Fix                                                    Cover
   ====== ============================================ ========= ====================================================== ===============================
   R13-9  No check of the flow measures the scan       moderate  open: measure the tree with the constant lifted after  sign-off's electrical check (13
          enable tree's slew, since every slew report            the last extraction of the repair round and judge it   of 13 in R53)
          runs with the constant set; sign-off's
          electrical check is the first to see a long
          leaf
   R13-10 The clock tree stage has the same blind      moderate  open: lift the constant, estimate again and repair in  the repair round, which mends
          spot: on the placement estimate the leaf               the clock tree stage too                               it on routed wires
          that failed read 346.5 ps with the constant
          lifted and the wires estimated again
   R13-11 The scan enable tree is not the one the      moderate  open: keep the enable net out of the placement's       none; listed as a weakness
          stitching builds: the first global                     repair, or stitch before it, and stop when the net is
          placement's own repair split the enable net            already split
          before stitching (2 loads found, no tree
          built), leaving a tree of 1,807 cells in 23
          levels sized for capacitance alone, in this
          and earlier releases
   R13-12 The restored constants are written by hand   minor     open: read each mode's value before lifting it and     none
          in the repair round (1 in the shift mode, 0            restore from that record
          in the others), so a change of the
          constraints would not follow
   ====== ============================================ ========= ====================================================== ===============================

Release 1.4 mends three function faults of release 1.3, each of which lost
cells or kept a link down with inputs that the interface specification
allows: cell frames after a transmit reset that left before the peer could
receive them, lanes inside the skew tolerance that took turns holding, and
token records that a slower link delivered 16 or more releases late. The
first mends were then read by a reviewer who had no part in them, against
sections 2, 4, 7, 8, 9 and 11 of the interface specification and the RTL,
with runs of the testbench made for the purpose. The findings and their
fixes are below.

.. table:: Findings of release 1.4

   ====== ============================================ ========= ====================================================== ===============================
   Id     Failing case                                 Severity  Fix                                                    Cover
   ====== ============================================ ========= ====================================================== ===============================
   R14-1  After ``tx_rst_n`` both links were in        serious   the view is cleared while a lane FIFO of the link is   run ``tx_reset_service``
          service 11 ns after the release, and the               in reset, and no cell frame starts on the link until
          held cells and new cells went out while the            it is in service again; the held cell leaves on the
          peer still held its lock on the old words              first link in service (R15-1; 4.3, 7.2)
   R14-2  Lanes within the skew tolerance took turns   serious   the held lane drops its buffered words at a release;   run ``deskew_turns``;
          holding when the skew exceeded 0.437 of the            the pointer sent to the write side follows one step a  ``make bench-extra-fails``
          marker spacing, and the link never aligned             cycle (7.1, item 2)
   R14-3  A token record that the slower link          serious   per stream the link that set the copy and two move     run ``token_skew``; token
          delivered 16 or more releases late read as             counts per guard tick; a record of the other link is   model (protocol model,
          ahead modulo 32, and the stream overran the            judged only while neither has saturated (8.2)          section 6)
          peer's window
   R14-4  The view could qualify again on markers      serious   the view stays clear until a good slot shows the peer  the review's runs (no cell
          that the peer formed before it saw two bad             not aligned one interval after the reset, or for four  lost after the release in
          slots, so cells went out while it was still            intervals (7.2)                                        about 1,800 per run at M 4,
          misaligned (12 cells in 3 of 16 resets at M                                                                   8, 16 and 64)
          4)
   R14-5  Position records covered the held cells,     moderate  idle frames carry no position record while a framer    run ``tx_reset_service``
          and the peer's loss timer skipped them                 holds a cell after a lane FIFO reset (4.3, 8.3)
          before the links were back in service
   R14-6  At H - 1 words of skew the leading lane's    serious   the hold is released at H + 2 words (7.1, item 2)      run ``deskew_turns`` (H - 1 at
          fill reached H before the other lane's                                                                        M 9, 10, 12 and 13)
          marker passed the read pipeline (M 4, 6,
          12, 13)
   R14-7  Clearing the view after a transmit reset     minor     none: the view rule of 7.2 is kept as it stands        none
          also drops the peer's token and position
          records and the restart unit's count of
          both links until the views qualify
   R14-8  The order check costs throughput: a          moderate  each link has its own token rotation and changed       run ``stream_rate``
          window-limited stream went from 36.8 to 40.3           flags, and the other link's records are also judged
          core cycles per cell, and one whose records            while the copy lies less than 16 ahead of that link's
          come late on one link can wait up to two               last record (R15-2; 8.2)
          tick periods for its count
   R14-9  The text of 8.2 called section 9 a bound     minor     the text gives the condition and the wait              text only
          where it states a condition, and hid the
          wait of an ignored record
   R14-10 Section 2 gave one delay for effects in      minor     the cross-domain delay is given, ``rx_rst_nN`` must    text only
          other domains, and stated a requirement as a           be asserted, and the peer may have lost its lock
          fact
   R14-11 Sign-off runs the further bench runs in      moderate  ``make bench-extra`` runs them on the RTL in CI        its failing case
          coverage and mutants only, so no check gave
          them a verdict
   R14-12 The deskew and stamper mends were found      none      none                                                   the review's runs
          sound in their Gray pointer, forwarding and
          reset behaviour
   ====== ============================================ ========= ====================================================== ===============================

The bench's ``tx_reset_service`` judges a return to service against the
two-slot rule of 7.2 and not against the guard of R14-4, so the guard's
bound rests on the review's runs. ``token_skew`` shows the fault only at
some clock phases, with slow frees and a drift of ``tx_clk``, and the skew
of ``deskew_turns`` is a timing skew above N - 1 and at most N lane words,
since the specification does not say how a fractional skew counts.

Release 1.5 mends two faults that the release 1.4 mends left. Each has a run
in the design's bench that fails on the release 1.4 RTL, and a failing case
of ``make bench-extra-fails`` that brings the fault back in one RTL file.

.. table:: Findings of release 1.5

   ====== ============================================ ========= ====================================================== ===============================
   Id     Failing case                                 Severity  Fix                                                    Cover
   ====== ============================================ ========= ====================================================== ===============================
   R15-1  After ``tx_rst_n`` a framer's held cell      serious   the sprayer moves a held cell to the other link as     run ``tx_reset_apart``; ``make
          waited for its own link while the stream's             soon as that link is in service with credit and its    bench-extra-fails``
          later cells went on the other link, so when            framer is free, ahead of any cell from the stamper
          the links returned apart the peer skipped              (4.3, 7.2)
          it as lost and dropped it as late
   R15-2  One stream fell below the single-stream      serious   each link has its own token rotation and changed flag  run ``stream_rate``; ``make
          rate of 8.4 (up to 6.8 core cycles per                 per stream, so a take by one framer leaves the count   bench-extra-fails``; token
          cell) in some clock phases: the sender took            offered on the other, and the sender also judges the   model runs
          only the link that set its copy, and a                 other link's records while the copy lies less than 16
          count taken by the other link's framer was             ahead of that link's last record (8.2)
          not offered again until it changed
   R15-3  The block against itself (lanes looped back, moderate  8.4 now gives the round trip and its stages as         probe run R66
          no delay) runs one stream at 5.5 to 5.6 core           measured, 89.2 core cycles and 5.52 to 5.60 core
          cycles per cell, slower than the estimate of           cycles per cell (run R66), and sets no bound
          4.9 that 8.4 gave
   R15-4  With the far end's release at the latency    minor     none needed: 8.4 sets no single-stream bound, and the  run ``stream_rate`` reports
          bound of 7.6 (21 core cycles), some trials             rate follows from the far end's round trip             these trials
          of a probe run exceed 5.5 core cycles per
          cell at some seeds, on the release 1.3 RTL
          as on the release 1.5 RTL
   R15-5  A cell moved after a transmit reset can      minor     none needed: the receiver orders each stream within    probe run R67
          leave after a later cell of its own stream,            its window. 4.2 and 4.3 state the order (run R67)
          which the receiving framer held itself
   R15-6  A frame whose words arrive while its link    minor     none needed: the words wait ahead of deskew, and 7.6   none; from the deskew RTL
          hunts can exceed the latency bound of 7.6,             states that its bound holds while the link is aligned
          because a holding lane does not read its
          elastic buffer
   ====== ============================================ ========= ====================================================== ===============================

R15-3 to R15-6 are cases in which the interface specification said more than
release 1.5 does, while the design meets the requirements. Sections 4.2, 4.3,
7.6 and 8.4 now say what the design does, and the RTL is unchanged.
