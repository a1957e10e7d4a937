-- ----------------------------------------------------------------------
-- stk_reseq.m   Resequencer pipeline model, one rule per core cycle
-- ----------------------------------------------------------------------

-- ======================================================================
-- Sizes
-- ======================================================================

const
  STREAMS   : 2;
  W         : 4;       -- window and slots per stream
  SEQ_MOD   : 8;
  BANKS     : 2;       -- bank q mod BANKS, row {s, q / BANKS}
  TIMEOUT   : 1;       -- loss time in cycles
  WAIT_MAX  : 3;
  REPEATS   : true;    -- a cell can arrive more than once

-- ======================================================================
-- Rule switches
-- ======================================================================

  -- the entry update checks the arrival again against the head as moved
  -- in its own cycle
  RECHECK      : true;

  -- release select passes over a head whose bank the next cycle's
  -- entry update writes
  BANK_AWARE   : true;

-- ======================================================================
-- Types
-- ======================================================================

type
  Stream : 0..STREAMS-1;
  Pick   : 0..STREAMS;          -- STREAMS for no release or skip
  Seq    : 0..SEQ_MOD-1;
  Slot   : 0..W-1;
  Input  : enum { NOTHING, CELL, POSITION };

  Entry : record
    head  : Seq;
    bits  : array [Slot] of boolean;
    timer : 0..TIMEOUT;
    gap   : boolean;
  end;

  Update : record
    valid  : boolean;
    stream : Stream;
    seq    : Seq;
  end;

  Read : record
    valid  : boolean;
    stream : Stream;
    seq    : Seq;
    wait   : 0..WAIT_MAX;
  end;

var
  entry      : array [Stream] of Entry;
  rob        : array [Stream] of array [Slot] of Seq;
  update     : Update;
  read       : Read;
  freed_seen : array [Stream] of Seq;     -- sender's copy, one cycle late
  arrived    : array [Stream] of array [Slot] of boolean;
  progress   : boolean;

-- ======================================================================
-- Functions
-- ======================================================================

function dist(q: Seq; h: Seq): Seq;
begin
  return (q - h + SEQ_MOD) % SEQ_MOD;
end;

function bank(q: Seq): 0..BANKS-1;
begin
  return q % BANKS;
end;

function window_pass(s: Stream; q: Seq): boolean;
begin
  return dist(q, entry[s].head) < W & !entry[s].bits[q % W];
end;

function write_bank_busy(b: 0..BANKS-1): boolean;
begin
  return update.valid & bank(update.seq) = b;
end;

-- A write dropped by the re-check still holds its bank for the cycle.
function read_waits(): boolean;
begin
  return read.valid & write_bank_busy(bank(read.seq));
end;

function can_release(p: Stream; input: Input; s: Stream; q: Seq): boolean;
begin
  if !entry[p].bits[entry[p].head % W] | read_waits() then
    return false;
  end;
  if BANK_AWARE & input = CELL & window_pass(s, q)
     & bank(q) = bank(entry[p].head) then
    return false;
  end;
  return true;
end;

function can_skip(p: Stream): boolean;
begin
  return !entry[p].bits[entry[p].head % W] & entry[p].timer = TIMEOUT;
end;

function later_cell(p: Stream): boolean;
begin
  return exists i: Slot do entry[p].bits[i] endexists;
end;

-- ======================================================================
-- One core cycle
-- ======================================================================

ruleset input: Input; s: Stream; q: Seq; pick: Pick do
  rule "cycle"
    (input = CELL -> (dist(q, freed_seen[s]) < W | dist(q, freed_seen[s]) = SEQ_MOD-1))
    & (input = CELL & !REPEATS -> dist(q, freed_seen[s]) < W & !arrived[s][q % W])
    & (input != CELL -> q = 0)
    & (input = NOTHING -> s = 0)
    & (pick < STREAMS -> (can_release(pick, input, s, q) | can_skip(pick)))
    & (pick = STREAMS -> forall p: Stream do
                           !can_release(p, input, s, q) & !can_skip(p)
                         endforall)
  ==>
  var
    next  : array [Stream] of Entry;
    moved : array [Stream] of boolean;
    pass  : boolean;
    slot  : Slot;
  begin
    next := entry;
    for p: Stream do
      moved[p] := false;
    end;

    -- window check against the entry of this cycle
    pass := input = CELL & window_pass(s, q);
    if input = CELL & !REPEATS then
      arrived[s][q % W] := true;
    end;

    -- reorder buffer read, waiting while the entry update writes its bank
    if read_waits() then
      assert read.wait < WAIT_MAX "read waits without bound";
      read.wait := read.wait + 1;
    elsif read.valid then
      assert rob[read.stream][read.seq % W] = read.seq "released cell is another cell";
      undefine rob[read.stream][read.seq % W];
      read.valid := false;
      undefine read.stream;
      undefine read.seq;
      undefine read.wait;
    end;

    -- release or skip
    if pick < STREAMS then
      slot := entry[pick].head % W;
      if entry[pick].bits[slot] then
        next[pick].bits[slot] := false;
        read.valid := true;
        read.stream := pick;
        read.seq := entry[pick].head;
        read.wait := 0;
        progress := true;
      end;
      arrived[pick][slot] := false;
      next[pick].head := (entry[pick].head + 1) % SEQ_MOD;
      moved[pick] := true;
    end;

    -- entry update and reorder buffer write
    if update.valid then
      slot := update.seq % W;
      if !RECHECK | (dist(update.seq, next[update.stream].head) < W
                     & !next[update.stream].bits[slot]) then
        assert !(read.valid & read.stream = update.stream & read.seq % W = slot)
          "slot written before its read";
        next[update.stream].bits[slot] := true;
        rob[update.stream][slot] := update.seq;
      end;
    end;

    -- loss timer and gap
    for p: Stream do
      if moved[p] then
        next[p].timer := 0;
        next[p].gap := false;
      else
        if input = POSITION & s = p then
          next[p].gap := true;
        end;
        if !entry[p].bits[entry[p].head % W] & (entry[p].gap | later_cell(p))
           & entry[p].timer < TIMEOUT then
          next[p].timer := entry[p].timer + 1;
        end;
      end;
    end;

    -- sender's copy of the freed count
    for p: Stream do
      freed_seen[p] := entry[p].head;
    end;

    -- pipeline register to the entry update
    if pass then
      update.valid := true;
      update.stream := s;
      update.seq := q;
    else
      update.valid := false;
      undefine update.stream;
      undefine update.seq;
    end;

    entry := next;
  end;
end;

rule "observe"
  progress
==>
begin
  progress := false;
end;

-- ======================================================================
-- Start
-- ======================================================================

startstate
begin
  for p: Stream do
    entry[p].head := 0;
    for i: Slot do
      entry[p].bits[i] := false;
      arrived[p][i] := false;
      undefine rob[p][i];
    end;
    entry[p].timer := 0;
    entry[p].gap := false;
    freed_seen[p] := 0;
  end;
  update.valid := false;
  undefine update.stream;
  undefine update.seq;
  read.valid := false;
  undefine read.stream;
  undefine read.seq;
  undefine read.wait;
  progress := false;
end;

-- ======================================================================
-- Properties
-- ======================================================================

liveness "cells released"
  progress;
