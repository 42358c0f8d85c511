-- ============================================================================
-- messages.m : message model of the ring coherence protocol
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule switches
-- ----------------------------------------------------------------------------

const
  CPUS        : 2;
  LINES       : 2;
  CPU_SQ      : 2;
  HOME_SQ     : 3;
  RQ_SIZE     : 1;
  RING_SIZE   : 4;
  MAX_RETRY   : 3;
  MAX_REISSUE : 3;

  -- With a budget, agents stop sending requests once it is spent. The state
  -- graph is then finite and acyclic apart from idle steps, so a state that
  -- cannot reach quiescence shows up as a deadlock.
  BUDGET      : 0;

  -- Each switch is true for the rule that the design uses. make model clears
  -- one at a time in a copy of this file and expects the named error.
  BUSY_LINES      : true;
  MARK_QUEUED     : true;
  REISSUE_BEHIND  : true;
  WB_PASSES_PARK  : true;
  WB_OWN_CREDIT   : true;
  READ_BEHIND_WB  : true;
  ACK_AFTER_CR    : true;
  RETRY_FREES_CR  : true;
  CR_IN_ORDER     : true;
  FWD_GIVES_LINE  : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Cpu    : 0..CPUS-1;
  StopId : 0..CPUS;
  Pos    : 0..CPUS+1;
  Line   : scalarset(LINES);
  Tag    : 0..2*CPUS-1;

  Op         : enum { RD_SHARED, RD_UNIQUE, WB };
  CacheState : enum { CS_I, CS_S, CS_M };
  Pending    : enum { P_NONE, P_SHARED, P_UNIQUE };
  TrackState : enum { T_FREE, T_WAIT, T_SENT };
  Answer     : enum { A_SKIP, A_RETRY, A_INV, A_SHARED, A_FWD };
  EntryState : enum { E_FREE, E_STORED, E_ISSUED, E_DUE, E_PARKED,
                      E_RELEASED, E_CR_READY, E_ACK_WAIT };
  ItemKind   : enum { K_SNP, K_CR };

  CacheLine : record
    state   : CacheState;
    current : boolean;
    pend    : Pending;
  end;

  Request : record
    op   : Op;
    line : Line;
  end;

  RequestFifo : record
    item  : array [0..RQ_SIZE-1] of Request;
    count : 0..RQ_SIZE;
  end;

  Entry : record
    state    : EntryState;
    line     : Line;
    op       : Op;
    waiting  : array [StopId] of boolean;
    gotRetry : boolean;
    gotFwd   : boolean;
    back     : boolean;
    retries  : 0..MAX_RETRY;
    reissues : 0..MAX_REISSUE;
    wbAfter  : boolean;
    acked    : boolean;
    owed     : 0..CPUS;
  end;

  -- snoop-ring message, also held in the home agent's snoop queue
  Item : record
    kind     : ItemKind;
    tag      : Tag;
    line     : Line;
    op       : Op;
    src      : Cpu;
    retry    : boolean;
    pos      : Pos;
    fwd      : boolean;
  end;

  CpuSnoop : record
    tag    : Tag;
    line   : Line;
    op     : Op;
    marked : boolean;
  end;

  CpuSnoopFifo : record
    item  : array [0..CPU_SQ-1] of CpuSnoop;
    count : 0..CPU_SQ;
  end;

  HomeFifo : record
    item  : array [0..HOME_SQ-1] of Item;
    count : 0..HOME_SQ;
  end;

  Ring : record
    item  : array [0..RING_SIZE-1] of Item;
    count : 0..RING_SIZE;
  end;

  TagFifo : record
    item  : array [0..2*CPUS-1] of Tag;
    count : 0..2*CPUS;
  end;

  DataSlot : record
    valid   : boolean;
    current : boolean;
    fwd     : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- agents
  cache      : array [Cpu] of array [Line] of CacheLine;

  -- tiles
  requestQ   : array [Cpu] of RequestFifo;
  tracker    : array [Cpu] of array [Line] of TrackState;
  snoopQ     : array [Cpu] of CpuSnoopFifo;
  rdCredit   : array [Cpu] of 0..1;
  wbCredit   : array [Cpu] of 0..1;

  -- snoop ring, ordered from oldest to youngest
  ring       : Ring;

  -- ordering point
  entry      : array [Tag] of Entry;
  readOrder  : TagFifo;
  wbOrder    : TagFifo;
  crQueue    : TagFifo;
  issueOrder : TagFifo;
  snpCredit  : array [StopId] of 0..HOME_SQ;
  wbPending  : array [Line] of 0..CPUS;

  -- home agent
  homeQ      : HomeFifo;
  memoryCurrent : array [Line] of boolean;

  -- data ring and response wires
  toCpu      : array [Cpu] of array [Line] of DataSlot;
  toHome     : array [Cpu] of array [Line] of DataSlot;
  compAck    : array [Cpu] of boolean;

  -- request budget
  spent      : 0..BUDGET;
  idle       : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function IsRead(t : Tag) : boolean;
begin
  return t < CPUS;
end;

function Requester(t : Tag) : Cpu;
begin
  if t < CPUS then
    return t;
  endif;
  return t - CPUS;
end;

procedure PushRequest(var q : RequestFifo; o : Op; l : Line);
begin
  assert q.count < RQ_SIZE "request FIFO overflow";
  q.item[q.count].op := o;
  q.item[q.count].line := l;
  q.count := q.count + 1;
end;

procedure PopRequest(var q : RequestFifo);
begin
  for i : 0..RQ_SIZE-1 do
    if i + 1 < q.count then
      q.item[i] := q.item[i + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.item[q.count];
end;

procedure PushTag(var q : TagFifo; t : Tag);
begin
  assert q.count < 2*CPUS "tag FIFO overflow";
  q.item[q.count] := t;
  q.count := q.count + 1;
end;

procedure RemoveTag(var q : TagFifo; t : Tag);
var found : boolean;
begin
  found := false;
  for i : 0..2*CPUS-1 do
    if i < q.count then
      if q.item[i] = t then
        found := true;
      endif;
      if found & i + 1 < q.count then
        q.item[i] := q.item[i + 1];
      endif;
    endif;
  endfor;
  assert found "tag missing from FIFO";
  q.count := q.count - 1;
  undefine q.item[q.count];
end;

procedure RemoveRingItem(i : 0..RING_SIZE-1);
begin
  for j : 0..RING_SIZE-2 do
    if j >= i & j + 1 < ring.count then
      ring.item[j] := ring.item[j + 1];
    endif;
  endfor;
  ring.count := ring.count - 1;
  undefine ring.item[ring.count];
end;

procedure PopCpuSnoop(c : Cpu);
begin
  for i : 0..CPU_SQ-2 do
    if i + 1 < snoopQ[c].count then
      snoopQ[c].item[i] := snoopQ[c].item[i + 1];
    endif;
  endfor;
  snoopQ[c].count := snoopQ[c].count - 1;
  undefine snoopQ[c].item[snoopQ[c].count];
end;

procedure PopHome();
begin
  for i : 0..HOME_SQ-2 do
    if i + 1 < homeQ.count then
      homeQ.item[i] := homeQ.item[i + 1];
    endif;
  endfor;
  homeQ.count := homeQ.count - 1;
  undefine homeQ.item[homeQ.count];
end;

procedure FreeEntry(t : Tag);
begin
  undefine entry[t];
  entry[t].state := E_FREE;
end;

function FreeTrackers(c : Cpu) : 0..LINES;
var n : 0..LINES;
begin
  n := 0;
  for l : Line do
    if tracker[c][l] = T_FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- a store leaves every other copy of the line stale
procedure Store(c : Cpu; l : Line);
begin
  memoryCurrent[l] := false;
  for d : Cpu do
    if d != c & cache[d][l].state != CS_I then
      cache[d][l].current := false;
    endif;
    if toCpu[d][l].valid then
      toCpu[d][l].current := false;
    endif;
    if toHome[d][l].valid then
      toHome[d][l].current := false;
    endif;
  endfor;
end;

function Affordable() : boolean;
begin
  return BUDGET = 0 | spent < BUDGET;
end;

procedure Spend();
begin
  if BUDGET > 0 then
    spent := spent + 1;
  endif;
end;

-- the agent holds one request credit, granted under the rule for credits
function CreditFree(c : Cpu) : boolean;
begin
  return requestQ[c].count < RQ_SIZE & FreeTrackers(c) > 0;
end;

function LineBusy(l : Line) : boolean;
begin
  return exists t : Tag do
    IsRead(t) & entry[t].state != E_FREE & entry[t].state != E_STORED
    & entry[t].line = l
  endexists;
end;

-- an item may act at its position once every older item has moved past it
function AheadClear(i : 0..RING_SIZE-1) : boolean;
begin
  return forall j : 0..RING_SIZE-1 do
    j >= i | ring.item[j].pos > ring.item[i].pos
  endforall;
end;

function AllAnswered(t : Tag) : boolean;
begin
  return forall s : StopId do !entry[t].waiting[s] endforall;
end;

-- a request crosses the snoop ring to the OP without meeting anything, so
-- sending and arrival are one step
procedure OpTakesRequest(c : Cpu; o : Op; l : Line);
var t : Tag;
begin
  if o = WB then
    t := CPUS + c;
    assert entry[t].state = E_FREE "writeback without a credit";
    PushTag(wbOrder, t);
  else
    t := c;
    assert entry[t].state = E_FREE "read without a credit";
    PushTag(readOrder, t);
  endif;
  undefine entry[t];
  entry[t].state := E_STORED;
  entry[t].line := l;
  entry[t].op := o;
  if o != WB then
    entry[t].retries := 0;
    entry[t].reissues := 0;
    entry[t].acked := false;
    entry[t].owed := 0;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Ordering point: issue priority
-- ----------------------------------------------------------------------------

-- 0 writeback, 1 released read, 2 retried read, 3 stored read, 4 none
function IssueClass(t : Tag) : 0..4;
begin
  switch entry[t].state
  case E_STORED:
    if !IsRead(t) then
      if wbOrder.item[0] != t then
        return 4;
      endif;
      if !WB_PASSES_PARK & exists u : Tag do
           IsRead(u) & entry[u].state = E_PARKED & entry[u].line = entry[t].line
         endexists then
        return 4;
      endif;
      return 0;
    endif;
    if BUSY_LINES & LineBusy(entry[t].line) then
      return 4;
    endif;
    for i : 0..2*CPUS-1 do
      if i < readOrder.count then
        if readOrder.item[i] = t then
          return 3;
        endif;
        if entry[readOrder.item[i]].state = E_STORED
           & !(BUSY_LINES & LineBusy(entry[readOrder.item[i]].line)) then
          return 4;
        endif;
      endif;
    endfor;
    return 4;
  case E_RELEASED:
    return 1;
  case E_DUE:
    return 2;
  else
    return 4;
  endswitch;
end;

function BestIssue(t : Tag) : boolean;
var c : 0..4;
begin
  c := IssueClass(t);
  return c < 4 & forall u : Tag do IssueClass(u) >= c endforall;
end;

procedure Decide(t : Tag);
begin
  if !IsRead(t) then
    entry[t].state := E_CR_READY;
    PushTag(crQueue, t);
  elsif entry[t].gotRetry then
    assert !entry[t].acked & !entry[t].gotFwd "retried read already served";
    if RETRY_FREES_CR then
      snpCredit[CPUS] := snpCredit[CPUS] + 1;
    endif;
    if REISSUE_BEHIND & entry[t].wbAfter then
      cover "retried read reissued behind a writeback" true;
      entry[t].state := E_DUE;
    else
      entry[t].retries := entry[t].retries + 1;
      if entry[t].retries < MAX_RETRY then
        entry[t].state := E_DUE;
      else
        cover "read parked" true;
        entry[t].state := E_PARKED;
      endif;
    endif;
  else
    entry[t].state := E_CR_READY;
    PushTag(crQueue, t);
  endif;
end;

-- snoops complete in issue order, so CRs leave in issue order
procedure Complete();
var more : boolean;
    t    : Tag;
begin
  if CR_IN_ORDER then
    more := true;
    while more do
      more := false;
      if issueOrder.count > 0 then
        t := issueOrder.item[0];
        if entry[t].back & AllAnswered(t) then
          RemoveTag(issueOrder, t);
          Decide(t);
          more := true;
        endif;
      endif;
    endwhile;
  else
    for u : Tag do
      if entry[u].state = E_ISSUED then
        if entry[u].back & AllAnswered(u) then
          RemoveTag(issueOrder, u);
          Decide(u);
        endif;
      endif;
    endfor;
  endif;
end;

procedure RecordAnswer(t : Tag; s : StopId; a : Answer);
begin
  assert entry[t].state = E_ISSUED "answer for a snoop that is not out";
  assert entry[t].waiting[s] "second answer from one stop";
  entry[t].waiting[s] := false;
  switch a
  case A_RETRY:
    entry[t].gotRetry := true;
  case A_FWD:
    entry[t].gotFwd := true;
  else
  endswitch;
  Complete();
end;

function Quiet() : boolean;
begin
  return ring.count = 0 & homeQ.count = 0
    & forall c : Cpu do
        !compAck[c] & requestQ[c].count = 0
        & entry[c].state = E_FREE & entry[CPUS + c].state = E_FREE
        & forall l : Line do
            cache[c][l].pend = P_NONE & tracker[c][l] = T_FREE
          endforall
      endforall;
end;

-- ----------------------------------------------------------------------------
-- Agents
-- ----------------------------------------------------------------------------

ruleset c : Cpu; l : Line; o : Op do
  rule "agent sends read"
    o != WB & CreditFree(c) & Affordable()
    & (forall k : Line do cache[c][k].pend = P_NONE endforall)
    & (cache[c][l].state = CS_I | (cache[c][l].state = CS_S & o = RD_UNIQUE))
  ==>
  begin
    Spend();
    PushRequest(requestQ[c], o, l);
    if o = RD_SHARED then
      cache[c][l].pend := P_SHARED;
    else
      cache[c][l].pend := P_UNIQUE;
    endif;
  end;
endruleset;

ruleset c : Cpu; l : Line do
  rule "agent stores"
    cache[c][l].state = CS_M
  ==>
  begin
    Store(c, l);
  end;

  rule "agent drops shared line"
    cache[c][l].state = CS_S
  ==>
  begin
    cache[c][l].state := CS_I;
    undefine cache[c][l].current;
  end;

  -- the eviction, the tracker entry and the marking of queued snoops are one
  -- step, because the tile takes the writeback in the cycle it arrives
  rule "agent writes back"
    cache[c][l].state = CS_M & CreditFree(c) & Affordable()
  ==>
  begin
    Spend();
    assert tracker[c][l] = T_FREE "writeback without a tracker entry";
    tracker[c][l] := T_WAIT;
    assert !toHome[c][l].valid "second writeback data of one line";
    toHome[c][l].valid := true;
    toHome[c][l].current := cache[c][l].current;
    undefine toHome[c][l].fwd;
    cache[c][l].state := CS_I;
    undefine cache[c][l].current;
    if MARK_QUEUED then
      for i : 0..CPU_SQ-1 do
        if i < snoopQ[c].count then
          if snoopQ[c].item[i].line = l then
            snoopQ[c].item[i].marked := true;
          endif;
        endif;
      endfor;
    endif;
  end;

  rule "agent takes data"
    toCpu[c][l].valid
  ==>
  begin
    assert cache[c][l].pend != P_NONE "data without a read";
    assert toCpu[c][l].current "read returned a stale value";
    if cache[c][l].pend = P_UNIQUE | (toCpu[c][l].fwd & FWD_GIVES_LINE) then
      cache[c][l].state := CS_M;
    else
      cache[c][l].state := CS_S;
    endif;
    cache[c][l].current := toCpu[c][l].current;
    cache[c][l].pend := P_NONE;
    undefine toCpu[c][l];
    toCpu[c][l].valid := false;
    assert !compAck[c] "second COMP_ACK in flight";
    compAck[c] := true;
  end;
endruleset;

ruleset c : Cpu do
  rule "agent answers snoop"
    snoopQ[c].count > 0
  ==>
  var s : CpuSnoop;
      a : Answer;
      r : Cpu;
  begin
    s := snoopQ[c].item[0];
    r := Requester(s.tag);
    a := A_INV;
    switch cache[c][s.line].state
    case CS_M:
      cover "line forwarded" true;
      a := A_FWD;
      assert !toCpu[r][s.line].valid "forwarded data meets other data";
      toCpu[r][s.line].valid := true;
      toCpu[r][s.line].current := cache[c][s.line].current;
      toCpu[r][s.line].fwd := true;
      if s.op = RD_SHARED & !FWD_GIVES_LINE then
        cache[c][s.line].state := CS_S;
      else
        cache[c][s.line].state := CS_I;
        undefine cache[c][s.line].current;
      endif;
    case CS_S:
      if s.op = RD_SHARED then
        cover "line shared" true;
        a := A_SHARED;
      else
        cache[c][s.line].state := CS_I;
        undefine cache[c][s.line].current;
      endif;
    else
    endswitch;
    if s.marked then
      cover "queued snoop answered RETRY" true;
      a := A_RETRY;
    endif;
    RecordAnswer(s.tag, c, a);
    PopCpuSnoop(c);
    snpCredit[c] := snpCredit[c] + 1;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Tiles
-- ----------------------------------------------------------------------------

ruleset c : Cpu do
  rule "tile sends read"
    requestQ[c].count > 0 & rdCredit[c] = 1
    & !(tracker[c][requestQ[c].item[0].line] = T_WAIT
        & (READ_BEHIND_WB | wbCredit[c] = 1))
  ==>
  begin
    rdCredit[c] := 0;
    OpTakesRequest(c, requestQ[c].item[0].op, requestQ[c].item[0].line);
    PopRequest(requestQ[c]);
  end;
endruleset;

ruleset c : Cpu; l : Line do
  rule "tile sends writeback"
    tracker[c][l] = T_WAIT
    & (WB_OWN_CREDIT & wbCredit[c] = 1
       | !WB_OWN_CREDIT & rdCredit[c] = 1)
  ==>
  begin
    if WB_OWN_CREDIT then
      wbCredit[c] := 0;
    else
      rdCredit[c] := 0;
    endif;
    tracker[c][l] := T_SENT;
    OpTakesRequest(c, WB, l);
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Snoop ring at the stops
-- ----------------------------------------------------------------------------

ruleset i : 0..RING_SIZE-1 do
  rule "ring item reaches next node"
    i < ring.count & ring.item[i].pos <= CPUS & AheadClear(i)
  ==>
  var m : Item;
      c : Cpu;
      t : Tag;
  begin
    m := ring.item[i];
    t := m.tag;
    if m.pos < CPUS then
      c := m.pos;
      if m.src = c & m.op = WB then
        assert tracker[c][m.line] = T_SENT "own writeback snoop without entry";
        tracker[c][m.line] := T_FREE;
        RecordAnswer(t, c, A_SKIP);
        snpCredit[c] := snpCredit[c] + 1;
      elsif m.src = c | m.retry | m.op = WB then
        RecordAnswer(t, c, A_SKIP);
        snpCredit[c] := snpCredit[c] + 1;
      elsif tracker[c][m.line] != T_FREE then
        cover "snoop hits a tracker entry" true;
        ring.item[i].retry := true;
        RecordAnswer(t, c, A_RETRY);
        snpCredit[c] := snpCredit[c] + 1;
      else
        assert snoopQ[c].count < CPU_SQ "snoop queue overflow";
        snoopQ[c].item[snoopQ[c].count].tag := t;
        snoopQ[c].item[snoopQ[c].count].line := m.line;
        snoopQ[c].item[snoopQ[c].count].op := m.op;
        snoopQ[c].item[snoopQ[c].count].marked := false;
        snoopQ[c].count := snoopQ[c].count + 1;
      endif;
      ring.item[i].pos := m.pos + 1;
    elsif m.kind = K_CR then
      assert homeQ.count < HOME_SQ "home snoop queue overflow";
      homeQ.item[homeQ.count] := m;
      undefine homeQ.item[homeQ.count].pos;
      undefine homeQ.item[homeQ.count].retry;
      homeQ.count := homeQ.count + 1;
      RemoveRingItem(i);
    else
      -- the home agent holds no copy and answers a snoop as it arrives
      if m.retry | m.op = WB then
        RecordAnswer(t, CPUS, A_SKIP);
      else
        RecordAnswer(t, CPUS, A_INV);
      endif;
      snpCredit[CPUS] := snpCredit[CPUS] + 1;
      ring.item[i].pos := m.pos + 1;
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Home agent
-- ----------------------------------------------------------------------------

rule "home agent takes combined response"
  homeQ.count > 0
  & (homeQ.item[0].op != WB
     | toHome[homeQ.item[0].src][homeQ.item[0].line].valid)
==>
var m : Item;
begin
  m := homeQ.item[0];
  if m.op = WB then
    memoryCurrent[m.line] := toHome[m.src][m.line].current;
    undefine toHome[m.src][m.line];
    toHome[m.src][m.line].valid := false;
    assert wbPending[m.line] > 0 "writeback applied twice";
    wbPending[m.line] := wbPending[m.line] - 1;
    for t : Tag do
      if IsRead(t) & entry[t].state != E_FREE then
        if entry[t].line = m.line & entry[t].owed > 0 then
          entry[t].owed := entry[t].owed - 1;
        endif;
      endif;
    endfor;
  elsif !m.fwd then
    assert entry[m.tag].owed = 0 "read served ahead of an earlier writeback";
    assert !toCpu[m.src][m.line].valid "home data meets other data";
    toCpu[m.src][m.line].valid := true;
    toCpu[m.src][m.line].current := memoryCurrent[m.line];
    toCpu[m.src][m.line].fwd := false;
  endif;
  PopHome();
  snpCredit[CPUS] := snpCredit[CPUS] + 1;
end;

-- ----------------------------------------------------------------------------
-- Ordering point
-- ----------------------------------------------------------------------------

ruleset c : Cpu do
  -- forwarded data can reach the requester before its snoop has returned
  rule "op takes COMP_ACK"
    compAck[c]
  ==>
  begin
    assert entry[c].state = E_ISSUED | entry[c].state = E_CR_READY
           | entry[c].state = E_ACK_WAIT "COMP_ACK for no open read";
    compAck[c] := false;
    if entry[c].state = E_ACK_WAIT | !ACK_AFTER_CR then
      RemoveTag(readOrder, c);
      FreeEntry(c);
      rdCredit[c] := 1;
    else
      cover "COMP_ACK ahead of the combined response" true;
      entry[c].acked := true;
    endif;
  end;
endruleset;

ruleset t : Tag do
  rule "op issues snoop"
    BestIssue(t) & ring.count < RING_SIZE
    & (forall c : Cpu do snpCredit[c] > 0 endforall) & snpCredit[CPUS] > 1
  ==>
  begin
    for s : StopId do
      snpCredit[s] := snpCredit[s] - 1;
    endfor;
    snpCredit[CPUS] := snpCredit[CPUS] - 1;

    if entry[t].state != E_STORED then
      assert entry[t].reissues < MAX_REISSUE "read issued more than four times";
      entry[t].reissues := entry[t].reissues + 1;
    endif;

    PushTag(issueOrder, t);
    entry[t].state := E_ISSUED;
    entry[t].back := false;
    entry[t].gotRetry := false;
    entry[t].gotFwd := false;
    for s : StopId do
      entry[t].waiting[s] := true;
    endfor;

    if IsRead(t) then
      entry[t].wbAfter := false;
      entry[t].owed := wbPending[entry[t].line];
      cover "read issued behind an unapplied writeback" entry[t].owed > 0;
    else
      cover "writeback issued while its line is busy" LineBusy(entry[t].line);
      RemoveTag(wbOrder, t);
      wbPending[entry[t].line] := wbPending[entry[t].line] + 1;
      for u : Tag do
        if IsRead(u) & entry[u].state != E_FREE then
          if entry[u].line = entry[t].line then
            if entry[u].state = E_ISSUED then
              entry[u].wbAfter := true;
            elsif entry[u].state = E_PARKED then
              cover "parked read released" true;
              entry[u].state := E_RELEASED;
            endif;
          endif;
        endif;
      endfor;
    endif;

    ring.item[ring.count].kind := K_SNP;
    ring.item[ring.count].tag := t;
    ring.item[ring.count].line := entry[t].line;
    ring.item[ring.count].op := entry[t].op;
    ring.item[ring.count].src := Requester(t);
    ring.item[ring.count].retry := false;
    ring.item[ring.count].pos := 0;
    ring.count := ring.count + 1;
  end;
endruleset;

rule "op sees snoop return"
  ring.count > 0 & ring.item[0].pos = CPUS + 1
==>
var t : Tag;
begin
  t := ring.item[0].tag;
  RemoveRingItem(0);
  entry[t].back := true;
  Complete();
end;

ruleset q : 0..2*CPUS-1 do
rule "op sends combined response"
  q < crQueue.count & (q = 0 | !CR_IN_ORDER) & ring.count < RING_SIZE
==>
var t : Tag;
begin
  t := crQueue.item[q];
  RemoveTag(crQueue, t);
  assert entry[t].state = E_CR_READY "combined response of a freed entry";
  ring.item[ring.count].kind := K_CR;
  ring.item[ring.count].tag := t;
  ring.item[ring.count].line := entry[t].line;
  ring.item[ring.count].op := entry[t].op;
  ring.item[ring.count].src := Requester(t);
  ring.item[ring.count].pos := CPUS;
  if IsRead(t) then
    ring.item[ring.count].fwd := entry[t].gotFwd;
    if entry[t].acked then
      RemoveTag(readOrder, t);
      FreeEntry(t);
      rdCredit[Requester(t)] := 1;
    else
      entry[t].state := E_ACK_WAIT;
    endif;
  else
    ring.item[ring.count].fwd := false;
    FreeEntry(t);
    if WB_OWN_CREDIT then
      wbCredit[Requester(t)] := 1;
    else
      rdCredit[Requester(t)] := 1;
    endif;
  endif;
  ring.count := ring.count + 1;
end;
endruleset;

rule "idle after the budget"
  BUDGET > 0 & spent = BUDGET & Quiet()
==>
begin
  idle := !idle;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for c : Cpu do
    for l : Line do
      cache[c][l].state := CS_I;
      undefine cache[c][l].current;
      cache[c][l].pend := P_NONE;
      tracker[c][l] := T_FREE;
      undefine toCpu[c][l];
      toCpu[c][l].valid := false;
      undefine toHome[c][l];
      toHome[c][l].valid := false;
    endfor;
    undefine requestQ[c];
    requestQ[c].count := 0;
    undefine snoopQ[c];
    snoopQ[c].count := 0;
    rdCredit[c] := 1;
    wbCredit[c] := 1;
    compAck[c] := false;
  endfor;

  undefine ring;
  ring.count := 0;
  for t : Tag do
    FreeEntry(t);
  endfor;
  undefine readOrder;
  readOrder.count := 0;
  undefine wbOrder;
  wbOrder.count := 0;
  undefine crQueue;
  crQueue.count := 0;
  undefine issueOrder;
  issueOrder.count := 0;
  for c : Cpu do
    snpCredit[c] := CPU_SQ;
  endfor;
  snpCredit[CPUS] := HOME_SQ;

  undefine homeQ;
  homeQ.count := 0;
  spent := 0;
  idle := false;
  for l : Line do
    memoryCurrent[l] := true;
    wbPending[l] := 0;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "single writer"
  forall l : Line do
    forall c : Cpu do
      cache[c][l].state = CS_M ->
        forall d : Cpu do d = c | cache[d][l].state = CS_I endforall
    endforall
  endforall;

invariant "cached data is current"
  forall l : Line do
    forall c : Cpu do
      cache[c][l].state != CS_I -> cache[c][l].current
    endforall
  endforall;

invariant "memory is current when no agent owns the line"
  forall l : Line do
    ((forall c : Cpu do cache[c][l].state != CS_M & !toHome[c][l].valid
                        & !toCpu[c][l].valid endforall)
     & wbPending[l] = 0)
    -> memoryCurrent[l]
  endforall;

