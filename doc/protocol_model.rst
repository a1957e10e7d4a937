.. ----------------------------------------------------------------------
.. protocol_model.rst   Murphi models of the trunk protocol and resequencer
.. ----------------------------------------------------------------------

=====================================
Ottawa-STK protocol model
=====================================

Four Murphi models check the rules of the Ottawa-STK interface
specification, among them ``model/stk_token.m`` for the sender's rule for
token records (section 6).
``model/stk_link.m`` covers the messages between the two ends
of a trunk (sections 6 to 9 of the specification), and ``model/stk_reseq.m``
covers the receive pipeline from the window check to the reorder buffer
read, one rule per core cycle. Both were written before the resequencer and
flow-control RTL. ``model/stk_lock.m`` covers the lock and marker slots of
one link direction at word-pair level for release 1.1 (section 5). All are
checked with rumur, whose C output is compiled with
``cc -O2 -mcx16`` and run on two threads. The message model is run in seven
configurations. ``make model`` builds and runs all of them outside CI and
fails on any error or on a run longer than five minutes.

1. Message model
================

1.1 Structure
-------------

End 0 stamps and sends the cells of one stream and end 1 resequences them.
Both ends run the whole restart handshake of section 9 and send markers and
idle frames on both links, and end 1 returns freed counts in its token
records. Each link is a bounded FIFO per direction, so words on one link stay
in order while the two links reorder freely against each other, which stands
for lane skew. Any cell frame can be lost (a lost frame and a frame dropped by
its CRC look the same to the receiver), and any frame can be delivered twice.
The first marker after a core reset can be lost as it is sent. Depending on
the configuration, one end takes one core reset once both ends have left
restarting, one link fails for good at any point, or both happen in one run. The reset clears the
end's flops and leaves its sequence memory to the 64 clearing writes, and the
words that the end has already put on the links survive it. In the ``_stall``
configurations one direction of a link can also stop, so that it delivers no
word while the other direction keeps running. The words on a stopped
direction and those sent into it are lost, and it can resume at any time,
off the old marker slots or on them (section 1.5).

The loss timer is a nondeterministic timeout. It can expire at any time after
a gap is shown, except while the head cell is still on a link, because
``LOSS_TIMEOUT`` is far longer than the time a word spends on a link. The loss
of lock of a stopped direction (``LOCK_LOSS``) is timed in the same way. Its
receiver can hunt at any time while the direction stays stopped, which clears
its view, and one that still holds a view from before the peer's core reset
hunts before the peer takes any marker, unless its words resumed on their
slots in between (section 1.5).

1.2 Sizes
---------

The sizes are the smallest at which two cells are in flight on different
links and a token, a position record and a marker can each be overtaken. They
are listed below for each configuration, with the values of the design.

.. table:: Message model sizes

   ======================= ========== ============ ============ ================ ================ ================ ================ ==========
   Quantity                ``run``    ``reset1``   ``reset0``   ``reset1_death`` ``reset0_death`` ``reset1_stall`` ``reset0_stall`` Design
   ======================= ========== ============ ============ ================ ================ ================ ================ ==========
   window, cells           2          2            2            2                2                2                2                16
   freed count modulus     4          4            4            4                4                4                4                32
   sequence modulus        8          8            8            8                8                8                8                2^21
   sent/consumed modulus   2          2            2            2                2                2                2                256
   link credit, frames     1          1            1            1                1                1                1                24
   words in flight a link  1          1            1            1                1                1                1                about 40
   cells stamped per run   2          1            1            1                1                1                1                unbounded
   core resets per run     0          1, end 1     1, end 0     1, end 1         1, end 0         1, end 1         1, end 0         any
   link failures per run   1          0            0            1                1                1                1                any
   stopped directions      0          0            0            0                0                1 at a time      1 at a time      any
   epoch range             0 to 3     0 to 3       0 to 3       0 to 3           0 to 3           0 to 3           0 to 3           0 to 255
   streams                 1          1            1            1                1                1                1                64
   ======================= ========== ============ ============ ================ ================ ================ ================ ==========

1.3 Configurations
------------------

Each configuration is one ``make model`` line, made from the model source by
editing its size constants. What each one covers is given below.

.. table:: Message model configurations

   ================== ==============================================================
   Run                Covers
   ================== ==============================================================
   ``run``            the start from both ends restarting, two cells with their
                      credit, tokens and position records, and one link failing at
                      any point, after which the trunk runs on the other link and
                      an open end holds its cells while no link is in service
   ``reset1``         a core reset of the receiving end at any point after both
                      ends have left restarting, with markers, idle frames and a
                      cell of the old session on the links, the epoch chosen after
                      it, accept per marker and per frame, and one cell stamped
                      before or after the reset
   ``reset0``         the same for a core reset of the sending end
   ``reset1_death``   a core reset of the receiving end and one link failing, each
                      at any point, with one cell, so that the trunk restarts and
                      runs on the remaining link while the peer still holds views
                      from before the reset
   ``reset0_death``   the same for a core reset of the sending end
   ``reset1_stall``   the ``reset1_death`` run in which end 1's words on a link can
                      stop after the reset, while end 0 still holds its view from
                      before it or the view that a resume on the marker slots
                      left, and resume at any time, off or on those slots, any
                      number of times, so that end 0 hunts on that link at any
                      point of the stop and the trunk goes on with the link
                      running toward end 1 only
   ``reset0_stall``   the same for a core reset of the sending end, whose words to
                      end 1 stop
   ================== ==============================================================

Both ``_stall`` configurations are also run with ``FIX_CLEAR_VIEW`` off, which
is the view rule of release 1.0. These runs,
``link_reset1_stall_c10`` and ``link_reset0_stall_c10``, must fail on the
assertion that a cell of another session is taken.

Each configuration above is also run with ``BOTH_WAYS_ENDS`` at 2 and at 1
(``make model-restart``). At 2 both ends count a link for restart steps 2 to 4
only while its view shows aligned 1, which is the rule of the block's restart
unit. At 1 end 1 alone does, so a trunk of this block and an end that counts a
link by its own alignment is checked too, with the reset at either end. These
runs carry the suffixes ``_bw`` and ``_bw1``, and with each setting the C9
variant of ``reset1_stall`` must still fail.

The following cases are left out because larger runs do not end within the
time limit.

* Cells of two sessions in one run. In trial runs with two cells, made before
  the ``RESET_MARKERS`` rule of section 1.5, a reset of end 1 reaches 8.6
  million states in 116 s before the liveness pass, and a reset of end 0
  reaches 13.6 million, while the liveness pass takes about twice as long as
  the search. A token
  or position record of the old session is therefore never checked against a
  cell of the new one, and the ``FIX_RECORD_ACCEPT`` variant passes at these
  sizes.
* Three cells. C2 needs a third cell to overrun the window, and in a trial
  run the ``run`` configuration with three cells reaches 4.9 million states
  before the liveness pass. The ``FIX_TOKEN_ORDER`` variant passes at two cells.
* A stopped direction at any other time. The delays that the model allows on
  a link already give every view that such a stop can hold, but the hunt that
  it causes, and the aligned 0 that the peer then sees, are checked only
  after a core reset. In a trial run in which either direction of either link
  could stop once at any point, ``reset1_stall`` reached 5.5 million states
  and its liveness pass had not ended at the time limit.

1.4 Properties
--------------

.. table:: Message model properties

   ================================= =========================================================
   Property                          Check
   ================================= =========================================================
   data                              a released cell has the head's sequence and was stamped in
                                     the sender session paired with the receiver's session
   ownership                         a cell is released only from its own slot, a cell of
                                     another session is never taken, and a cell of the running
                                     session is never discarded
   order                             releases follow the head, which moves by one per release
                                     or skip
   window                            cells stamped minus the sender's freed copy never exceeds
                                     the window, and no cell arrives beyond the window
   link credit                       cell frames on a link never exceed the credit
   position records                  no skip of a cell still waiting for a link
   unexpected words                  a cell frame at the sending end is an error
   progress (liveness)               from every state, a state with both ends open and every
                                     cell released or skipped with its token returned is
                                     reachable
   ================================= =========================================================

Sessions are told apart by ghost ages, which are never read by the ends.
Liveness in rumur means that a state satisfying the property is reachable
from every reachable state. Because a path without loss, reset or link
failure, on which a stopped direction resumes, always exists from any state,
this is the check for deadlock under fair loss.
It does not find a livelock in which the ends could converge but an
adversarial order of events keeps them apart. Once a run has finished, nothing
is left to send, so rumur checks only for states with no rule enabled, and an
empty rule stands for the idle trunk in a finished run.

1.5 Abstractions and what the model leaves out
----------------------------------------------

The model leaves out the following, each to keep a run under five minutes.

* A marker word stands for good markers on both lanes at two consecutive
  marker slots, so the qualification of section 7.2 is taken as given. A
  marker that is lost is a pair that never qualified. The R2 case (one
  corrupted marker) is therefore not exercised here and is left to the
  testbench.
* Alignment is gained on the first qualified marker and lost by a link
  failure or by the loss of lock of a stopped direction. The hunt after eight
  bad frames is not modelled.
* Cells flow in one direction. The other direction is the same rules with the
  roles exchanged.
* The sprayer's round-robin pointer is a free choice among the links in
  service.
* The delay of every lane is below one marker interval (section 9 of the
  specification). A marker therefore never arrives before a word that its
  sender put on the other link earlier, and the words on their way to an end
  that takes a core reset arrive before it can qualify a view, so they are
  dropped at the reset.
* After a core reset the end takes no marker until the peer has taken one of
  its new markers on every working link (``RESET_MARKERS``). The end writes a
  marker first on every link when the reset ends, and the peer replaces its
  old view of the end, or clears it while the link hunts, within two marker
  slots, while the end needs four slots to lock and qualify a view of its own
  (section 9 of the specification). Until then the peer can still act on its
  old view. The hunt itself is not modelled, so the new marker takes the place
  of the cleared view. Without the rule one link's old view can outlast
  several handshake steps on the other link, which gives C8. The rule also
  cuts the ``reset1`` and ``reset0`` runs to about a third of their states.
* A stopped direction keeps the peer's old view for as long as it stays
  stopped, so without ``LOCK_LOSS`` the end does not wait for that link, and
  with it the end waits for the hunt. In the design the hunt comes at most
  868 ns after the last good marker slot, and that slot is from before the
  reset or is the end's first marker after it, which arrives within the lane
  delay. While the words stay stopped, the old view is therefore gone within
  1255 ns of the reset. The end takes
  its first view at its fourth slot, no earlier than three intervals
  (1160 ns) after the reset, which is before the hunt for a lane delay above
  292 ns. The first step that it takes on that view shows in a view of the
  peer no earlier than four intervals (1547 ns) after the reset, so the
  model's stricter order changes nothing that the peer can see before its
  hunt.
* Words that resume before the hunt can land off the old marker slots. The
  peer's link then hunts by item 4 or 5 of section 7.1 of the specification
  within the bound above, and the plain resume with the end's wait covers
  that case. The words can
  also land on the old slots by chance, as one resume in 321 does at the
  reset value, which is a step of its own (``link direction resumes on its
  slots``). Each good slot then starts the lock-loss timer again, so the hunt
  no longer bounds the old view, and the end no longer waits for that link.
  Under the view rule of release 1.0, the view takes a new value
  only once two consecutive slots agree, and during the end's restart its
  markers change at consecutive slots (aligned 1, then its first step). The
  old view can therefore stay until three slots after the resume, up to
  868 ns plus three intervals (2028 ns) after the reset, which overlaps the
  first step that the peer sees on the other link by up to 481 ns (C10 of the
  design review record). The model keeps it until the peer takes a later
  marker of the end, at any time, which covers that overlap and more. The
  direction can also stop again while the peer holds the view that the resume
  left, and the peer then hunts at any point of the second stop, which stands
  for the later hunt of L1 (about 2120 ns after the reset). With
  ``FIX_CLEAR_VIEW`` off, both ``_stall`` configurations fail on the trace of
  C9 (section 3.2), in which the resume on the slots takes the place of the
  stop without the hunt.
* ``FIX_CLEAR_VIEW`` is the release 1.1 rule of section 7.2 of the
  specification. At a good marker slot where both lanes show equal markers
  with restarting 1 and an epoch other than the view's, a view that holds an
  epoch (not 0) is cleared at once (aligned 0, restarting 0, epoch 0,
  accept 0), so the link is not counted. The new value is then taken by the
  usual rule at the next agreeing slot. An end shows restarting 1 from its
  reset, or from the restart of step 4, until it leaves restarting, and its
  epoch then differs from that of a view taken before the restart, except
  where it chose that same epoch again.
* With the rule, a restarting marker word whose epoch differs from that of a
  view with an epoch on a locked link arrives in two steps, one for each of
  the two slots that it stands for. The first (``receive, clear view``)
  clears the view and leaves the marker on the link, and the second
  (``receive``) takes its value. Any other event can come between them,
  including a stop, a hunt or a failure of the link and steps of either end.
  The first slot is not held back by the fence of the lane delay, which holds
  only for the second, one interval after the marker was sent. Any other
  marker is taken in one step as before. The rule acts in every
  configuration, at the restarts of the start, of a core reset and of step 4.
* With the rule, the first slot after a resume on the old slots clears the
  old view, in the same step as the resume. In the design a slot right after
  the stop follows a pause and is not good, so the clear can come one slot
  later, within three intervals and one lane delay of the reset, before the end's first step can
  show at four intervals (1547 ns). A second stop can hold only the cleared
  view. An earlier form of the rule, which cleared only on epoch 0, relied on
  the end not having chosen an epoch by the first good slot, which a late end
  of its transmit reset can break (R11-2 of the design review record).
* The clear at a resume on the slots needs good markers on both lanes at its
  slot. A bit error in either of them moves the clear to the next slot, which
  still clears the view while the end shows restarting. Like R2, this case is
  left to the testbench.
* A direction stops only while its receiver is locked on a view from before
  the peer's core reset, or again after its words resumed on their slots and
  before the receiver takes a new marker, and one at a time. Its lost words
  stand for the lost cell frames that the model already has and for idle
  frames and markers that are not sent (section 1.6).
* Position records carry the sequence number modulo 8, which stands for the
  21 bits of the design. No number of overtaking cells makes them wrap at
  these sizes.

1.6 State reductions
--------------------

The rules below merge states that differ only in values no rule reads, or
remove steps that change nothing. They leave every reachable state of the two
ends in place.

* A marker that would leave the peer's view as it is, and an idle frame whose
  counts and records the peer would ignore or already holds, is not sent.
  Nothing else is on that link direction, so it could only arrive as a no-op.
* Losing an idle frame or a marker is the same as never sending it, so only
  cell frames are lost on a link. The first marker after a reset is the
  exception, because sending it lets the framer go on, and it is lost as it
  is sent.
* Values that no rule reads are held at fixed values. These are the accept bit
  of a cell frame, the records of an idle frame whose accept bit is clear, the
  link counts once the run's last cell has left the sender, the fence flags
  while no marker is on the other link, and the sender's old sequence memory
  until the clear.
* Once the last cell has left the sender and its tokens are back, no token
  record can move the sender's copy, so idle frames without a position record
  are dropped from the links.
* The clear of the sequence memory is made only after the end leaves
  restarting, because accept, which alone reads it, needs both. With
  ``FIX_OPEN_ACCEPT`` off the sender can open while restarting, and the clear
  can then come at any time.
* The ghost ages "older" and "none" are one value, since every check treats
  them alike.

Both models were compared in state dumps, over the states of the two ends
(flags, epochs, views, counts in use and stream state). With one cell and
neither reset nor link failure, the model reaches 11.9 million states without
these rules and 0.41 million with them, and the states of the ends are the
same 6,525. With one cell and a reset of end 1, the model without the rules
was stopped after 30 minutes on one thread at 57 million states. Each of the
37,888 states of the ends that it had reached is among the 38,648 of the
reduced model, which ends at 1.6 million states. Both comparisons were made
with ``RESET_MARKERS`` off.

2. Resequencer model
====================

2.1 Structure
-------------

One rule is one core cycle. In a cycle the environment offers at most one
input from frame check, either a cell of a stream with a sequence inside the
sender's window (or one behind it, for a repeated frame), or a position
record that shows a gap. The pipeline has the stages that the specification
states, listed below, and no others.

.. table:: Modelled stages

   ======= ==================== ========================================================
   Cycle   Stage                Rule
   ======= ==================== ========================================================
   t       window check         against the stream entry as it stands in cycle t
   t+1     entry update, ROB    checked again against the head as moved in cycle t+1
           write                by a release or skip, then bit set and slot written
   u       release select       one release or skip per cycle over all streams, bit
                                cleared and head moved in cycle u
   u+1     ROB read             waits one cycle for each entry update writing its bank
   ======= ==================== ========================================================

The tables are the stream state table (head, window bitmap, loss timer and
gap flag per stream) and the reorder buffer slots. The sender's copy of the
freed count is the head of the previous cycle, which is the shortest token
round trip the pipeline allows.

2.2 Sizes
---------

.. table:: Resequencer model sizes

   ===================== ========= ==========
   Quantity              Model     Design
   ===================== ========= ==========
   streams               2         64
   window and slots      4         16
   sequence modulus      8         2^21
   banks                 2         4
   loss time, cycles     1         16 x ``LOSS_TIMEOUT``
   ===================== ========= ==========

2.3 Properties
--------------

.. table:: Resequencer model properties

   ===================== =========================================================
   Property              Check
   ===================== =========================================================
   data                  the slot read for a release holds the cell with the
                         released sequence
   ownership             no slot is written while its release is still unread
   order                 one read register, loaded in head order
   bounded wait          a read waits at most three cycles for its bank
   progress (liveness)   a release is reachable from every state
   ===================== =========================================================

3. Results
==========

3.1 Runs
--------

The figures below are from one ``make model`` run of this tree on two threads,
on a machine shared with other jobs, so the seconds vary from run to run. The
lock model's figures of that run are in section 5.5. A variant that must fail
is made by switching off one rule of its model, and the run fails unless it
stops on the named assertion, so each check is seen to fail. About two thirds
of each passing run of the message model, and half of the resequencer run, is
the liveness pass, which rumur makes on one thread.

.. table:: Run figures

   ============================== ================== ============ ======= =====================================
   Run                            Configuration      States       Seconds Result
   ============================== ================== ============ ======= =====================================
   ``link_run``                   ``run``            1,441,593    153     no error
   ``link_c1``                    ``run``            --           2       C1, cell of the running session
                                                                          discarded
   ``link_c3``                    ``run``            --           23      C3, skip of a cell not yet handed to
                                                                          a link
   ``link_c7``                    ``run``            --           37      C7, cell of another session taken
   ``link_reset1``                ``reset1``         581,844      50      no error
   ``link_reset1_c6``             ``reset1``         --           63      C6, cell of another session taken
   ``link_reset0``                ``reset0``         683,271      62      no error
   ``link_reset0_c6``             ``reset0``         --           74      C6, cell of another session taken
   ``link_reset1_death``          ``reset1_death``   598,335      56      no error
   ``link_reset1_death_c8``       ``reset1_death``   --           50      C8, cell of another session taken
   ``link_reset0_death``          ``reset0_death``   702,527      70      no error
   ``link_reset0_death_c8``       ``reset0_death``   --           51      C8, cell of another session taken
   ``link_reset1_stall``          ``reset1_stall``   1,771,596    153     no error
   ``link_reset1_stall_c9``       ``reset1_stall``   --           59      C9, cell of another session taken
   ``link_reset0_stall``          ``reset0_stall``   2,151,911    188     no error
   ``link_reset0_stall_c9``       ``reset0_stall``   --           67      C9, cell of another session taken
   ``link_reset1_stall_c10``      ``reset1_stall``   --           96      C10, cell of another session taken
   ``link_reset0_stall_c10``      ``reset0_stall``   --           91      C10, cell of another session taken
   ``link_run_bw``                ``run``            930,917      100     no error
   ``link_reset1_bw``             ``reset1``         309,790      25      no error
   ``link_reset0_bw``             ``reset0``         377,484      36      no error
   ``link_reset1_death_bw``       ``reset1_death``   326,025      29      no error
   ``link_reset0_death_bw``       ``reset0_death``   396,468      40      no error
   ``link_reset1_stall_bw``       ``reset1_stall``   1,192,364    100     no error
   ``link_reset0_stall_bw``       ``reset0_stall``   1,439,696    128     no error
   ``link_reset1_stall_c9_bw``    ``reset1_stall``   --           29      C9, cell of another session taken
   ``link_run_bw1``               ``run``            971,027      101     no error
   ``link_reset1_bw1``            ``reset1``         380,942      33      no error
   ``link_reset0_bw1``            ``reset0``         429,775      38      no error
   ``link_reset1_death_bw1``      ``reset1_death``   397,177      34      no error
   ``link_reset0_death_bw1``      ``reset0_death``   449,031      43      no error
   ``link_reset1_stall_bw1``      ``reset1_stall``   1,458,935    121     no error
   ``link_reset0_stall_bw1``      ``reset0_stall``   1,533,989    133     no error
   ``link_reset1_stall_c9_bw1``   ``reset1_stall``   --           41      C9, cell of another session taken
   ``reseq``                      --                 1,230,976    128     no error
   ``reseq_no_recheck``           --                 --           8       C4, released cell is another cell
   ============================== ================== ============ ======= =====================================

3.2 Counterexamples
-------------------

Each counterexample found is listed with the rule that removes it. The rules
are switches in the models (``FIX_...``, ``RESET_MARKERS``, ``LOCK_LOSS``,
``RECHECK``, ``BANK_AWARE``), and the passing runs have them all set.

.. table:: Counterexamples

   ==== ======================================== ========================================
   No.  Trace                                    Rule that removes it
   ==== ======================================== ========================================
   C1   End 1 leaves restarting and shows accept ``FIX_OPEN_ACCEPT`` and
        on link 0. End 0, still restarting and   ``FIX_CELL_ACCEPT``: an end opens only
        without its sequence memory cleared,     while it shows accept itself, and a
        opens on that view and sends cell 0.     receiver takes cells on its own accept,
        End 1 has not yet seen end 0's accept,   not on its open flag.
        so it is not open and discards cell 0.
   C2   End 1 sends token records with freed 0   ``FIX_TOKEN_ORDER``: the sender ignores a
        on link 0 and freed 1 on link 1. The     record whose count is not between its
        link 1 record arrives first, and the     copy and its stamped count, modulo 32.
        older link 0 record then moves end 0's
        copy back, so cells stamped minus freed
        reads 3 against a window of 2. With the
        design's sizes the count wraps once a
        record is overtaken by 16 releases, and
        the window is overrun.
   C3   End 0 sends an idle frame on link 0      ``FIX_FULL_POSITION``: the record carries
        with next 0 while cell 0 waits. Cells 0  the full 21-bit next, and a gap is shown
        and 1 go over link 1 and are released.   only for 1 to 16 ahead.
        The record then arrives with next 0
        against head 2, which reads as 2 ahead
        modulo 4, and the timer skips cell 2
        while it waits for a link.
   C4   (resequencer, re-check removed) Cell 1   ``RECHECK``: the entry update checks the
        passes the window check in the cycle     arrival again against the head as moved
        that skips sequence 1. Its entry update  in its own cycle (section 7.3 of the
        sets slot 1 against head 2, and when the specification).
        head reaches 5 the slot is read and cell
        1 is released as cell 5.
   C5   (resequencer, as written) Cell 0 is      ``BANK_AWARE``: release select passes
        released in cycle 3 and its read waits   over a head whose bank the next cycle's
        behind the entry updates of cell 2 and   entry update writes, so a read never
        of a repeated cell 2 in bank 0. Cell 4,  waits. The bound on the sender also
        already admitted, then overwrites slot 0 needs the token round trip to exceed the
        before it is read.                       read latency.
   C6   Both ends run at epoch 1, and end 0 has  ``FIX_LANE_DELAY``: the delay of every
        just taken end 1's accept marker when    lane stays below one marker interval, so
        end 1 takes a core reset. End 1 then     the words on their way to an end that
        receives end 0's restarting marker with  resets arrive before it can qualify a
        epoch 1, sent before the reset, takes    view, and a marker never overtakes a word
        epoch 1 (step 3) and leaves restarting   sent earlier on the other link (section 9
        (step 2). End 0 opens on its view from   of the specification).
        before the reset and sends cell 0 of
        the old session, which end 1 takes at
        the same epoch (R3 again). A reset of
        end 0 gives the same trace with the
        ends exchanged.
   C7   (step 3 before step 2) End 0, restarting ``FIX_STEP2_FIRST``: a restarting end
        at epoch 1, sees end 1 running at epoch  that sees its own epoch leaves restarting
        1 and takes epoch 2. End 1 sees that     (step 2) before it looks at step 3.
        restarting marker and takes epoch 2 by
        step 4, while end 0 goes back to epoch 1
        on the other link's stale view, leaves
        restarting and sends cell 0 to a session
        that was not paired with it.
   C8   (reset with link failure, model as it    ``RESET_MARKERS``, a model rule, not a
        was) End 1 leaves restarting at epoch 1  change to the specification. After a
        and resets before its marker on link 0   core reset the end takes no marker until
        shows it running, so end 0 keeps the     the peer has taken its new markers on
        view restarting at epoch 1. End 1 takes  every working link. The peer's old view
        epoch 2 from link 1 and end 0 follows by is gone within two marker slots and the
        step 4. Link 1 fails. End 0 restarts     end needs four to qualify a view
        (step 4) on the link 0 view from before  (section 9), so the old link 0 view
        the reset, takes epoch 1 and leaves      cannot outlast the handshake on link 1.
        restarting on it, and end 1 joins epoch  The pairing check stays as it is.
        1. End 0's first cell is taken by a
        session that end 0 did not pair with. A
        reset of end 0 gives the same kind of
        trace with the ends exchanged, in which
        end 1 ends at epoch 1 and end 0 at epoch
        2 and no step applies. With the pairing
        check removed that run fails its
        liveness property, and the reset of end
        1 ends in a skip of a cell still waiting
        for a link.
   C9   (reset with a stopped direction,         ``LOCK_LOSS``: a locked link also hunts
        ``LOCK_LOSS`` off) Both ends run at      after 20 x ``MARKER_INTERVAL`` cycles
        epoch 1, and end 0 still shows end 1     without a good marker slot (section 7.1
        restarting on link 1 when end 1 takes a  of the specification). End 0 clears the
        core reset. End 1's words on link 1 stop old link 1 view within 1255 ns of the
        before end 0 takes its new marker there, reset while the words stay stopped,
        so end 0 keeps that view. End 1 takes    before end 1's new epoch can reach it,
        epoch 2 from link 0 and end 0 follows by and the model's order of
        step 4. Link 0 fails. End 0 restarts     ``RESET_MARKERS`` then holds for that
                                                 link too. A trial run of
        (step 4) on the old link 1 view, takes   ``reset1_stall`` with the hunt but
        epoch 1 and leaves restarting on it.     without that order, so that the hunt can
                                                 come at any time, fails on the same
                                                 assertion, so the hunt closes C9 only
                                                 because it is bounded.
        End 1, still restarting, sees end 0
        restarting at epoch 1 on link 1 and
        joins it. The words resume, end 0 opens
        and its first cell is taken by a session
        that end 0 did not pair with. A reset of
        end 0 gives the same trace with the ends
        exchanged, in which end 1 goes back to
        epoch 1 on its old view while end 0 runs
        at epoch 2, and end 1 takes a cell that
        end 0 sends at epoch 2.
   C10  (reset with a resume on the old slots,   ``FIX_CLEAR_VIEW``: the first good slot
        ``FIX_CLEAR_VIEW`` off) Both ends run at with both lanes showing restarting 1 and
        epoch 1, and end 0's link 0 view still   an epoch other than the view's clears it
        shows end 1 restarting at epoch 1 when   at once (section 7.2 of the
        end 1 takes a core reset. End 0 takes    specification), so the resume on the old
        end 1's new marker on link 1. End 1's    slots clears the link 0 view within
        words on link 0 stop and resume on their three intervals and a lane delay.
        old slots, so end 0 keeps the old view.
        End 1 takes epoch 2 from link 1 and end
        0 follows by step 4. Link 1 fails. End 0
        restarts (step 4) on the old link 0
        view, takes epoch 1 and leaves
        restarting on it, end 1 joins epoch 1,
        and end 0's first cell is taken by a
        session that it did not pair with. A
        reset of end 0 gives the same trace
        with the ends exchanged.
   ==== ======================================== ========================================

4. Decisions
============

4.1 Restart
-----------

The specification left the following open, and the model decides them as
stated.

* A view with restarting 0 and epoch 0 is the cleared view, and steps 2 to 4
  ignore it.
* When step 2 and step 3 both apply (the peer shows the end's own epoch, not
  restarting), step 2 is taken (C7).
* Step 4's restart without a reset clears the stream state, sequence numbers,
  freed and in-flight counts as the epoch change does. Without it the flops
  keep the old counts while the sequence memory restarts from 0.
* A cell stamped in the old epoch and still waiting in the sprayer is
  discarded when the epoch changes.
* Epoch 255 is followed by epoch 1. The model wraps from epoch 3 to epoch 1.
* A link on which the peer hunts, so that its view shows aligned 0, counts
  for neither opening nor service. With ``BOTH_WAYS_ENDS`` at 0 it still
  counts for steps 2 to 4, since only the end's own alignment decides which
  links count, and the peer's markers on it stay current; the ``_stall``
  configurations pass so. The block's restart unit does not count it, and the
  ``_bw`` and ``_bw1`` runs check that rule (section 9 of the specification).
* Token and position records are used only from frames whose control bit 32
  is set, which the sender sets while it accepts. Without it, idle frames sent
  just after a core reset carry freed counts of 0 and are used under the
  peer's old view, before two restarting markers qualify.

4.2 Flow control
----------------

* The gap flag is set by a position record and cleared when the head moves.
* Position records carry the whole sequence number, so a record overtaken by
  any number of cells never reads as a gap ahead (C3).
* A write dropped by the re-check still holds its bank for the cycle.
* The sender's window is taken from its copy of the freed count, which lags
  the receiver by at least one cycle.

5. Lock model
=============

``model/stk_lock.m`` checks the release 1.1 receive rule of sections 7.1,
7.2 and 9 of the specification against cells whose payload words read as
good markers (finding L5 of the Ottawa-STK design review record), and
against stops of the words at any time (finding L4). It covers one
direction of one link at word-pair level, and of the reverse direction only
the receiver's aligned bit on its way back to the sender. It was written
from the specification alone. ``make model-lock`` builds and runs its seven
configurations in ``build/model_lock``, and ``make model`` runs them first.

5.1 Structure
-------------

One rule is one word-pair time on the lanes. The parts are the following.

* Sender. The lanes carry a marker pair at phase 0 and then M frames of five
  pairs, repeated. Pair 0 of a frame (w0 and w1, the control word and the
  header or position record) never reads as a marker, and neither does any
  pair of an idle frame. Each payload pair of a cell frame (w2 and w3, w4 and
  w5, w6 and w7, w8 and w9) holds good marker words on both lanes, or, with
  ``TRAFFIC_ALL`` off, holds them or not as the traffic chooses pair by pair.
  The frame kind is chosen at pair 0 of each frame.
* Peer. The sender is the peer of the receiver. It sends a cell frame only
  while the receiver's aligned bit may still show 1 in its view: while the
  receiver is aligned, and for up to ``CELL_DELAY`` pair times after its
  aligned bit falls, which is two marker intervals and a lane delay for the
  view to take aligned 0, and a lane delay and the 150 ns of section 7.1 for
  the last cell frame to arrive. A cell frame can begin to arrive at any pair
  time within that window, and cell frames may start again as soon as the
  receiver aligns.
* Receiver. Both lanes are in step, and a pair reads as markers on both lanes
  or on neither. A hunting receiver locks at the first pair that reads as
  markers. From the lock on, the next slot is P pairs later, the pairs
  between slots form M frames of five, and each frame is checked. A frame
  passes exactly when its five pairs are one of the sender's frames, with no
  gap in the words between them. A slot is good when its pair reads as
  markers and, in release 1.1, the frame before it passed (``FIX_GOOD_SLOT``)
  and the words did not stop between that frame and the slot
  (``FIX_PAUSE``). The receiver aligns at the second consecutive good slot, hunts
  again after two consecutive slots that are not good, after
  ``FRAME_LIMIT`` consecutive failed frames, or by item 5 when no slot has
  been good for ``LOSS_LIMIT`` pair times, and takes its view at two
  consecutive good slots while aligned. The view's value is recorded only by
  its source, the sender's markers or the traffic.
* Events. The receiving side restarts at any time, so that a locked receiver
  hunts. The words stop at any time and resume at any phase, with a cell or
  an idle frame in progress, and time passes for the peer while they are
  stopped. By default the receiver hunts when the words stop, which stands
  for a stop long enough for item 5. With ``STOP_ANY`` (finding L4) a stop
  leaves the receiver locked, aligned and with its view until the resume or
  until item 5, which can then act at any time of the stop. A resume in the
  middle of a frame fails that frame.

The run starts with the receiver hunting at every phase while the peer
still sends cells, as just after an aligned link starts to hunt.

5.2 Sizes
---------

The interval of four frames keeps every kind of lock that the design has: a
lock on w2 to w7 ends by the failed-frame rule before its first slot, a lock
on w8 and w9 of the first frames of an interval passes that rule and is
ended by the slots (release 1.1) or aligns (release 1.0), a lock on w8 and
w9 of a later frame ends by the failed-frame rule, and a lock on the
sender's marker aligns. The sizes are listed below with the values of the
design, times in pair times of 1204.7 ps.

.. table:: Lock model sizes

   ================================= ============================ ==============================
   Quantity                          Model                        Design
   ================================= ============================ ==============================
   frames per marker interval, M     4                            64 at reset, 4 to 255
   pairs per interval, P = 5M + 1    21                           321
   payload pairs per cell frame      4                            4
   failed frames that end a lock     3 (``FRAME_LIMIT``)          8
   w8/w9 locks that pass that rule   frames 0 and 1 of 4          frames 0 to 6 of 64
   lane delay D                      20 (0.95 interval)           below one interval, 385 ns at
                                                                  the reset value (section 9)
   transmit time F of section 7.1    8 (0.38 interval)            150 ns (0.39 interval at the
                                                                  reset value)
   cell window after aligned falls   90 = 2P + 2D + F             2 intervals + 2D + 150 ns
   item 5 limit                      45 (2.14 intervals)          1280 core cycles, 868 ns (2.24
                                                                  intervals at the reset value)
   recovery bound                    195 = 7P + 2D + F            7 intervals + 2D + 150 ns
   lanes                             one pair, in step            two, up to 32 words of skew
   marker fields                     source only                  aligned, restarting, epoch,
                                                                  accept
   ================================= ============================ ==============================

The item 5 limit is 20 x 4 core cycles at the core clock that section 7.1
implies (1280 cycles in 868 ns), and lies between two and three intervals
as in the design. The failed-frame limit is scaled so that it stays below
the frames of one interval, as 8 is below 64.

5.3 Configurations
------------------

Each configuration is one ``make model-lock`` line, made from the model
source by editing its switches. What each one covers is given below.

.. table:: Lock model configurations

   ==================== ==================================================================
   Run                  Covers
   ==================== ==================================================================
   ``lock_l5``          the 1.1 rule, marker words in every payload pair of every cell
                        frame, hunts at every phase from restarts and stops, so that a
                        lock is reached at every position
   ``lock_l5_10``       the same with the 1.0 rule, which must fail on the alignment
                        property
   ``lock_any``         the 1.1 rule with the traffic choosing each payload pair
   ``lock_any_tight``   ``lock_any`` with the recovery bound two pair times shorter, which
                        must fail on the recovery property, so the bound is seen to bind
   ``lock_l4``          ``lock_any`` with a stop at any time that leaves the receiver as
                        it is (L4)
   ``lock_l4_no_pause`` ``lock_l4`` without ``FIX_PAUSE``, which must fail on the
                        alignment property (section 5.6)
   ``lock_l4_view``     ``lock_l4_no_pause`` without the alignment property, which must
                        fail on the view property (section 5.6)
   ==================== ==================================================================

5.4 Properties
--------------

The properties below are checked in every configuration, except the
alignment property in ``lock_l4_view``.

.. table:: Lock model properties

   =============================== =========================================================
   Property                        Check
   =============================== =========================================================
   alignment                       an aligned receiver reads its slots at the sender's
                                   markers, except after words that stopped, until its next
                                   good slot (``aligned away from the sender's marker``)
   view                            the view never holds a value that two slots on traffic
                                   showed (``view taken from traffic``); a value shown by
                                   the sender's marker and by traffic at the other slot is
                                   the sender's value
   recovery                        with the words running, the receiver is aligned within
                                   7P + 2D + F pair times of the start of a hunt
                                   (``recovery bound exceeded``)
   lock positions (cover)          a lock on the sender's marker, on each payload pair, and
                                   on w8 and w9 of the first and of the last frame of an
                                   interval are reached; an unreached one fails the run
   recovery (liveness)             from every state, a state that is aligned on the
                                   sender's markers with the words running is reachable
   =============================== =========================================================

The recovery counter starts when an aligned receiver hunts, when the
receiving side restarts and when the words resume, and is cleared when the
receiver aligns. It runs only while the words run, and hunts that follow a
false lock do not restart it.

5.5 Runs
--------

The figures below are from the ``make model`` run of section 3.1, on two
threads, with rumur 2025.02.02, on a machine shared with other jobs.

.. table:: Lock model run figures

   ==================== ============ ======= =============================================
   Run                  States       Seconds Result
   ==================== ============ ======= =============================================
   ``lock_l5``          637,338      14      no error
   ``lock_l5_10``       --           1       aligned away from the sender's marker
   ``lock_any``         1,574,816    57      no error
   ``lock_any_tight``   --           7       recovery bound exceeded
   ``lock_l4``          4,991,430    71      no error
   ``lock_l4_no_pause`` --           6       aligned away from the sender's marker
   ``lock_l4_view``     --           18      view taken from traffic
   ==================== ============ ======= =============================================

The longest recovery found is 194 pair times, 7P + 2D + F - 1, with traffic
that chooses its payload pairs, and 168 pair times with marker words in
every payload pair, where the adversary has fewer choices. In the first, the
receiver hunts at pair time 0, a chain of false locks keeps it locked
whenever the sender's marker passes, the peer's last cell frame begins at
pair time 90, its w8 and w9 hold marker words and the receiver locks on them
at 94, hunts at their second slot at 136, locks on the sender's marker at
152 and aligns at 194. At the design's sizes the same case is 7 intervals +
2D + 150 ns less one pair time (1.2 ns), so the figure of section 7.1 holds
with one pair time to spare, on the reading that the peer's last cell frame
begins to arrive within 2 intervals + 2D + 150 ns of the start of the hunt.
If that time is for the end of the frame, four more pair times are spare.

5.6 Counterexamples
-------------------

Each counterexample found is listed with the rule that removes it.

.. table:: Lock model counterexamples

   ===================== ======================================== ========================================
   Run                   Trace                                    Rule that removes it
   ===================== ======================================== ========================================
   ``lock_l5_10``        (L5, release 1.0) The receiver hunts at  ``FIX_GOOD_SLOT``, the release 1.1 rule:
                         w8 and w9 of frame 0 of a cell frame     the frame before each slot of that lock
                         and locks on their marker words. Frames  spans the sender's marker and fails, so
                         1 to 3 pass and only the frame across    the slots are not good and the receiver
                         the sender's marker fails, one of four,  hunts at the second.
                         below the limit. Frame 0 of the next two
                         intervals is again a cell frame with
                         marker words at w8 and w9, so both slots
                         are good and the receiver aligns on the
                         traffic, 42 pair times after the lock.
   ``lock_l4_no_pause``  (stop at any time, shortest trace) The   ``FIX_PAUSE``, part of the release 1.1
                         receiver locks on the sender's marker,   rule (``lock_l4``): the stop lies between
                         and its first slot is good. The words    the frame and the slot, so the slot is
                         stop just after the last frame before    not good. A hunt at every stop
                         the second slot, and resume two pairs    (``lock_l5``) would remove it too if it
                         later in the sender's stream, at w2 and  acted on a gap of two pair times (about
                         w3 of a cell frame whose payload holds   3.6 core cycles).
                         whose payload holds marker words. The
                         receiver reads them as its second slot.
                         The frame before it, as the receiver
                         counts, passed before the stop, so the
                         slot is good and the link aligns on the
                         cell's words. The slots after it fail,
                         and the link hunts again within two
                         intervals.
   ``lock_l4_view``      The same stop, and two more. The second  as for ``lock_l4_no_pause``.
                         resumes at pair 0 of a frame just as the
                         receiver begins a frame, so that its
                         next two frames pass, and the third
                         again falls just before a slot and
                         resumes at marker words of a cell. Two
                         consecutive slots then lie on traffic,
                         and an aligned receiver takes its view
                         from them.
   ===================== ======================================== ========================================

The ``lock_l4_no_pause`` and ``lock_l4_view`` traces were first found with
the rule of the frame before the slot alone. They showed that a stop which
drops words just before a slot can move the slot onto cell words past a
frame that passed, which led to the pause condition of item 3 of section
7.1. In the design a pause of more than 4 core cycles spoils the slot, which
every drop of two pairs or more gives, while a drop of the marker pair alone
moves the slot onto a control word, which never reads as a marker. A lane
that drops words without a pause is not modelled, and section 7.1 gives its
bound.

5.7 What the model leaves out
-----------------------------

The model leaves out the following.

* Lane skew and the per-lane hunt of section 7.1, item 2, with its limit H.
  A payload word that reads as a good marker on one lane only can make the
  lanes hold at different positions. The pairs are then mixed from two
  places in the sender's stream, and under the 1.1 rule their frames fail
  their check as the frames of any false lock do, but this is not checked.
* The frame check is exact: a frame passes only when its five pairs are one
  of the sender's frames, with no CRC-32 coincidence. The residual case of
  section 7.1, a frame across two of the sender's frames that passes its
  CRC-32 by chance (about 2^-35 a slot) or by a payload made for it, is not
  in the model. Kinds other than cell and idle are not modelled.
* The marker fields. The view records only where its value came from, and
  the qualification of section 7.2, which takes a value only when both lanes
  show the same fields at two slots, is taken to give the traffic's value
  only when both slots lie on traffic.
* The peer's view, its service decision, epochs, accept and credit. They
  are a window of ``CELL_DELAY`` pair times after the receiver's aligned bit
  falls, in which cells may come, and cells may come at once when it rises.
  The other direction of the link is taken to run.
* Bit errors, and changes of ``MARKER_INTERVAL``.
* A stop loses whole pairs on both lanes at once, and the phase at which the
  words resume is not tied to the length of the stop. In ``lock_l4`` item 5
  acts at any time of a stop rather than at its limit, which covers every
  stop length. While the words run it is exact and never acts first,
  because the second slot that is not good comes at most 2P = 42 pair
  times after the lock or the last good slot, before its limit of 45.
* A hunt that item 4 starts at a slot begins with the pair after that slot,
  so the slot's own pair is never taken as the next lock.
* A restart of a receiver that is already hunting, which would change only
  the recovery counter.

6. Token model
==============

``model/stk_token.m`` checks the sender's rule for token records, as section
8.2 of the specification states it and the RTL builds it, against the skew
between the two links. It covers one stream in one direction, with time in
steps. ``make model-token`` builds and runs its thirteen runs in
``build/model_token``, and ``make model`` runs them too.

The range check of section 8.2 takes a record whose count lies from the
sender's copy up to the stamped count, modulo 32. Each link delivers its
records in order, but section 9 lets the path of every lane take up to one
marker interval, with no bound between the two links. A record can therefore
arrive on the slower link after a record of the other link that was formed
16 or more releases later. Modulo 32 its count then reads as up to 16 ahead
of the copy, which moves forward by as much, and the sender stamps beyond the
window. The receiver drops a cell 16 or more ahead of its head as an overrun
(section 7.3), so the cell is lost. At the single-stream rate of section 8.4,
about 5.6 core cycles per cell, 16 releases take about 61 ns, and at one
release or skip per core cycle (section 7.4) they take 10.8 ns. Both are far
below one marker interval, which is 386.7 ns at the reset value. The message
model checks the range check with two cells (C2), which are too few for a
record to be overtaken by a whole window (section 1.3).

The sender therefore adds an order check. For each stream it keeps the link
of the record that last set its copy, a lag count and two move counts. The
lag count is by how much the copy lies ahead of the other link's last record,
saturating at N - W = 16. ``recent`` is how
far the copy moved since the last tick of a guard timer, as the sum of the
moves (record - copy) modulo 32 of the records taken, and ``earlier`` is how
far it moved in the tick period before. Each saturates at K = 7. At a tick
``earlier`` takes the value of ``recent`` and ``recent`` is cleared, and a
take in the same core cycle as a tick puts its new sum into ``earlier``. A
record of the link that set the copy is judged by the range check alone. A
record of the other link is judged by it while the lag count is below N - W
or both move counts are below K, and is ignored otherwise. A take by the
other link starts the lag count again from the take's move, and a record of
the other link ignored while the count is below N - W sets it to that
record's own lag. The tick period
P is
10 x ``MARKER_INTERVAL`` + 65 core cycles, longer than the longest path D of
a record, which is below one marker interval plus the receive path.

The rule holds for the following reasons. Records of one link arrive in the
order in which they were formed, so a record of the link that set the copy is
never older than the copy, and one of the other link is never older than that
link's last record, so it lags the copy by no more than the lag count. A
record that lags by L reads as N - L ahead of the copy, and the stamped count
is at most W ahead, so the range check refuses every lagging record while the
lag count is below N - W. A record of the other link that arrives now was
formed less than P ago, so after the tick before last. The copy never lies
ahead of the freed count, so the record's count is at least the copy as it
stood at that tick. While neither count has saturated, the copy has moved
since that tick by no more than ``recent`` + ``earlier``, which is at most
2(K - 1), and the record lags the copy by no more. The range check therefore
refuses every lagging record when 2(K - 1) + W < N, which in the design is
28 < 32.

A refused record is dropped. Each link has its own rotation and changed
flags (section 8.2), so the same count also goes out on the link that set the
copy, and is taken there, or on the other link once its lag count is below
N - W again or the copy has stood still for two tick periods. The model checks that no record is taken wrongly, not how
soon a count comes again, and the bench's ``stream_rate`` run measures the
single-stream rate that follows from it.

6.1 Structure
-------------

One step is one frame time on a link (five word pairs, 6.0 ns). The parts are
the following.

* Sender. It stamps a cell at any time while stamped minus copy, modulo N, is
  below W. A record that arrives is taken or refused at once. Taking a record
  sets the copy and its link and adds the move to ``recent``, saturating at
  K. It adds the move to the lag count when the link is unchanged, and
  starts the lag count from the move when the other link takes, saturating
  at N - W. A record of the other link that is refused while the lag count
  is below N - W sets the count to its own lag. The link is set also when
  the count equals the copy, as in the RTL.
* Guard timer. It ticks in every P-th step, at any point of that step
  relative to the records formed and taken in it, because the timer runs on
  core cycles while a step is a frame time. A step ends only after its tick.
* Receiver. It frees a stamped cell at any time, which adds one to the freed
  count. At any point of a step it can form a record of its freed count on
  either link, at most one per link and step. A record that is not formed
  stands for a lost frame, a frame dropped by its CRC, a link out of service
  and the turns of other streams.
* Links. Each link holds its records by age, from 0 to D steps, and delivers
  its oldest record first, at any time. A step ends only after every record
  of age D has arrived, so the two links reorder freely within D.

A record formed in step s thus arrives by step s + D, and with P = D + 1 the
tick before last ahead of its arrival falls in step s - 1 or earlier. Stamps, releases and
skips are not bounded in rate, so the results do not rest on the rates of
sections 7.4 and 8.4. In the design the freed count moves by up to about
nine between two control words of one link. The model starts with the
stamped and freed counts, the lag count and both move counts at 0 and no
record on a link, so the first record of either link is taken. Two ghost
values, which the rules never read, hold the sender's lead (cells stamped
minus cells freed) and lag (freed count minus copy) in full.

All counts are held modulo N as offsets from the copy, which is thus always
0, and a take moves every count down by its move. This removes the states
that differ only by a rotation of all counts, about a factor of N.

6.2 Sizes
---------

A window of 2 with counts modulo 4 is the smallest case in which a record
overtaken by a whole window reads as ahead of the copy, and it allows K = 1
only, so only a copy that has stood still for two tick periods admits a
record of the other link. Counts modulo 8 with W = 2 allow K = 3, so each
move count can stand at 1 or 2 while such a record is taken. W = 4 with
counts modulo 8 keeps the design's ratio of N to W and allows K = 2. D = 2
lets one link hold two records while the other holds records of other ages,
and the ``path3`` runs take D = 3. P is D + 1 steps in every configuration.
The sizes are listed below with the values of the design.

.. table:: Token model sizes

   ============================ ========= ========= ========= ============ ========= ==============================
   Quantity                     ``run``   ``path3`` ``n8``    ``n8_path3`` ``w4``    Design
   ============================ ========= ========= ========= ============ ========= ==============================
   window W, cells              2         2         2         2            4         16
   freed count modulus N        4         4         8         8            8         32
   move count saturation K      1         1         3         3            2         7
   lag count saturation N - W   2         2         6         6            4         16
   2(K - 1) + W                 2         2         6         6            6         28
   longest path D of a record   2 steps   3 steps   2 steps   3 steps      2 steps   below one marker interval
                                                                                     (386.7 ns at the reset value)
                                                                                     plus the receive path
   tick period P                3 steps   4 steps   3 steps   4 steps      3 steps   10 x ``MARKER_INTERVAL`` + 65
                                                                                     core cycles (478 ns at the
                                                                                     reset value)
   records per link             1 a step  1 a step  1 a step  1 a step     1 a step  1 a frame
   releases and skips           any       any       any       any          any       1 a core cycle, about 9 a
                                                                                     frame
   streams                      1         1         1         1            1         64
   ============================ ========= ========= ========= ============ ========= ==============================

6.3 Properties
--------------

The properties below are checked in every configuration, except the copy
property in ``token_old``.

.. table:: Token model properties

   =============================== =========================================================
   Property                        Check
   =============================== =========================================================
   copy                            the sender's copy never lies ahead of the receiver's
                                   freed count (``copy ahead of the freed count``)
   window                          no cell is stamped W or more ahead of the receiver's
                                   head (``window overrun``)
   progress (liveness)             from every state, a state in which the copy equals the
                                   freed count is reachable (``copy up to date``)
   order check reached (cover)     a record of the other link is taken while both move
                                   counts stand at K - 1 (``other link taken with both
                                   move counts at K - 1``)
   lag check reached (cover)       a record of the other link moves the copy while its lag
                                   count stands at N - W - 1 and ``recent`` at K
                                   (``other link taken with its lag at the bound``)
   =============================== =========================================================

A cell stamped W or more ahead of the head is taken as lost, because it can
reach the receiver while the head cell is still on its way. The window
property follows from the copy property. ``CHECK_COPY`` turns the copy
property off so that the lost cell itself can be reached. A cover that is
never reached fails the run, so every passing run shows records of the other
link taken at the largest lag that the order check admits.

6.4 Runs
--------

The figures below are from a ``make model-token MODEL_THREADS=4`` run, with
rumur 2025.02.02, on a machine shared with other jobs (402 s in all). Each passing run
includes the liveness pass. A variant that must fail is made by changing one
rule or size, and the run fails unless it stops on the named property.

.. table:: Token model run figures

   ========================== ===================================== ========== ======= ===============================
   Run                        Change to the source                  States     Seconds Result
   ========================== ===================================== ========== ======= ===============================
   ``token_run``              none                                  236,712    1       no error
   ``token_path3``            D = 3, P = 4                          1,791,172  15      no error
   ``token_n8``               N = 8, K = 3                          3,114,330  22      no error
   ``token_n8_path3``         N = 8, K = 3, D = 3, P = 4            24,853,364 245     no error
   ``token_w4``               W = 4, N = 8, K = 2                   8,031,526  79      no error
   ``token_no_lag``           ``FIX_LAG`` off, lag cover left out   183,880    1       no error
   ``token_old``              ``FIX_ORDER`` and ``CHECK_COPY`` off  --         0       window overrun
   ``token_short_period``     P = D = 2                             --         0       copy ahead of the freed count
   ``token_n8_short_period``  N = 8, K = 3, P = D = 2               --         2       copy ahead of the freed count
   ``token_k2``               K = 2                                 --         0       copy ahead of the freed count
   ``token_n8_k4``            N = 8, K = 4                          --         2       copy ahead of the freed count
   ``token_w4_k3``            W = 4, N = 8, K = 3                   --         0       copy ahead of the freed count
   ``token_n8_recent``        N = 8, K = 3, ``earlier`` not checked --         1       copy ahead of the freed count
   ``token_lag_up``           lag bound N - W + 1                   --         0       copy ahead of the freed count
   ``token_n8_lag_up``        N = 8, K = 3, lag bound N - W + 1     --         1       copy ahead of the freed count
   ``token_open_end``         range check stops short of the        --         1       copy up to date (liveness)
                              stamped count
   ========================== ===================================== ========== ======= ===============================

The three ``_k`` runs take K one above the largest value that passes, so
2(K - 1) + W = N, and the bound of section 6 is exact. In trial runs P = D
also fails with W = 4 and with D = 3, the range check alone also fails with
N = 8, and a cover that cannot be reached fails the run. W = 4 with D = 3
ran past five minutes and is not run. The two ``lag_up`` runs take the lag bound one above N - W, so that
bound is exact as well. The lag count multiplies the states by up to
N - W + 1, and ``make model-token`` gives each run 900 s.

6.5 Counterexamples
-------------------

The shortest traces, found on one thread, are listed below in full counts
with the rule that removes each.

.. table:: Token model counterexamples

   ====================== ======================================== ========================================
   Run                    Trace                                    Rule that removes it
   ====================== ======================================== ========================================
   ``token_old``          (W = 2, counts modulo 4) The sender      ``FIX_ORDER``: the link 0 record comes
                          stamps cells 0 and 1. The receiver forms from the other link while ``recent``
                          a record with freed 0 on link 0, frees   stands at K = 1, so it is ignored.
                          both cells and forms a record with freed
                          2 on link 1. The link 1 record arrives
                          first and sets the copy to 2, and the
                          sender stamps cells 2 and 3. The link 0
                          record then arrives, and its count 0
                          lies 2 ahead of the copy, within the
                          stamped count 0. The copy moves to 0, a
                          whole window ahead of the freed count,
                          and the sender stamps cell 4, 2 ahead of
                          the receiver's head.
   ``token_short_period`` The same records with P = D = 2, all in  P = D + 1. The link 0 record then
                          the step of a tick and before it. The    arrives before the next tick, with
                          tick puts the saturated count of 1 into  ``earlier`` at 1, and is ignored.
                          ``earlier``. Two steps later the next
                          tick clears it, and the link 0 record
                          arrives just after, at age 2. Both move
                          counts are 0, so the record is judged by
                          the range check alone and moves the copy
                          to 0 as in ``token_old``.
   ``token_k2``           (W = 2, counts modulo 4, K = 2) The      K = 1, from 0        + W < N.
                          sender stamps cells 0 and 1. The
                          receiver forms a record with freed 0 on
                          link 0, frees cell 0 and forms one with
                          freed 1 on link 1, which sets the copy
                          to 1. The sender stamps cell 2, and the
                          receiver frees cell 1 and forms a record
                          with freed 2 on link 1. At the first
                          tick ``earlier`` takes 1. The second
                          link 1 record then sets the copy to 2,
                          with ``recent`` at 1, and the sender
                          stamps cell 3. The link 0 record arrives
                          with both move counts at 1, below K. It
                          lags the copy by 2 = N - W, reads as 2
                          ahead, within the stamped count, and
                          moves the copy 2 ahead of the freed
                          count.
   ``token_open_end``     The sender stamps cells 0 and 1, the     the range check includes the stamped
                          receiver frees cell 0, and a record with count (section 8.2).
                          freed 1 sets the copy to 1. The sender
                          stamps cell 2, so the window
                          is full, and the receiver frees cells 1
                          and 2. Every record then carries freed
                          3, which equals the stamped count and is
                          refused. No cell can be stamped or
                          freed, and the stream stalls.
   ====================== ======================================== ========================================

``token_n8_recent`` fails as ``token_short_period`` does, with P = D + 1. A
move of the copy in the period before a tick shows only in ``earlier`` after
it, so a record formed before that move is taken on ``recent`` alone. In the
``token_old`` trace both records are formed in one step, since the model does
not bound the rate of releases. In the design the two records are at least 16
core cycles (10.8 ns) apart, so the fault needs a difference of that much
between the paths of the two links, which section 9 allows.

6.6 What the model leaves out
-----------------------------

The model leaves out the following.

* Streams other than the one. Each stream keeps its own copy, link and move
  counts under one guard timer, so the streams do not meet in the rule, and
  the rotation of section 8.2 only thins each stream's records, which
  records that are not formed cover.
* The restart, epochs and the accept bit of section 7.3. No record of an
  earlier session is ever on a link.
* Frames delivered twice, and records that wait longer than D.
* The receive pipeline. The overrun is judged at the stamp against the
  freed count, not at the window check of section 7.3.
* The stamper's two pipeline stages. The RTL judges a record one core cycle
  before it writes the copy and the move counts, and forwards that write to
  the record behind it. A record judged in the cycle of a tick is written
  after the tick, so its new sum, which includes the moves before the tick,
  goes into ``recent`` while ``earlier`` holds them too. Those moves are then
  counted twice, which only refuses more records until the tick after next.
  Two records of one stream that reach the check in the same cycle on both
  links are judged against the same copy. When both are taken, the link 1
  record wins the write, which is the model's case of the link 1 record
  taken with the link 0 record lost.
* The width and clock of the guard timer. The model's tick may fall at any
  point of its step, so two ticks lie P - 1 to P + 1 steps apart. In the
  design P must exceed the longest time from the forming of a record to its
  use at the sender, both counted in core cycles.
