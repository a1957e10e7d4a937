-- ----------------------------------------------------------------------
-- stk_link.m   Trunk message model: links, credit, tokens, restart
-- ----------------------------------------------------------------------

-- End 0 sends the cells of one stream, end 1 receives them. Both ends run
-- the restart handshake and send markers and idle frames on both links.

-- ======================================================================
-- Sizes
-- ======================================================================

const
  W          : 2;      -- receive window in cells
  SEQ_MOD    : 8;      -- sequence numbers, carried in full
  TOK_MOD    : 4;      -- freed counts, 2W
  CNT_MOD    : 2;      -- sent and consumed counts
  CREDIT     : 1;      -- link credit in frames
  DEPTH      : 1;      -- words in flight per link, cell direction
  DEPTH_BACK : 1;      -- words in flight per link, token direction
  EPOCH_MAX  : 3;      -- epoch after EPOCH_MAX is 1
  CELLS      : 2;      -- cells stamped per run
  RESETS     : 0;      -- core resets per run
  RESET_SIDE : 1;      -- end that takes the reset
  DEATHS     : 1;      -- links that fail for good
  STALLS     : 0;      -- link directions stopped at one time
  NONE       : 2;      -- ghost age of no session

-- ======================================================================
-- Rule switches
-- ======================================================================

  -- an end opens only while it shows accept itself
  FIX_OPEN_ACCEPT   : true;

  -- a receiver takes cells on its own accept, not on its open flag
  FIX_CELL_ACCEPT   : true;

  -- records are used only from frames whose control bit 32 is set
  FIX_RECORD_ACCEPT : true;

  -- a token record is taken only from the sender's copy up to its
  -- stamped count
  FIX_TOKEN_ORDER   : true;

  -- position records carry the whole sequence number
  FIX_FULL_POSITION : true;

  -- step 2 (leave restarting on an equal epoch) goes before step 3
  FIX_STEP2_FIRST   : true;

  -- lane delay below one marker interval
  FIX_LANE_DELAY    : true;

  -- after a core reset the peer takes the end's new markers on every
  -- working link before the end qualifies a view of its own
  RESET_MARKERS     : true;

  -- a locked link hunts again after 20 x MARKER_INTERVAL cycles without
  -- a good marker at a slot
  LOCK_LOSS         : true;

  -- a good slot of restarting markers with an epoch other than the
  -- view's clears a view that holds an epoch
  FIX_CLEAR_VIEW    : true;

  -- ends whose restart steps 2 to 4 count a link only while its view
  -- also shows aligned 1, as the restart unit of the RTL does: 0 none,
  -- 1 end 1 alone (a mixed trunk), 2 both; at the others the end's own
  -- alignment alone decides, as section 9 of the specification says
  BOTH_WAYS_ENDS    : 0;

-- ======================================================================
-- Types
-- ======================================================================

type
  Side   : 0..1;
  Link   : scalarset(2);
  Seq    : 0..SEQ_MOD-1;
  Tok    : 0..TOK_MOD-1;
  Cnt    : 0..CNT_MOD-1;
  Epoch  : 0..EPOCH_MAX;
  Age    : 0..2;             -- ghost: 0 running, 1 last, 2 older or none
  Slot   : 0..W-1;
  Ahead  : 0..W;
  Kind   : enum { MARKER, CELL, IDLE };

  -- age is a ghost: the age of the sender's stream-state session
  View : record
    aligned    : boolean;
    restarting : boolean;
    epoch      : Epoch;
    accept     : boolean;
    age        : Age;
  end;

  -- from, peer, index and fenced are ghosts, never read by the ends
  Word : record
    kind     : Kind;
    mark     : View;
    sent     : Cnt;
    consumed : Cnt;
    token    : Tok;
    ok       : boolean;     -- control bit 32
    seq      : Seq;
    present  : boolean;
    next     : Seq;
    from     : Age;         -- session of the sender that stamped it
    peer     : Age;         -- receiver session that sender was paired with
    index    : Seq;         -- place of the cell in its sender's session
    fenced   : boolean;     -- a marker was sent on the other link after it
  end;

  Channel : record
    count : 0..DEPTH;
    word  : array [0..DEPTH-1] of Word;
  end;

  -- stale and resumed are ghosts: the view still shows the peer from
  -- before its core reset, and the peer's words resumed on their marker
  -- slots after that reset, so the hunt no longer bounds that view
  Port : record
    rx_aligned    : boolean;
    view          : View;
    sent          : Cnt;
    consumed      : Cnt;
    peer_consumed : Cnt;
    marker_due    : boolean;
    stale         : boolean;
    resumed       : boolean;
  end;

  -- partner is a ghost: the peer session paired with in step 2 or step 4
  Node : record
    epoch      : Epoch;
    restarting : boolean;
    open       : boolean;
    cleared    : boolean;
    partner    : Age;
    port       : array [Link] of Port;
  end;

  Sender : record
    seqmem  : Seq;
    stamped : Tok;
    freed   : Tok;
    handed  : Seq;
    count   : Seq;          -- ghost, cells stamped in this session
    waiting : boolean;
    cell    : Word;
  end;

  Cell : record
    full  : boolean;
    seq   : Seq;
    from  : Age;
    index : Seq;
  end;

  Receiver : record
    head  : Seq;
    slot  : array [Slot] of Cell;
    ahead : Ahead;
    freed : Tok;
  end;

var
  node     : array [Side] of Node;
  snd      : Sender;
  rcv      : Receiver;
  chan     : array [Link] of array [Side] of Channel;
  dead     : array [Link] of boolean;
  stalled  : array [Link] of array [Side] of boolean;
  cells    : 0..CELLS;
  resets   : 0..RESETS;
  deaths   : 0..DEATHS;

-- ======================================================================
-- Functions
-- ======================================================================

function next_epoch(e: Epoch): Epoch;
begin
  if e = EPOCH_MAX then
    return 1;
  end;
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

function view_current(e: Side; l: Link): boolean;
begin
  return node[e].port[l].view.epoch = node[e].epoch & node[e].port[l].view.accept;
end;

function in_service(e: Side; l: Link): boolean;
begin
  return usable(e, l) & node[e].port[l].view.aligned & view_current(e, l) & node[e].open;
end;

-- a link that the restart steps 2 to 4 read
function counted(e: Side; l: Link): boolean;
begin
  return usable(e, l)
         & (node[e].port[l].view.aligned
            | BOTH_WAYS_ENDS = 0 | (BOTH_WAYS_ENDS = 1 & e = 0));
end;

-- some link shows the end's own epoch, which step 2 and step 4 look for
function own_epoch_shown(e: Side): boolean;
begin
  return node[e].epoch != 0
         & exists l: Link do
             counted(e, l) & node[e].port[l].view.epoch = node[e].epoch
           endexists;
end;

function paired(): boolean;
begin
  return node[0].partner = 0 & node[1].partner = 0;
end;

-- a cell of the sender's running session, stamped while it was paired
-- with the receiver's running session
function live(w: Word): boolean;
begin
  return paired() & w.from = 0 & w.peer = 0;
end;

function head_on_link(): boolean;
begin
  for l: Link do
    for i := 0 to DEPTH-1 do
      if i < chan[l][0].count then
        if chan[l][0].word[i].kind = CELL & chan[l][0].word[i].seq = rcv.head then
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

-- A marker stands for two qualifying marker slots, one interval apart,
-- so it never arrives before a word its sender put on the other link
-- earlier.
function fence_holds(l: Link; s: Side): boolean;
begin
  return FIX_LANE_DELAY
         & exists k: Link do
             k != l & exists i: 0..DEPTH-1 do
               i < chan[k][s].count & chan[k][s].word[i].fenced
             endexists
           endexists;
end;

function cells_done(): boolean;
begin
  return cells = CELLS & !snd.waiting;
end;

function tokens_done(): boolean;
begin
  return cells_done() & FIX_TOKEN_ORDER & snd.stamped = snd.freed;
end;

function idle_dead(e: Side; w: Word): boolean;
begin
  return w.kind = IDLE & (e = 1 | !w.present) & tokens_done();
end;

-- The accept bit and the records are left out where the receiver would
-- not use them.
function idle_word(e: Side; l: Link): Word;
var w: Word;
begin
  undefine w;
  w.kind := IDLE;
  w.sent := node[e].port[l].sent;
  w.consumed := node[e].port[l].consumed;
  w.ok := FIX_RECORD_ACCEPT & accepting(e);
  w.present := false;
  if !FIX_RECORD_ACCEPT | w.ok then
    if e = 1 then
      w.token := rcv.freed;
    elsif snd.stamped != snd.freed then
      w.present := true;
      w.next := snd.handed;
    end;
  end;
  if e = 0 & !w.present then
    w.ok := false;
  end;
  return w;
end;

function marker_view(e: Side; l: Link): View;
var m: View;
begin
  m.aligned := node[e].port[l].rx_aligned;
  m.restarting := node[e].restarting;
  m.epoch := node[e].epoch;
  m.accept := accepting(e);
  m.age := 0;
  return m;
end;

-- A marker that would leave the peer's view as it is, or an idle frame
-- that the peer would ignore, changes nothing when it arrives, because
-- nothing else is on the link. It is not sent, which only removes
-- stuttering paths.
function marker_noop(e: Side; l: Link): boolean;
var v: View;
begin
  v := node[1-e].port[l].view;
  return node[1-e].port[l].rx_aligned
         & v.aligned = node[e].port[l].rx_aligned
         & v.restarting = node[e].restarting
         & v.epoch = node[e].epoch
         & v.accept = accepting(e)
         & v.age = 0;
end;

function idle_noop(e: Side; l: Link; w: Word): boolean;
begin
  if !node[1-e].port[l].rx_aligned | idle_dead(e, w) then
    return true;
  end;
  if node[1-e].port[l].consumed != w.sent then
    return false;
  end;
  if e = 0 then
    return !w.present;
  end;
  return FIX_RECORD_ACCEPT & !w.ok
         & node[0].port[l].peer_consumed = w.consumed;
end;

procedure clear_view(var v: View);
begin
  v.aligned := false;
  v.restarting := false;
  v.epoch := 0;
  v.accept := false;
  v.age := NONE;
end;

-- The fence flags only matter while a marker is on the other link, and a
-- later marker sets them again, so they are cleared when none is left.
procedure unfence(l: Link; e: Side);
begin
  if !exists i: 0..DEPTH-1 do
       i < chan[l][e].count & chan[l][e].word[i].kind = MARKER
     endexists then
    for k: Link do
      if k != l then
        for i := 0 to DEPTH-1 do
          if i < chan[k][e].count then
            chan[k][e].word[i].fenced := false;
          end;
        end;
      end;
    end;
  end;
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
  unfence(l, e);
end;

procedure push(l: Link; e: Side; w: Word);
begin
  if stalled[l][e] then
    return;
  end;
  if w.kind = MARKER then
    for k: Link do
      if k != l then
        for i := 0 to DEPTH-1 do
          if i < chan[k][e].count then
            chan[k][e].word[i].fenced := true;
          end;
        end;
      end;
    end;
  end;
  chan[l][e].word[chan[l][e].count] := w;
  chan[l][e].word[chan[l][e].count].fenced := false;
  chan[l][e].count := chan[l][e].count + 1;
end;

procedure empty(l: Link; e: Side);
begin
  chan[l][e].count := 0;
  undefine chan[l][e].word;
  unfence(l, e);
end;

-- Once the run's last cell has left the sender no credit decision is
-- made again, so the link counts are dead and held at 0. Once its tokens
-- are back as well, no token record can move the sender's copy, so idle
-- frames without a position record are dead and are dropped.
procedure settle();
var n: 0..DEPTH;
begin
  if cells_done() then
    for l: Link do
      for e: Side do
        node[e].port[l].sent := 0;
        node[e].port[l].consumed := 0;
        node[e].port[l].peer_consumed := 0;
        n := 0;
        for i := 0 to DEPTH-1 do
          if i < chan[l][e].count & !idle_dead(e, chan[l][e].word[i]) then
            chan[l][e].word[n] := chan[l][e].word[i];
            if chan[l][e].word[n].kind != MARKER then
              chan[l][e].word[n].sent := 0;
              chan[l][e].word[n].consumed := 0;
            end;
            n := n + 1;
          end;
        end;
        for i := 0 to DEPTH-1 do
          if i >= n then
            undefine chan[l][e].word[i];
          end;
        end;
        chan[l][e].count := n;
      end;
    end;
    for l: Link do
      for e: Side do
        unfence(l, e);
      end;
    end;
  end;
end;

procedure clear_stream(e: Side);
begin
  if e = 0 then
    snd.stamped := 0;
    snd.freed := 0;
    snd.handed := 0;
    snd.count := 0;
    snd.waiting := false;
    undefine snd.cell;
  else
    rcv.head := 0;
    for s: Slot do
      rcv.slot[s].full := false;
      undefine rcv.slot[s].seq;
      undefine rcv.slot[s].from;
      undefine rcv.slot[s].index;
    end;
    rcv.ahead := 0;
    rcv.freed := 0;
  end;
end;

function older(a: Age): Age;
begin
  if a < 2 then
    return a + 1;
  end;
  return a;
end;

-- Every ghost reference to the end's session grows one session older.
-- Two references match only while both are running or last.
procedure new_session(e: Side);
begin
  for l: Link do
    for i := 0 to DEPTH-1 do
      if i < chan[l][e].count & chan[l][e].word[i].kind = MARKER then
        chan[l][e].word[i].mark.age := older(chan[l][e].word[i].mark.age);
      end;
      if i < chan[l][0].count & chan[l][0].word[i].kind = CELL then
        if e = 0 then
          chan[l][0].word[i].from := older(chan[l][0].word[i].from);
        else
          chan[l][0].word[i].peer := older(chan[l][0].word[i].peer);
        end;
      end;
    end;
    node[1-e].port[l].view.age := older(node[1-e].port[l].view.age);
  end;
  node[1-e].partner := older(node[1-e].partner);
  if e = 1 & snd.waiting then
    snd.cell.peer := older(snd.cell.peer);
  end;
  if e = 0 then
    for s: Slot do
      if rcv.slot[s].full then
        rcv.slot[s].from := older(rcv.slot[s].from);
      end;
    end;
  end;
  node[e].partner := NONE;
  clear_stream(e);
  settle();

  -- the old sequence memory is dead until the clear, because the sender
  -- opens only after it
  if e = 0 & FIX_OPEN_ACCEPT then
    snd.seqmem := 0;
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
  p.stale := false;
  p.resumed := false;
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
  if m.age = 0 then
    node[e].port[l].stale := false;
    node[e].port[l].resumed := false;
  end;
end;

-- With FIX_CLEAR_VIEW a restarting marker whose epoch differs from that of
-- a view with an epoch is taken in two steps. The first of its two slots
-- clears the view and the second takes the new value, and any event can
-- come between them.
function clear_due(e: Side; l: Link; m: View): boolean;
begin
  return FIX_CLEAR_VIEW & m.restarting
         & node[e].port[l].rx_aligned
         & node[e].port[l].view.epoch != 0
         & m.epoch != node[e].port[l].view.epoch;
end;

procedure clear_slot(e: Side; l: Link);
begin
  clear_view(node[e].port[l].view);
  node[e].port[l].stale := false;
end;

function records_usable(e: Side; l: Link; w: Word): boolean;
begin
  return view_current(e, l) & (!FIX_RECORD_ACCEPT | w.ok);
end;

function cells_usable(): boolean;
begin
  if FIX_CELL_ACCEPT then
    return accepting(1);
  end;
  return node[1].open;
end;

procedure take_cell(w: Word);
var d: Seq;
begin
  if !cells_usable() then
    assert !live(w) "cell of the running session discarded";
    return;
  end;
  assert w.from = node[1].partner & w.from < 2 & w.peer = 0
    "cell of another session taken";
  d := (w.seq - rcv.head + SEQ_MOD) % SEQ_MOD;
  assert d < W | d >= SEQ_MOD/2 "cell beyond the window";
  if d < W then
    if !rcv.slot[w.seq % W].full then
      rcv.slot[w.seq % W].full := true;
      rcv.slot[w.seq % W].seq := w.seq;
      rcv.slot[w.seq % W].from := w.from;
      rcv.slot[w.seq % W].index := w.index;
    end;
  end;
end;

procedure take_position(w: Word);
var d: Seq;
begin
  if FIX_FULL_POSITION then
    d := (w.next - rcv.head + SEQ_MOD) % SEQ_MOD;
  else
    d := (w.next % TOK_MOD - rcv.head % TOK_MOD + TOK_MOD) % TOK_MOD;
  end;
  if d >= 1 & d <= W & d > rcv.ahead then
    rcv.ahead := d;
  end;
end;

procedure take_frame(e: Side; l: Link; w: Word);
begin
  node[e].port[l].consumed := w.sent;
  if e = 0 then
    assert w.kind = IDLE "cell frame at the sending end";
    node[0].port[l].peer_consumed := w.consumed;
    if records_usable(0, l, w) then
      if !FIX_TOKEN_ORDER
         | (w.token - snd.freed + TOK_MOD) % TOK_MOD
           <= (snd.stamped - snd.freed + TOK_MOD) % TOK_MOD then
        snd.freed := w.token;
      end;
    end;
  else
    if w.kind = CELL then
      take_cell(w);
    elsif records_usable(1, l, w) & w.present then
      take_position(w);
    end;
  end;
end;

-- After a core reset the end writes a marker first on every link, and the
-- peer replaces or clears its old view of the end within two marker slots,
-- before the end can lock and qualify a view of its own in four. The end
-- therefore takes no marker while the peer still shows its session from
-- before the reset. A stopped direction keeps that view for as long as it
-- stays stopped. With LOCK_LOSS its receiver hunts at most 868 ns after
-- its last good marker slot, before any step of the end after the reset
-- can reach the peer, so the end waits for that hunt. Words that resume
-- on their slots restart the timer, and the end then waits no longer.
function reset_views_due(e: Side): boolean;
begin
  return exists k: Link do
           node[1-e].port[k].stale & !node[1-e].port[k].resumed
           & (LOCK_LOSS | !stalled[k][e])
         endexists;
end;

ruleset l: Link; e: Side; twice: boolean do
  rule "receive"
    !dead[l] & chan[l][1-e].count > 0
    & !(twice & chan[l][1-e].word[0].kind = MARKER)
    & !(chan[l][1-e].word[0].kind = MARKER & fence_holds(l, 1-e))
    & !(chan[l][1-e].word[0].kind = MARKER & reset_views_due(e))
    & !(chan[l][1-e].word[0].kind = MARKER
        & clear_due(e, l, chan[l][1-e].word[0].mark))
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
      settle();
    end;
  end;
end;

-- The marker stays on the link for its second slot. The first slot can
-- come before the words sent earlier on the other link, so the fence does
-- not hold it back.
ruleset l: Link; e: Side do
  rule "receive, clear view"
    !dead[l] & chan[l][1-e].count > 0
    & chan[l][1-e].word[0].kind = MARKER
    & clear_due(e, l, chan[l][1-e].word[0].mark)
  ==>
  begin
    clear_slot(e, l);
  end;
end;

-- A lost word and one dropped by its check look the same to the receiver.
-- Only cells are lost on the link. An idle frame or a marker changes
-- nothing at its sender, so losing it is the same as never sending it,
-- and only the first marker after a reset is lost, when it is sent.
ruleset l: Link; e: Side do
  rule "lose"
    !dead[l] & chan[l][1-e].count > 0 & chan[l][1-e].word[0].kind = CELL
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
    !dead[l] & !stalled[l][e] & room(l, e)
    & (node[e].port[l].marker_due | !marker_noop(e, l))
  ==>
  var w: Word;
  begin
    undefine w;
    w.kind := MARKER;
    w.mark := marker_view(e, l);
    push(l, e, w);
    node[e].port[l].marker_due := false;
  end;

  rule "send marker, lost"
    !dead[l] & room(l, e) & node[e].port[l].marker_due
  ==>
  begin
    node[e].port[l].marker_due := false;
  end;

  rule "send idle"
    !dead[l] & !stalled[l][e] & room(l, e) & !node[e].port[l].marker_due
    & !idle_noop(e, l, idle_word(e, l))
  ==>
  begin
    push(l, e, idle_word(e, l));
  end;
end;

ruleset l: Link do
  rule "send cell"
    !dead[l] & room(l, 0) & !node[0].port[l].marker_due
    & snd.waiting & in_service(0, l)
    & (node[0].port[l].sent - node[0].port[l].peer_consumed + CNT_MOD) % CNT_MOD < CREDIT
  ==>
  var w: Word;
  begin
    node[0].port[l].sent := (node[0].port[l].sent + 1) % CNT_MOD;
    w := snd.cell;
    w.sent := node[0].port[l].sent;
    w.consumed := node[0].port[l].consumed;
    w.ok := false;          -- not read from a cell frame
    push(l, 0, w);
    snd.handed := (w.seq + 1) % SEQ_MOD;
    snd.waiting := false;
    undefine snd.cell;
    settle();
  end;
end;

rule "stamp"
  cells < CELLS & node[0].open & !snd.waiting
  & (snd.stamped - snd.freed + TOK_MOD) % TOK_MOD < W
==>
begin
  cells := cells + 1;
  undefine snd.cell;
  snd.cell.kind := CELL;
  snd.cell.seq := snd.seqmem;
  snd.cell.from := 0;
  snd.cell.peer := node[0].partner;
  snd.cell.index := snd.count;
  snd.waiting := true;
  snd.seqmem := (snd.seqmem + 1) % SEQ_MOD;
  snd.count := (snd.count + 1) % SEQ_MOD;
  snd.stamped := (snd.stamped + 1) % TOK_MOD;
end;

-- ======================================================================
-- Release and skip
-- ======================================================================

procedure move_head();
begin
  rcv.head := (rcv.head + 1) % SEQ_MOD;
  rcv.freed := (rcv.freed + 1) % TOK_MOD;
  if rcv.ahead > 0 then
    rcv.ahead := rcv.ahead - 1;
  end;
end;

rule "release"
  rcv.slot[rcv.head % W].full
==>
begin
  assert rcv.slot[rcv.head % W].index = rcv.head "released cell out of place";
  rcv.slot[rcv.head % W].full := false;
  undefine rcv.slot[rcv.head % W].seq;
  undefine rcv.slot[rcv.head % W].from;
  undefine rcv.slot[rcv.head % W].index;
  move_head();
end;

-- The loss time exceeds the time a word spends on a link, so the timer
-- can expire only while no cell with the head's sequence is on a link.
rule "skip"
  !rcv.slot[rcv.head % W].full
  & (rcv.ahead > 0 | exists s: Slot do rcv.slot[s].full endexists)
  & !head_on_link()
==>
begin
  assert !(paired() & (rcv.head - snd.handed + SEQ_MOD) % SEQ_MOD < SEQ_MOD/2)
    "skip of a cell not yet handed to a link";
  move_head();
end;

-- ======================================================================
-- Restart
-- ======================================================================

ruleset e: Side do
  -- The clear is only seen once the end leaves restarting, so it is made
  -- after that. Without FIX_OPEN_ACCEPT the sender can open and stamp
  -- while it restarts, and then the clear can come at any time.
  rule "clear sequence memory"
    !node[e].cleared
    & (!node[e].restarting | (e = 0 & !FIX_OPEN_ACCEPT))
  ==>
  begin
    if e = 0 then
      snd.seqmem := 0;
    end;
    node[e].cleared := true;
  end;

  -- Words toward the reset end arrive within one marker interval, before
  -- it can lock and qualify a view, so they are dropped here.
  rule "core reset"
    resets < RESETS & e = RESET_SIDE
    & !node[0].restarting & !node[1].restarting
  ==>
  begin
    resets := resets + 1;
    for l: Link do
      node[1-e].port[l].stale := FIX_LANE_DELAY & RESET_MARKERS & !dead[l];
      node[1-e].port[l].resumed := false;
    end;
    reset_node(e);
    new_session(e);
    if FIX_LANE_DELAY then
      for l: Link do
        empty(l, 1-e);
      end;
    end;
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
    & (forall l: Link do
         usable(e, l) -> !node[e].port[l].view.restarting
       endforall)
  ==>
  begin
    node[e].open := true;
  end;
end;

ruleset e: Side; l: Link do
  rule "step 2, leave restarting"
    node[e].restarting & node[e].epoch != 0 & counted(e, l)
    & node[e].port[l].view.epoch = node[e].epoch
  ==>
  begin
    node[e].restarting := false;
    node[e].partner := node[e].port[l].view.age;
  end;

  rule "step 3, peer running"
    node[e].restarting & counted(e, l)
    & !node[e].port[l].view.restarting & node[e].port[l].view.epoch != 0
    & node[e].epoch != next_epoch(node[e].port[l].view.epoch)
    & !(FIX_STEP2_FIRST & own_epoch_shown(e))
  ==>
  begin
    node[e].epoch := next_epoch(node[e].port[l].view.epoch);
  end;

  rule "step 3, peer restarting"
    node[e].restarting & counted(e, l)
    & node[e].port[l].view.restarting & node[e].epoch != 1
    & !(FIX_STEP2_FIRST & own_epoch_shown(e))
  ==>
  begin
    node[e].epoch := 1;
  end;

  rule "step 4, close"
    !node[e].restarting & node[e].open & usable(e, l)
    & node[e].port[l].view.restarting
  ==>
  begin
    node[e].open := false;
  end;

  rule "step 4, take epoch"
    !node[e].restarting & counted(e, l)
    & node[e].port[l].view.restarting
    & node[e].port[l].view.epoch != 0
    & node[e].port[l].view.epoch = next_epoch(node[e].epoch)
  ==>
  begin
    new_session(e);
    node[e].partner := node[e].port[l].view.age;
    node[e].epoch := next_epoch(node[e].epoch);
    node[e].open := false;
    node[e].cleared := false;
  end;

  rule "step 4, restart"
    !node[e].restarting & counted(e, l)
    & node[e].port[l].view.restarting
    & node[e].port[l].view.epoch != 0
    & node[e].port[l].view.epoch != node[e].epoch
    & node[e].port[l].view.epoch != next_epoch(node[e].epoch)
    & !(exists k: Link do
          k != l & counted(e, k) & node[e].port[k].view.epoch = node[e].epoch
        endexists)
  ==>
  begin
    new_session(e);
    node[e].epoch := 0;
    node[e].restarting := true;
    node[e].open := false;
    node[e].cleared := false;
  end;
end;

-- Nothing is left to send once the run's cells and tokens are done and
-- the views have settled, so this rule stands for the idle trunk.
rule "run finished"
  tokens_done()
==>
begin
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
      empty(l, e);
      reset_port(node[e].port[l]);
      node[e].port[l].marker_due := false;
      stalled[l][e] := false;
    end;
  end;
end;

function stalls(): 0..4;
var n: 0..4;
begin
  n := 0;
  for k: Link do
    for s: Side do
      if stalled[k][s] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- A stopped direction loses the words on it and those sent into it, and
-- its receiver sees no marker slot pass, so it keeps its lock and view
-- until words resume or LOCK_LOSS makes it hunt. A direction stops only
-- while its receiver is locked on a view from before the sender's core
-- reset, or again after it resumed on its slots. At any other time the
-- delays that the model allows on a link already give every view that a
-- stop could hold.
ruleset l: Link; e: Side do
  rule "link direction stops"
    stalls() < STALLS & !dead[l] & !stalled[l][e]
    & node[1-e].port[l].rx_aligned
    & (node[1-e].port[l].stale | node[1-e].port[l].resumed)
  ==>
  begin
    stalled[l][e] := true;
    empty(l, e);
  end;

  rule "link direction resumes"
    stalled[l][e]
  ==>
  begin
    stalled[l][e] := false;
  end;

  -- Words that resume on the old marker slots restart the lock-loss timer,
  -- so the end can take steps while the peer keeps its old view until a
  -- later take or a second stop and hunt. The resume comes less than
  -- 868 ns after the last good slot, and its first good slot shows the end
  -- restarting with an epoch other than the old view's, so FIX_CLEAR_VIEW
  -- clears the view there.
  rule "link direction resumes on its slots"
    stalled[l][e] & node[1-e].port[l].stale & !node[1-e].port[l].resumed
  ==>
  begin
    stalled[l][e] := false;
    node[1-e].port[l].resumed := true;
    if clear_due(1-e, l, marker_view(e, l)) then
      clear_slot(1-e, l);
    end;
  end;

  rule "lock lost"
    LOCK_LOSS & stalled[l][1-e] & node[e].port[l].rx_aligned
  ==>
  begin
    node[e].port[l].rx_aligned := false;
    clear_view(node[e].port[l].view);
    node[e].port[l].stale := false;
    node[e].port[l].resumed := false;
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
    node[e].partner := NONE;
    clear_stream(e);
  end;
  undefine chan;
  for l: Link do
    dead[l] := false;
    for e: Side do
      chan[l][e].count := 0;
      stalled[l][e] := false;
    end;
  end;
  cells := 0;
  resets := 0;
  deaths := 0;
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

-- From every state the ends can open again and finish the run's cells,
-- each released or skipped with its token returned.
liveness "cells flow"
  node[0].open & node[1].open
  & cells = CELLS & !snd.waiting & snd.stamped = snd.freed;
