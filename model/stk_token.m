-- ----------------------------------------------------------------------
-- stk_token.m   Token record rule of one stream, timed
-- ----------------------------------------------------------------------

-- ======================================================================
-- Sizes
-- ======================================================================

const
  W          : 2;      -- window in cells
  N          : 4;      -- freed count modulus
  K          : 1;      -- saturation value of the move counts
  PATH       : 2;      -- longest path of a record, in steps
  PERIOD_CUT : 0;      -- steps taken off the tick period
  LAG_UP     : 0;      -- added to the bound of the other link's lag

-- ======================================================================
-- Rule switches
-- ======================================================================

  -- a record of the other link is judged only while neither move count
  -- has saturated; the range check alone when false
  FIX_ORDER  : true;

  -- a record of the other link is also judged while the copy has moved
  -- less than N - W since that link last set it
  FIX_LAG    : true;

  -- the copy property is checked; off only to reach the overrun, which
  -- lies beyond it
  CHECK_COPY : true;

-- ======================================================================
-- Derived sizes
-- ======================================================================

  -- tick period, longer than the longest path of a record
  PERIOD : PATH + 1 - PERIOD_CUT;

  -- saturation value of the other link's lag, read as unknown
  LAG_MAX : N - W + LAG_UP;

-- ======================================================================
-- Types
-- ======================================================================

type
  Link  : 0..1;
  Tok   : 0..N-1;
  Age   : 0..PATH;
  Moves : 0..K;

  -- a link holds at most one record of each age
  Slot : record
    present : boolean;
    count   : Tok;
  end;

-- Counts are held modulo N as offsets from the sender's copy, which is
-- thus always 0. A take moves every count down by the record's offset.
-- This leaves out states that differ only by a rotation of all counts.
var
  -- sender
  stamped   : 0..W;
  copy_link : Link;
  recent    : Moves;           -- copy moves since the last tick
  earlier   : Moves;           -- copy moves in the tick period before
  other_lag : 0..LAG_MAX;      -- copy ahead of the other link's last record

  -- guard timer
  timer     : 0..PERIOD-1;     -- steps since the step of the last tick
  tick_due  : boolean;

  -- receiver
  freed     : Tok;

  -- records on their way, by age in steps
  link      : array [Link] of array [Age] of Slot;

  -- ghosts, never read by either end
  lead      : 0..W;            -- cells stamped minus cells freed
  lag       : -N..W;           -- freed count minus the copy, in full

-- ======================================================================
-- Functions
-- ======================================================================

function rebased(count: Tok; offset: Tok): Tok;
begin
  return (count - offset + N) % N;
end;

-- range check, then order check
function taken(l: Link; count: Tok): boolean;
begin
  if count > stamped then
    return false;
  end;
  return !FIX_ORDER | l = copy_link | (FIX_LAG & other_lag < N - W + LAG_UP) |
         (recent < K & earlier < K);
end;

function lag_saturated(moves: 0..N+LAG_MAX): 0..LAG_MAX;
begin
  if moves >= LAG_MAX then
    return LAG_MAX;
  end;
  return moves;
end;

function saturated(moves: 0..N+K): Moves;
begin
  if moves >= K then
    return K;
  end;
  return moves;
end;

-- ======================================================================
-- Sender
-- ======================================================================

-- The receiver takes a cell only up to W - 1 ahead of its head, and the
-- cell can reach it while the head cell is still on its way.
rule "stamp"
  stamped < W
==>
begin
  assert lead < W "window overrun";
  stamped := stamped + 1;
  lead := lead + 1;
end;

-- The oldest record of a link arrives first.
ruleset l: Link do
  rule "record arrives"
    exists a: Age do link[l][a].present endexists
  ==>
  var oldest: Age;
      count:  Tok;
  begin
    for a: Age do
      if link[l][a].present then
        oldest := a;
      end;
    end;
    count := link[l][oldest].count;
    link[l][oldest].present := false;
    undefine link[l][oldest].count;

    -- An unreached cover fails the run, so the counts are seen to reach
    -- the edge of what the order check admits.
    if taken(l, count) then
      cover "other link taken with both move counts at K - 1"
        l != copy_link & recent = K - 1 & earlier = K - 1;
      cover "other link taken with its lag at the bound"
        l != copy_link & other_lag = N - W - 1 & recent = K & count > 0;

      stamped := stamped - count;
      freed := rebased(freed, count);
      for i: Link do
        for a: Age do
          if link[i][a].present then
            link[i][a].count := rebased(link[i][a].count, count);
          end;
        end;
      end;
      if l = copy_link then
        other_lag := lag_saturated(other_lag + count);
      else
        other_lag := lag_saturated(count);
      end;
      copy_link := l;
      recent := saturated(recent + count);
      lag := lag - count;

    -- An ignored record of the other link whose lag is known lies behind
    -- the copy by exactly that much.
    elsif FIX_LAG & l != copy_link & other_lag < N - W + LAG_UP then
      if (N - count) % N < other_lag then
        other_lag := (N - count) % N;
      end;
    end;
  end;
end;

-- ======================================================================
-- Receiver
-- ======================================================================

-- Releases and skips are not bounded in rate.
rule "release"
  lead > 0
==>
begin
  freed := (freed + 1) % N;
  lead := lead - 1;
  lag := lag + 1;
end;

-- at most one control word a step on each link
ruleset l: Link do
  rule "record formed"
    !link[l][0].present
  ==>
  begin
    link[l][0].present := true;
    link[l][0].count := freed;
  end;
end;

-- ======================================================================
-- Time
-- ======================================================================

-- The tick falls at any point of its step. A take just before it puts
-- its moves into earlier, as a take in the same core cycle does.
rule "tick"
  tick_due
==>
begin
  earlier := recent;
  recent := 0;
  tick_due := false;
end;

-- A record of age PATH arrives, and a due tick falls, before the step
-- ends.
rule "step"
  !tick_due & forall l: Link do !link[l][PATH].present endforall
==>
begin
  for l: Link do
    for a := PATH to 1 by -1 do
      link[l][a] := link[l][a - 1];
    end;
    link[l][0].present := false;
    undefine link[l][0].count;
  end;
  if timer = PERIOD - 1 then
    timer := 0;
    tick_due := true;
  else
    timer := timer + 1;
  end;
end;

-- ======================================================================
-- Start
-- ======================================================================

startstate
begin
  stamped := 0;
  copy_link := 0;
  other_lag := 0;
  recent := 0;
  earlier := 0;
  timer := 0;
  tick_due := false;
  freed := 0;
  for l: Link do
    for a: Age do
      link[l][a].present := false;
      undefine link[l][a].count;
    end;
  end;
  lead := 0;
  lag := 0;
end;

-- ======================================================================
-- Properties
-- ======================================================================

invariant "copy ahead of the freed count"
  CHECK_COPY -> lag >= 0;

liveness "copy up to date"
  lag = 0;
