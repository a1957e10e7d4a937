.. ----------------------------------------------------------------------
.. protocol_model.rst   Murphi models of the trunk protocol and resequencer
.. ----------------------------------------------------------------------

=====================================
Ottawa-STK protocol model
=====================================

Two Murphi models check the rules of the Ottawa-STK interface
specification before the resequencer and flow-control RTL is written.
``model/stk_link.m`` covers the messages between the two ends of a trunk
(sections 6 to 9 of the specification), and ``model/stk_reseq.m`` covers the
receive pipeline from the window check to the reorder buffer read, one rule
per core cycle. Both are checked with rumur, whose C output is compiled with
``cc -O2 -mcx16`` and run on two threads. ``make model`` builds and runs both
outside CI and fails on any error or on a run longer than five minutes.

1. Message model
================

1.1 Structure
-------------

End 0 stamps and sends the cells of one stream and end 1 resequences them.
Both ends run the whole restart handshake of section 9 and send markers and
idle frames on both links, and end 1 returns freed counts in its token
records. Each link is a bounded FIFO per direction, so words on one link stay
in order while the two links reorder freely against each other, which stands
for lane skew. Any word can be lost (a lost frame and a frame dropped by its
CRC look the same to the receiver), and any frame can be delivered twice.
Either end can take a core reset at any point. The reset clears the end's
flops and leaves its sequence memory to the 64 clearing writes, and words
already on the links survive it. One link can fail for good at any point.

The loss timer is a nondeterministic timeout. It can expire at any time after
a gap is shown, except while the head cell is still on a link, because
``LOSS_TIMEOUT`` is far longer than the time a word spends on a link.

1.2 Sizes
---------

The sizes are the smallest at which two cells are in flight on different
links and a token, a position record and a marker can each be overtaken. They
are listed below with the values of the design.

.. table:: Message model sizes

   ======================= ========= ==========
   Quantity                Model     Design
   ======================= ========= ==========
   window, cells           2         16
   freed count modulus     4         32
   sequence modulus        8         2^21
   sent/consumed modulus   2         256
   link credit, frames     1         24
   words in flight a link  1         about 40
   cells stamped per run   2         unbounded
   core resets per run     1         any
   link failures per run   0         any
   epoch range             0 to 4    0 to 255
   streams                 1         64
   ======================= ========= ==========

1.3 Properties
--------------

.. table:: Message model properties

   ================================= =========================================================
   Property                          Check
   ================================= =========================================================
   data                              a released cell has the head's sequence and was stamped in
                                     the receiver's epoch
   ownership                         a cell is released only from its own slot, and a cell of
                                     the current epoch is never discarded (it was sent before
                                     the receiver accepted)
   order                             releases follow the head, which moves by one per release
                                     or skip
   window                            cells stamped minus the sender's freed copy never exceeds
                                     the window, and no cell arrives beyond the window
   link credit                       cell frames on a link never exceed the credit
   position records                  no skip of a cell still waiting for a link
   unexpected words                  a cell frame at the sending end, or a token record
                                     outside the cells in flight, is an error
   progress (liveness)               from every state, a state with both ends open and a cell
                                     just released is reachable
   ================================= =========================================================

Liveness in rumur means that a state satisfying the property is reachable
from every reachable state. Because a path without loss, reset or link failure
always exists from any state, this is the check for deadlock under fair loss.
It does not find a livelock in which the ends could converge but an
adversarial order of events keeps them apart.

1.4 Abstractions and what the model leaves out
----------------------------------------------

The model leaves out the following, each to keep a run under five minutes.

* A marker word stands for good markers on both lanes at two consecutive
  marker slots, so the qualification of section 7.2 is taken as given. A
  marker that is lost is a pair that never qualified. The R2 case (one
  corrupted marker) is therefore not exercised here and is left to the
  testbench.
* Alignment is gained on the first qualified marker and lost only by a link
  failure. The hunt after eight bad frames is not modelled.
* Cells flow in one direction. The other direction is the same rules with the
  roles exchanged.
* The sprayer's round-robin pointer is a free choice among the links in
  service.
* A cell can overtake an idle frame's position record by at most one cell of
  its stream (section 4.2 of this document).
* The sizes were cut because larger runs did not end within five minutes.
  Two resets with two words per link passed 90 million states, and one reset
  with a link failure and four cells passed 30 million, both without an
  error. The case of a link failing during a core reset is therefore not in
  the passing run.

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

Every run below was made with ``make model`` on two threads. The ``link``
run does not pass yet (C6), so ``make model`` fails. A variant that
must fail is made by editing the model's switches, and the run fails unless
it stops on the named assertion, so each check is seen to fail.

.. table:: Run figures

   ============================ ============ =========== ===============================
   Run                          States       Seconds     Result
   ============================ ============ =========== ===============================
   ``link``                     about 30 M   110         C6, cell of the receiver's epoch
                                                         discarded
   ``link_as_written``          --           6           C1, cell of the receiver's epoch
                                                         discarded
   ``reseq``                    1,230,976    79          no error
   ``reseq_no_recheck``         --           17          C4, released cell is another cell
   ============================ ============ =========== ===============================

3.2 Counterexamples
-------------------

Each counterexample found is listed with the rule that removes it. The rules
are switches in the models (``FIX_...``, ``RECHECK``, ``BANK_AWARE``), and the
passing runs have them all set.

.. table:: Counterexamples

   ==== ======================================== ========================================
   No.  Trace                                    Rule that removes it
   ==== ======================================== ========================================
   C1   End 1 leaves restarting and shows accept ``FIX_OPEN_ACCEPT`` and
        on link 0. End 0, still restarting and   ``FIX_LINK_ACCEPT``: an end opens only
        without its sequence memory cleared,     while it shows accept itself, and accept
        opens on that view and sends cell 0.     on a link is shown only once that link's
        End 1 has not yet seen end 0's accept,   view holds the end's epoch. Cells are
        so it is not open and discards cell 0.   taken on that condition, not on the
                                                 open flag.
   C2   End 1 sends token records with freed 0   ``FIX_TOKEN_ORDER``: the sender ignores a
        on link 0 and freed 1 on link 1. The     record whose count is not between its
        link 1 record arrives first, and the     copy and its stamped count, modulo 32.
        older link 0 record then moves end 0's
        copy back, so cells stamped minus freed
        reads 3 against a window of 2. With the
        design's sizes the count wraps once a
        record is overtaken by 16 releases, and
        the window is overrun.
   C3   End 0 sends an idle frame on link 0      Bound the skew (at most 15 cells of a
        with next 0 while cell 0 waits. Cells 0  stream overtake a position record), or
        and 1 go over link 1 and are released.   carry the full 21-bit next in w1 and
        The record then arrives with next 0      show a gap only for 1 to 16 ahead.
        against head 2, which reads as 2 ahead,
        and the timer skips cell 2 while it
        waits for a link.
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
   C6   Both ends run at epoch 1. End 1 takes a  Open. A non-restarting end that sees the
        core reset while its accept marker is    peer restarting with its own epoch must
        on link 1. End 0 opens on that stale     restart itself (step 4), and the ghost
        marker and sends cell 0. End 1 receives  check of the model must tell sessions
        end 0's stale restarting marker with     apart rather than epochs.
        epoch 1 and takes epoch 1 (step 2),
        the epoch end 0 already runs at. End 0
        only closes, keeps its counts, and its
        old-session cells meet a cleared
        receiver at the same epoch (R3 again).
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
  restarting), step 3 is taken. Otherwise a restarting end can take P + 1
  again and chase the peer's epoch upwards.
* Step 4's restart without a reset clears the stream state, sequence numbers,
  freed and in-flight counts as the epoch change does. Without it the flops
  keep the old counts while the sequence memory restarts from 0.
* A cell stamped in the old epoch and still waiting in the sprayer is
  discarded when the epoch changes.
* Epoch 255 is followed by epoch 1. The model never exceeds epoch 4.
* Token and position records are used only from frames whose control bit 32
  is set, which the sender sets while it shows accept on the link. Without
  it, idle frames sent just after a core reset carry freed counts of 0 and are
  used under the peer's old view, before two restarting markers qualify.

4.2 Flow control
----------------

* The gap flag is set by a position record and cleared when the head moves.
* A position record can be overtaken by at most one cell in the model, which
  stands for the design's bound of 15 (C3).
* A write dropped by the re-check still holds its bank for the cycle.
* The sender's window is taken from its copy of the freed count, which lags
  the receiver by at least one cycle.
