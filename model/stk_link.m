-- ----------------------------------------------------------------------
-- stk_link.m   Trunk message model: links, credit, tokens, restart
-- ----------------------------------------------------------------------

-- Side 0 sends the cells of one stream, end 1 receives them. Both ends run
-- the restart handshake and send markers and idle frames on both links.

-- ======================================================================
-- Sizes
-- ======================================================================

const
  W          : 2;      -- receive window in cells
  SEQ_MOD    : 8;      -- sequence numbers
  TOK_MOD    : 4;      -- freed counts and position records, 2W
  CNT_MOD    : 2;      -- sent and consumed counts
  CREDIT     : 1;      -- link credit in frames
  DEPTH      : 1;      -- words in flight per link, cell direction
  DEPTH_BACK : 1;      -- words in flight per link, token direction
  SKEW       : 1;      -- cells that may overtake a position record
  EPOCH_MAX  : 4;
  CELLS      : 2;      -- cells stamped per run
  RESETS     : 1;      -- core resets per run
  DEATHS     : 0;      -- links that fail for good

-- ======================================================================
-- Rule switches
-- ======================================================================

  -- records are used only from frames whose control bit 32 shows the
  -- sender's accept
  FIX_RECORD_ACCEPT : true;

  -- accept is per link: a marker and a frame show it only once the link's
  -- view holds the sender's epoch, and cells are taken on that condition
  -- instead of the open flag
  FIX_LINK_ACCEPT   : true;

  -- step 3 takes precedence over step 2 when the peer shows the same epoch
  FIX_STEP3_FIRST   : true;

  -- an end opens only while it shows accept itself
  FIX_OPEN_ACCEPT   : true;

  -- the sender ignores a token record that is not between its copy of the
  -- freed count and its stamped count
  FIX_TOKEN_ORDER   : true;

  -- restarting without a reset also clears the stream state
  FIX_RESTART_CLEAR : true;

-- ======================================================================
-- Types
-- ======================================================================

type
  Side    : 0..1;
  Link   : scalarset(2);
  Seq    : 0..SEQ_MOD-1;
  Tok    : 0..TOK_MOD-1;
  Cnt    : 0..CNT_MOD-1;
  Epoch  : 0..EPOCH_MAX;
  Slot   : 0..W-1;
  Kind   : enum { MARKER, CELL, IDLE };

  View : record
    aligned    : boolean;
    restarting : boolean;
    epoch      : Epoch;
    accept     : boolean;
  end;

  Word : record
    kind     : Kind;
    mark     : View;
    sent     : Cnt;
    consumed : Cnt;
    token    : Tok;
    ok       : boolean;     -- control bit 32
    seq      : Seq;
    tag      : Epoch;       -- sender's epoch when stamped, never read by the ends
    present  : boolean;
    next     : Tok;
  end;

  Channel : record
    count : 0..DEPTH;
    word  : array [0..DEPTH-1] of Word;
  end;

  Port : record
    rx_aligned    : boolean;
    view          : View;
    sent          : Cnt;
    consumed      : Cnt;
    peer_consumed : Cnt;
    marker_due    : boolean;
  end;

  Node : record
    epoch      : Epoch;
    restarting : boolean;
    open       : boolean;
    cleared    : boolean;
    port       : array [Link] of Port;
  end;

  Sender : record
    seqmem  : Seq;
    stamped : Tok;
    freed   : Tok;
    handed  : Seq;
    waiting : boolean;
    wseq    : Seq;
    wtag    : Epoch;
  end;

  Cell : record
    full : boolean;
    seq  : Seq;
    tag  : Epoch;
  end;

  Receiver : record
    head  : Seq;
    slot  : array [Slot] of Cell;
    gap   : boolean;
    freed : Tok;
  end;

var
  node     : array [Side] of Node;
  snd      : Sender;
  rcv      : Receiver;
  chan     : array [Link] of array [Side] of Channel;
  dead     : array [Link] of boolean;
  cells    : 0..CELLS;
  resets   : 0..RESETS;
  deaths   : 0..DEATHS;
  progress : boolean;

-- ======================================================================
-- Helpers
-- ======================================================================

function next_epoch(e: Epoch): Epoch;
begin
  assert e < EPOCH_MAX "epoch beyond the range of the model";
  return e + 1;
end;

function usable(e: Side; l: Link): boolean;
begin
  return !dead[l] & node[e].port[l].rx_aligned;
end;

function accepting(e: Side): boolean;
begin
  return !node[e].restarting & node[e].epoch != 0 & node[e].cleared;
end;

function link_accept(e: Side; l: Link): boolean;
begin
  if FIX_LINK_ACCEPT then
    return accepting(e) & node[e].port[l].view.epoch = node[e].epoch;
  end;
  return accepting(e);
end;

function view_current(e: Side; l: Link): boolean;
begin
  return node[e].port[l].view.epoch = node[e].epoch & node[e].port[l].view.accept;
end;

function in_service(e: Side; l: Link): boolean;
begin
  return usable(e, l) & node[e].port[l].view.aligned & view_current(e, l) & node[e].open;
end;

function head_on_link(): boolean;
begin
  for l: Link do
    for i := 0 to DEPTH-1 do
      if i < chan[l][0].count then
        if chan[l][0].word[i].kind = CELL & chan[l][0].word[i].seq = rcv.head
           & chan[l][0].word[i].tag = node[1].epoch then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function cells_on_link(l: Link): 0..DEPTH;
var n: 0..DEPTH;
begin
  n := 0;
  for i := 0 to DEPTH-1 do
    if i < chan[l][0].count then
      if chan[l][0].word[i].kind = CELL then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function room(l: Link; e: Side): boolean;
begin
  if e = 0 then
    return chan[l][e].count < DEPTH;
  end;
  return chan[l][e].count < DEPTH_BACK;
end;

-- Lane skew is bounded, so a cell can overtake an idle frame only while
-- fewer than SKEW cells were handed to a framer after it.
function skew_ok(): boolean;
var w: Word;
begin
  for l: Link do
    for i := 0 to DEPTH-1 do
      if i < chan[l][0].count then
        w := chan[l][0].word[i];
        if w.kind = IDLE & w.present then
          if (snd.handed - w.next + TOK_MOD) % TOK_MOD >= SKEW then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

procedure clear_view(var v: View);
begin
  v.aligned := false;
  v.restarting := false;
  v.epoch := 0;
  v.accept := false;
end;

procedure pop(l: Link; e: Side);
begin
  for i := 0 to DEPTH-1 do
    if i+1 < chan[l][e].count then
      chan[l][e].word[i] := chan[l][e].word[i+1];
    end;
  end;
  chan[l][e].count := chan[l][e].count - 1;
  undefine chan[l][e].word[chan[l][e].count];
end;

procedure push(l: Link; e: Side; w: Word);
begin
  chan[l][e].word[chan[l][e].count] := w;
  chan[l][e].count := chan[l][e].count + 1;
end;

procedure clear_stream(e: Side);
begin
  if e = 0 then
    snd.stamped := 0;
    snd.freed := 0;
    snd.handed := 0;
    snd.waiting := false;
    undefine snd.wseq;
    undefine snd.wtag;
  else
    rcv.head := 0;
    for s: Slot do
      rcv.slot[s].full := false;
      undefine rcv.slot[s].seq;
      undefine rcv.slot[s].tag;
    end;
    rcv.gap := false;
    rcv.freed := 0;
  end;
end;

procedure reset_port(var p: Port);
begin
  p.rx_aligned := false;
  clear_view(p.view);
  p.sent := 0;
  p.consumed := 0;
  p.peer_consumed := 0;
  p.marker_due := true;
end;

-- A core reset keeps the sequence memory, which the 64 writes clear later.
procedure reset_node(e: Side);
begin
  node[e].epoch := 0;
  node[e].restarting := true;
  node[e].open := false;
  node[e].cleared := false;
  for l: Link do
    reset_port(node[e].port[l]);
  end;
  clear_stream(e);
end;

procedure restart_self(e: Side);
begin
  node[e].epoch := 0;
  node[e].restarting := true;
  node[e].open := false;
  node[e].cleared := false;
  if FIX_RESTART_CLEAR then
    clear_stream(e);
  end;
end;

-- ======================================================================
-- Receive
-- ======================================================================

-- A marker word here stands for good markers on both lanes at two
-- consecutive marker slots, which is when the view takes a new value.
procedure take_marker(e: Side; l: Link; m: View);
begin
  node[e].port[l].rx_aligned := true;
  node[e].port[l].view := m;
end;

function records_usable(e: Side; l: Link; w: Word): boolean;
begin
  return view_current(e, l) & (!FIX_RECORD_ACCEPT | w.ok);
end;

function cells_usable(l: Link): boolean;
begin
  if FIX_LINK_ACCEPT then
    return accepting(1) & node[1].port[l].view.epoch = node[1].epoch;
  end;
  return node[1].open;
end;

procedure take_cell(l: Link; w: Word);
var d: 0..SEQ_MOD-1;
begin
  if !cells_usable(l) then
    assert !(w.tag = node[1].epoch & node[1].epoch != 0)
      "cell of the receiver's epoch discarded";
    return;
  end;
  d := (w.seq - rcv.head + SEQ_MOD) % SEQ_MOD;
  assert d < W | d >= SEQ_MOD/2 "cell beyond the window";
  if d < W then
    if !rcv.slot[w.seq % W].full then
      rcv.slot[w.seq % W].full := true;
      rcv.slot[w.seq % W].seq := w.seq;
      rcv.slot[w.seq % W].tag := w.tag;
    end;
  end;
end;

procedure take_frame(e: Side; l: Link; w: Word);
var d: 0..TOK_MOD-1;
begin
  node[e].port[l].consumed := w.sent;
  if e = 0 then
    assert w.kind = IDLE "cell frame at the sending end";
    node[0].port[l].peer_consumed := w.consumed;
    if records_usable(0, l, w) then
      if (w.token - snd.freed + TOK_MOD) % TOK_MOD
         <= (snd.stamped - snd.freed + TOK_MOD) % TOK_MOD then
        snd.freed := w.token;
      else
        assert FIX_TOKEN_ORDER "token record outside the cells in flight";
      end;
    end;
  else
    if w.kind = CELL then
      take_cell(l, w);
    elsif records_usable(1, l, w) & w.present then
      d := (w.next - rcv.head + TOK_MOD) % TOK_MOD;
      if d >= 1 & d <= W then
        rcv.gap := true;
      end;
    end;
  end;
end;

ruleset l: Link; e: Side; twice: boolean do
  rule "receive"
    !dead[l] & chan[l][1-e].count > 0
    & !(twice & chan[l][1-e].word[0].kind = MARKER)
  ==>
  var w: Word;
  begin
    w := chan[l][1-e].word[0];
    if !twice then
      pop(l, 1-e);
    end;
    if w.kind = MARKER then
      take_marker(e, l, w.mark);
    elsif node[e].port[l].rx_aligned then
      take_frame(e, l, w);
    end;
  end;
end;

-- A lost word and one dropped by its check look the same to the receiver.
ruleset l: Link; e: Side do
  rule "lose"
    !dead[l] & chan[l][1-e].count > 0
  ==>
  begin
    pop(l, 1-e);
  end;
end;

-- ======================================================================
-- Transmit
-- ======================================================================

ruleset l: Link; e: Side do
  rule "send marker"
    !dead[l] & room(l, e)
  ==>
  var w: Word;
  begin
    undefine w;
    w.kind := MARKER;
    w.mark.aligned := node[e].port[l].rx_aligned;
    w.mark.restarting := node[e].restarting;
    w.mark.epoch := node[e].epoch;
    w.mark.accept := link_accept(e, l);
    push(l, e, w);
    node[e].port[l].marker_due := false;
  end;

  rule "send idle"
    !dead[l] & room(l, e) & !node[e].port[l].marker_due
  ==>
  var w: Word;
  begin
    undefine w;
    w.kind := IDLE;
    w.sent := node[e].port[l].sent;
    w.consumed := node[e].port[l].consumed;
    w.ok := link_accept(e, l);
    w.present := false;
    if e = 1 then
      w.token := rcv.freed;
    elsif snd.stamped != snd.freed then
      w.present := true;
      w.next := snd.handed % TOK_MOD;
    end;
    push(l, e, w);
  end;
end;

ruleset l: Link do
  rule "send cell"
    !dead[l] & room(l, 0) & !node[0].port[l].marker_due
    & snd.waiting & in_service(0, l) & skew_ok()
    & (node[0].port[l].sent - node[0].port[l].peer_consumed + CNT_MOD) % CNT_MOD < CREDIT
  ==>
  var w: Word;
  begin
    undefine w;
    node[0].port[l].sent := (node[0].port[l].sent + 1) % CNT_MOD;
    w.kind := CELL;
    w.sent := node[0].port[l].sent;
    w.consumed := node[0].port[l].consumed;
    w.ok := link_accept(0, l);
    w.seq := snd.wseq;
    w.tag := snd.wtag;
    push(l, 0, w);
    snd.handed := (snd.wseq + 1) % SEQ_MOD;
    snd.waiting := false;
    undefine snd.wseq;
    undefine snd.wtag;
  end;
end;

rule "stamp"
  cells < CELLS & node[0].open & !snd.waiting
  & (snd.stamped - snd.freed + TOK_MOD) % TOK_MOD < W
==>
begin
  cells := cells + 1;
  snd.wseq := snd.seqmem;
  snd.wtag := node[0].epoch;
  snd.waiting := true;
  snd.seqmem := (snd.seqmem + 1) % SEQ_MOD;
  snd.stamped := (snd.stamped + 1) % TOK_MOD;
end;

-- ======================================================================
-- Release and skip
-- ======================================================================

rule "release"
  rcv.slot[rcv.head % W].full
==>
begin
  assert rcv.slot[rcv.head % W].seq = rcv.head "released cell has another sequence";
  assert rcv.slot[rcv.head % W].tag = node[1].epoch "released cell of another epoch";
  rcv.slot[rcv.head % W].full := false;
  undefine rcv.slot[rcv.head % W].seq;
  undefine rcv.slot[rcv.head % W].tag;
  rcv.head := (rcv.head + 1) % SEQ_MOD;
  rcv.freed := (rcv.freed + 1) % TOK_MOD;
  rcv.gap := false;
  progress := true;
end;

-- The loss time exceeds the time a word spends on a link, so the timer
-- can expire only while the head cell is not on a link.
rule "skip"
  !rcv.slot[rcv.head % W].full
  & (rcv.gap | exists s: Slot do rcv.slot[s].full endexists)
  & !head_on_link()
==>
begin
  assert !(snd.waiting & snd.wseq = rcv.head & snd.wtag = node[1].epoch)
    "skip of a cell still waiting for a link";
  rcv.head := (rcv.head + 1) % SEQ_MOD;
  rcv.freed := (rcv.freed + 1) % TOK_MOD;
  rcv.gap := false;
end;

rule "observe"
  progress
==>
begin
  progress := false;
end;

-- ======================================================================
-- Restart
-- ======================================================================

ruleset e: Side do
  rule "clear sequence memory"
    !node[e].cleared
  ==>
  begin
    if e = 0 then
      snd.seqmem := 0;
    end;
    node[e].cleared := true;
  end;

  rule "core reset"
    resets < RESETS
  ==>
  begin
    resets := resets + 1;
    reset_node(e);
  end;

  rule "open"
    !node[e].open
    & (!FIX_OPEN_ACCEPT | accepting(e))
    & (forall l: Link do
         (usable(e, l) & node[e].port[l].view.aligned) -> view_current(e, l)
       endforall)
    & (exists l: Link do
         usable(e, l) & node[e].port[l].view.aligned & view_current(e, l)
       endexists)
  ==>
  begin
    node[e].open := true;
  end;
end;

ruleset e: Side; l: Link do
  rule "step 2, peer not restarting"
    node[e].restarting & usable(e, l)
    & !node[e].port[l].view.restarting & node[e].port[l].view.epoch != 0
    & node[e].epoch != node[e].port[l].view.epoch + 1
    & !(FIX_STEP3_FIRST & node[e].epoch = node[e].port[l].view.epoch)
  ==>
  begin
    node[e].epoch := next_epoch(node[e].port[l].view.epoch);
  end;

  rule "step 2, peer restarting"
    node[e].restarting & usable(e, l)
    & node[e].port[l].view.restarting & node[e].epoch != 1
    & !(FIX_STEP3_FIRST & node[e].epoch != 0 & node[e].epoch = node[e].port[l].view.epoch)
  ==>
  begin
    node[e].epoch := 1;
  end;

  rule "step 3"
    node[e].restarting & node[e].epoch != 0 & usable(e, l)
    & node[e].port[l].view.epoch = node[e].epoch
  ==>
  begin
    node[e].restarting := false;
  end;

  rule "step 4, close"
    !node[e].restarting & node[e].open & usable(e, l)
    & node[e].port[l].view.restarting
  ==>
  begin
    node[e].open := false;
  end;

  rule "step 4, take epoch"
    !node[e].restarting & usable(e, l)
    & node[e].port[l].view.restarting
    & node[e].port[l].view.epoch != 0
    & node[e].port[l].view.epoch = node[e].epoch + 1
  ==>
  begin
    clear_stream(e);
    node[e].epoch := next_epoch(node[e].epoch);
    node[e].open := false;
    node[e].cleared := false;
  end;

  rule "step 4, restart"
    !node[e].restarting & usable(e, l)
    & node[e].port[l].view.restarting
    & node[e].port[l].view.epoch != 0
    & node[e].port[l].view.epoch != node[e].epoch
    & node[e].port[l].view.epoch != node[e].epoch + 1
  ==>
  begin
    restart_self(e);
  end;
end;

-- ======================================================================
-- Faults
-- ======================================================================

ruleset l: Link do
  rule "link fails"
    deaths < DEATHS & !dead[l]
  ==>
  begin
    deaths := deaths + 1;
    dead[l] := true;
    for e: Side do
      chan[l][e].count := 0;
      undefine chan[l][e].word;
      reset_port(node[e].port[l]);
      node[e].port[l].marker_due := false;
    end;
  end;
end;

-- ======================================================================
-- Start
-- ======================================================================

startstate
begin
  undefine snd;
  snd.seqmem := 0;
  undefine rcv;
  for e: Side do
    reset_node(e);
  end;
  for l: Link do
    dead[l] := false;
    for e: Side do
      chan[l][e].count := 0;
      undefine chan[l][e].word;
    end;
  end;
  cells := 0;
  resets := 0;
  deaths := 0;
  progress := false;
end;

-- ======================================================================
-- Properties
-- ======================================================================

invariant "link credit"
  forall l: Link do
    cells_on_link(l) <= CREDIT
  endforall;

invariant "window"
  (snd.stamped - snd.freed + TOK_MOD) % TOK_MOD <= W;

-- Once the run's cells are spent, progress is every cell released or
-- skipped and its token returned.
liveness "cells flow"
  node[0].open & node[1].open
  & (progress | (cells = CELLS & !snd.waiting & snd.stamped = snd.freed));
