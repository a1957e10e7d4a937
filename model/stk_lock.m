-- ----------------------------------------------------------------------
-- stk_lock.m   Lock model: one link direction at word-pair level
-- ----------------------------------------------------------------------

-- The sender's two lanes carry a marker pair and M frames of five word
-- pairs, repeated. The receiver hunts, locks, checks frames, counts marker
-- slots, aligns and takes its view as sections 7.1 and 7.2 of the
-- interface specification state. The peer, which is the sender, sends
-- cell frames only while the receiver's aligned bit may still be on its
-- way back, and the cells' payload pairs can hold good marker words.
-- One rule is one word-pair time on the lanes.

-- ======================================================================
-- Sizes
-- ======================================================================

const
  M           : 4;      -- frames per marker interval
  FRAME_LIMIT : 3;      -- consecutive failed frames that end a lock
  LANE_DELAY  : 20;     -- lane delay in pair times, below one interval
  TX_DELAY    : 8;      -- the 150 ns of the recovery figure, pair times
  LOSS_LIMIT  : 45;     -- 20 x MARKER_INTERVAL core cycles, pair times
  BOUND_CUT   : 0;      -- pair times taken off the recovery bound

-- ======================================================================
-- Rule and configuration switches
-- ======================================================================

  -- release 1.1: a slot is good only when the frame before it passed
  -- its check; release 1.0 when false
  FIX_GOOD_SLOT : true;

  -- release 1.1: a stop of the words between the frame before a slot
  -- and the slot spoils the slot, as the pause of more than 4 core
  -- cycles in item 3 of section 7.1 does; release 1.0 when false
  FIX_PAUSE     : true;

  -- every payload pair of a cell frame holds good marker words; when
  -- false the traffic chooses each payload pair
  TRAFFIC_ALL   : true;

  -- the receiver's side of the direction restarts at any time, so that
  -- a locked receiver hunts
  RESTARTS      : true;

  -- the words stop and resume at any phase
  STOPS         : true;

  -- a stop leaves the receiver as it is until item 5 of section 7.1 or
  -- the resume (finding L4); when false the receiver hunts at the stop
  STOP_ANY      : false;

  -- the alignment property is checked; off only to reach the view
  -- property's failure, which lies beyond it
  CHECK_ALIGNED : true;

-- ======================================================================
-- Derived sizes
-- ======================================================================

  -- pairs per marker interval
  P          : 5 * M + 1;

  -- after the receiver's aligned bit falls, the peer's view takes
  -- aligned 0 within two intervals and a lane delay, and its last cell
  -- frame arrives within a lane delay and 150 ns after that (section 7.1)
  CELL_DELAY : 2 * P + 2 * LANE_DELAY + TX_DELAY;

  -- aligned again within 7 intervals, twice the lane delay and 150 ns of
  -- the start of a hunt (section 7.1)
  BOUND      : 7 * P + 2 * LANE_DELAY + TX_DELAY - BOUND_CUT;

-- ======================================================================
-- Types
-- ======================================================================

type
  Phase  : 0..P-1;
  Mode   : enum { HUNT, LOCKED };
  Source : enum { NO_VIEW, SENDER, TRAFFIC };

var
  -- sender and lanes
  ph       : Phase;            -- phase of the next pair on the lanes
  cell     : boolean;          -- the frame in progress is a cell frame
  stopped  : boolean;          -- the words have stopped

  -- peer: pair times since the receiver's aligned bit fell, held at 0
  -- while it is 1 and at CELL_DELAY from then on
  up_age   : 0..CELL_DELAY;

  -- receiver
  mode     : Mode;
  pos      : Phase;            -- pairs since the lock, modulo P; 0 a slot
  broken   : boolean;          -- the frame in progress has a gap
  last_ok  : boolean;          -- the frame before the next slot passed
  fails    : 0..FRAME_LIMIT-1; -- consecutive failed frames
  quiet    : 0..LOSS_LIMIT;    -- pair times since the lock or good slot
  good_run : 0..2;             -- consecutive good slots since the lock
  bad_run  : 0..1;             -- consecutive slots not good
  aligned  : boolean;
  view     : Source;           -- where the view's value came from

  -- ghosts, never read by the receiver
  prev_traffic : boolean;      -- the last slot was good on a traffic pair
  shifted      : boolean;      -- words stopped since the last good slot
  rec          : 0..BOUND;     -- pair times since the start of a hunt

-- ======================================================================
-- Functions
-- ======================================================================

-- pair 0 of a frame, the control word and the header or record
function frame_start(q: Phase): boolean;
begin
  return q != 0 & (q - 1) % 5 = 0;
end;

-- pair 4 of a frame, w8 and w9
function frame_end(q: Phase): boolean;
begin
  return q != 0 & q % 5 = 0;
end;

-- pairs 1 to 4 of a frame, w2 to w9
function payload(q: Phase): boolean;
begin
  return q != 0 & (q - 1) % 5 != 0;
end;

-- a cell frame that starts at the next pair can still reach the
-- receiver
function cells_allowed(): boolean;
begin
  return up_age < CELL_DELAY;
end;

-- the receiver's slots fall on the sender's markers
function on_marker(): boolean;
begin
  return ph = (pos + 1) % P;
end;

-- ======================================================================
-- Receiver
-- ======================================================================

procedure hunt();
begin
  mode := HUNT;
  aligned := false;
  view := NO_VIEW;
  pos := 0;
  broken := false;
  last_ok := false;
  fails := 0;
  quiet := 0;
  good_run := 0;
  bad_run := 0;
  prev_traffic := false;
  shifted := false;
end;

procedure lock();
begin
  mode := LOCKED;
  pos := 0;
  broken := false;
  last_ok := false;
  fails := 0;
  quiet := 0;
  good_run := 0;
  bad_run := 0;
  prev_traffic := false;
  shifted := false;
end;

-- A pair at phase q that reads as good markers on both lanes when mk.
-- The frame check passes exactly when the five pairs are one of the
-- sender's frames: no gap, and the last of them is pair 4 of a frame.
procedure receive(mk: boolean; q: Phase);
var good: boolean;
    ok:   boolean;
begin
  if mode = HUNT then
    if mk then
      lock();
    end;
    return;
  end;

  pos := (pos + 1) % P;
  if quiet < LOSS_LIMIT then
    quiet := quiet + 1;
  end;

  if pos = 0 then
    -- marker slot, item 3 of section 7.1
    good := mk & (!FIX_GOOD_SLOT | last_ok);
    last_ok := false;
    if good then
      -- the view takes a value at two consecutive good slots while
      -- aligned, section 7.2
      if aligned & good_run >= 1 then
        if q != 0 & prev_traffic then
          view := TRAFFIC;
        else
          view := SENDER;
        end;
      end;
      if good_run < 2 then
        good_run := good_run + 1;
      end;
      if good_run = 2 then
        aligned := true;
      end;
      bad_run := 0;
      quiet := 0;
      shifted := false;
      prev_traffic := q != 0;
    else
      good_run := 0;
      prev_traffic := false;
      if bad_run = 1 then
        hunt();                 -- item 4, two slots not good
        return;
      end;
      bad_run := 1;
    end;
  else
    if pos % 5 = 1 then
      broken := false;
    end;
    if pos % 5 = 0 then
      ok := !broken & frame_end(q);
      if pos = P - 1 then
        last_ok := ok;
      end;
      if ok then
        fails := 0;
      elsif fails = FRAME_LIMIT - 1 then
        hunt();                 -- item 4, failed frames
        return;
      else
        fails := fails + 1;
      end;
    end;
  end;

  if quiet = LOSS_LIMIT then
    hunt();                     -- item 5
  end;
end;

-- ======================================================================
-- Lanes
-- ======================================================================

-- cell: the frame that starts at this pair is a cell frame
-- mark: this payload pair of a cell frame holds good marker words
ruleset c: boolean; m: boolean do
  rule "pair"
    !stopped
    & (c -> (frame_start(ph) & cells_allowed()))
    & (m -> (payload(ph) & cell & !TRAFFIC_ALL))
  ==>
  var mk: boolean;
  begin
    if !aligned then
      if up_age < CELL_DELAY then
        up_age := up_age + 1;
      end;
      rec := rec + 1;
    end;
    if frame_start(ph) then
      cell := c;
    end;
    mk := ph = 0 | (payload(ph) & cell & (TRAFFIC_ALL | m));
    receive(mk, ph);
    if frame_end(ph) then
      cell := false;
    end;
    ph := (ph + 1) % P;
    if aligned then
      up_age := 0;
      rec := 0;
    else
      assert rec < BOUND "recovery bound exceeded";
    end;
  end;
end;

-- The phase of the words lost in a stop is chosen at the resume.
rule "words stop"
  STOPS & !stopped
==>
begin
  stopped := true;
  ph := 0;
  cell := false;
  rec := 0;
  if !STOP_ANY then
    hunt();
  elsif mode = LOCKED then
    shifted := true;
  end;
end;

-- Time passes for the peer. A locked receiver is left to item 5, which
-- can act at any time of the stop.
rule "pair time, words stopped"
  stopped & !aligned & up_age < CELL_DELAY
==>
begin
  up_age := up_age + 1;
end;

rule "item 5, words stopped"
  stopped & mode = LOCKED
==>
begin
  hunt();
end;

-- p: phase of the first pair after the resume
-- c: the frame in progress at p is a cell frame
ruleset p: Phase; c: boolean do
  rule "words resume"
    stopped & (c -> (payload(p) & cells_allowed()))
  ==>
  begin
    stopped := false;
    ph := p;
    cell := c;
    if mode = LOCKED & pos % 5 != 0 then
      broken := true;
    end;
    if mode = LOCKED & pos = P - 1 & FIX_PAUSE then
      last_ok := false;
    end;
    rec := 0;
  end;
end;

-- a hunt that starts at any time, as after a restart of the receiving
-- side of the direction
rule "receiver hunts"
  RESTARTS & mode = LOCKED
==>
begin
  hunt();
  rec := 0;
end;

-- ======================================================================
-- Start
-- ======================================================================

-- The receiver starts to hunt at any phase while the peer still sends
-- cells, as after a restart of an aligned link.
ruleset p: Phase; c: boolean do
  startstate
    ph := p;
    cell := c & payload(p);
    stopped := false;
    up_age := 0;
    hunt();
    rec := 0;
  end;
end;

-- ======================================================================
-- Properties
-- ======================================================================

-- A link that is aligned reads its slots at the sender's markers, except
-- after words that stopped, until its next good slot.
invariant "aligned away from the sender's marker"
  CHECK_ALIGNED -> (aligned -> (shifted | on_marker()));

invariant "view taken from traffic"
  view != TRAFFIC;

-- A lock at each kind of position is reached.
function locked_at(q: Phase): boolean;
begin
  return mode = LOCKED & pos = 0 & ph = (q + 1) % P;
end;

function locked_on_pair(k: 1..4): boolean;
begin
  return exists j: 0..M-1 do locked_at(5 * j + 1 + k) endexists;
end;

cover "lock on the sender's marker"  locked_at(0);
cover "lock on w2 and w3"            locked_on_pair(1);
cover "lock on w4 and w5"            locked_on_pair(2);
cover "lock on w6 and w7"            locked_on_pair(3);
cover "lock on w8 and w9"            locked_on_pair(4);
cover "lock on w8 and w9, frame 0"   locked_at(5);
cover "lock on w8 and w9, last frame" locked_at(5 * M);

liveness "aligned on the sender's marker"
  aligned & !stopped & on_marker();
