-- ============================================================================
-- pipeline.m : cycle model of the stop decision stage and OP
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule switches
-- ----------------------------------------------------------------------------

const
  STOPS      : 3;
  HOME       : 2;
  OP         : 3;
  F_SNP      : 5;
  F_DAT      : 4;
  PHASES     : 20;
  CPU_SQ     : 2;
  HOME_SQ    : 3;
  EJ_DEPTH   : 1;
  DRAIN_WAIT : 4;
  MAX_RETRY  : 3;
  LAP_LIMIT  : 5;

  -- requests and beats the agents may send in one run
  SNP_BUDGET : 3;
  DAT_BUDGET : 0;

  -- stops 0 and 1 stream beats to the home agent without end
  DAT_STREAM : false;

  SWITCHES   : 1;

  -- Each switch is true for the rule that the design uses. make model clears
  -- one at a time in a copy of this file and expects the named error.
  SWITCH_LAPSE   : true;
  RELEASE_MERGED : true;
  BYPASS_ORDER   : true;
  TARGET_HELD    : true;
  EJECT_INSERT   : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Cpu      : 0..1;
  StopId   : 0..STOPS-1;
  Node     : 0..STOPS;
  SnpFrame : 0..F_SNP-1;
  DatFrame : 0..F_DAT-1;
  Phase    : 0..PHASES-1;
  Tag      : 0..3;
  Version  : 0..1;

  Op         : enum { RD_SHARED, RD_UNIQUE, WB };
  SlotKind   : enum { S_EMPTY, S_REQ, S_SNP, S_CR };
  CacheState : enum { CS_I, CS_S, CS_M };
  TrackState : enum { T_FREE, T_WAIT, T_SENT };
  EntryState : enum { E_FREE, E_STORED, E_ISSUED, E_DUE, E_PARKED,
                      E_RELEASED, E_CR_READY, E_ACK_WAIT };
  Answer     : enum { A_SKIP, A_RETRY, A_INV, A_SHARED, A_FWD };

  SnpSlot : record
    kind  : SlotKind;
    sw    : boolean;
    src   : Cpu;
    op    : Op;
    tag   : Tag;
    retry : boolean;
    fwd   : boolean;
  end;

  DatSlot : record
    full : boolean;
    sw   : boolean;
    dest : StopId;
    laps : 0..LAP_LIMIT;
    ver  : Version;
  end;

  Agent : record
    state   : CacheState;
    pend    : boolean;
    pendOp  : Op;
    queued  : boolean;
    dataIn  : boolean;
    fwdIn   : boolean;
    tracker : TrackState;
    rdCred  : 0..1;
    wbCred  : 0..1;
    sqTag   : array [0..CPU_SQ-1] of Tag;
    sqMark  : array [0..CPU_SQ-1] of boolean;
    sqCount : 0..CPU_SQ;
  end;

  Entry : record
    state    : EntryState;
    op       : Op;
    waiting  : array [StopId] of boolean;
    back     : boolean;
    gotRetry : boolean;
    gotFwd   : boolean;
    retries  : 0..MAX_RETRY;
    wbAfter  : boolean;
    acked    : boolean;
  end;

  TagFifo : record
    item  : array [0..3] of Tag;
    count : 0..4;
  end;

  TagFlags : array [Tag] of boolean;

  HomeItem : record
    tag : Tag;
    fwd : boolean;
  end;

  HomeFifo : record
    item  : array [0..HOME_SQ-1] of HomeItem;
    count : 0..HOME_SQ;
  end;

  BeatStop : record
    inject   : boolean;
    injDest  : StopId;
    ejCount  : 0..EJ_DEPTH;
    wait     : 0..DRAIN_WAIT;
    recorded : array [DatFrame] of boolean;
    served   : DatFrame;
    target   : DatFrame;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  phase      : Phase;
  snp        : array [SnpFrame] of SnpSlot;
  dat        : array [DatFrame] of DatSlot;

  -- active table version of each node, and switch requests at the OP
  snpVer     : array [Node] of Version;
  datVer     : array [StopId] of Version;
  snpSwitch  : boolean;
  datSwitch  : boolean;
  switchLeft : 0..SWITCHES;

  agent      : array [Cpu] of Agent;
  homeQ      : HomeFifo;
  beat       : array [StopId] of BeatStop;

  entry      : array [Tag] of Entry;
  readOrder  : TagFifo;
  wbOrder    : TagFifo;
  crQueue    : TagFifo;
  issueOrder : TagFifo;
  snpCredit  : array [StopId] of 0..HOME_SQ;

  snpLeft    : 0..SNP_BUDGET;
  datLeft    : 0..DAT_BUDGET;

-- ----------------------------------------------------------------------------
-- Reservation tables
-- ----------------------------------------------------------------------------

-- version 0 is the reset table, version 1 moves every stop frame
function SnpOwner(v : Version; f : SnpFrame) : Node;
begin
  if v = 0 then
    if f < STOPS then
      return f;
    endif;
    return OP;
  endif;
  switch f
  case 0:
    return HOME;
  case 1:
    return OP;
  case 2:
    return 0;
  case 3:
    return OP;
  else
    return 1;
  endswitch;
end;

function DatOwner(v : Version; f : DatFrame) : StopId;
begin
  if v = 0 then
    return f % STOPS;
  endif;
  switch f
  case 0:
    return 2;
  case 1:
    return 0;
  else
    return 1;
  endswitch;
end;

-- nodes passed from n to d, counting d, with n itself a whole revolution
function SnpDistance(n : Node; d : Node) : 1..STOPS+1;
begin
  return ((d + STOPS + STOPS + 1 - n) % (STOPS + 1)) + 1;
end;

function DatDistance(n : StopId; d : StopId) : 1..STOPS;
begin
  return ((d + STOPS + STOPS - 1 - n) % STOPS) + 1;
end;

function SnpMayInsert(n : Node; d : Node; f : SnpFrame) : boolean;
begin
  return SnpDistance(n, d) <= SnpDistance(n, SnpOwner(snpVer[n], f));
end;

function DatMayInsert(n : StopId; d : StopId; f : DatFrame) : boolean;
begin
  return DatDistance(n, d) <= DatDistance(n, DatOwner(datVer[n], f));
end;

function SnpFrameAt(n : Node) : SnpFrame;
begin
  return (phase + PHASES - n) % F_SNP;
end;

function DatFrameAt(s : StopId) : DatFrame;
begin
  return (phase + PHASES - s) % F_DAT;
end;

function SnpDest(m : SnpSlot) : Node;
begin
  if m.kind = S_CR then
    return HOME;
  endif;
  return OP;
end;

-- an owned slot reaches its owner empty or with a message for the owner
procedure CheckSnpOwner(n : Node; f : SnpFrame);
begin
  if SnpOwner(snpVer[n], f) = n & snp[f].kind != S_EMPTY then
    assert SnpDest(snp[f]) = n "snoop-ring slot reaches its owner taken";
  endif;
end;

procedure CheckDatOwner(s : StopId; f : DatFrame);
begin
  if DatOwner(datVer[s], f) = s & dat[f].full then
    if dat[f].dest != s & dat[f].laps = 0
       & !(SWITCH_LAPSE & dat[f].ver != datVer[s]) then
      error "data-ring slot reaches its owner taken";
    endif;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Queues
-- ----------------------------------------------------------------------------

procedure PushTag(var q : TagFifo; t : Tag);
begin
  assert q.count < 4 "tag FIFO overflow";
  q.item[q.count] := t;
  q.count := q.count + 1;
end;

procedure RemoveTag(var q : TagFifo; t : Tag);
var found : boolean;
begin
  found := false;
  for i : 0..3 do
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

procedure ClearSnpSlot(f : SnpFrame);
var sw : boolean;
begin
  sw := snp[f].sw;
  undefine snp[f];
  snp[f].kind := S_EMPTY;
  snp[f].sw := sw;
end;

procedure ClearDatSlot(f : DatFrame);
var sw : boolean;
begin
  sw := dat[f].sw;
  undefine dat[f];
  dat[f].full := false;
  dat[f].sw := sw;
end;

function IsRead(t : Tag) : boolean;
begin
  return t < 2;
end;

function Requester(t : Tag) : Cpu;
begin
  return t % 2;
end;

function FreeEntry() : Entry;
var e : Entry;
begin
  undefine e;
  e.state := E_FREE;
  return e;
end;

function LineBusy() : boolean;
begin
  return exists t : Tag do
    IsRead(t) & entry[t].state != E_FREE & entry[t].state != E_STORED
  endexists;
end;

function AllAnswered(t : Tag) : boolean;
begin
  return forall s : StopId do !entry[t].waiting[s] endforall;
end;

procedure RecordAnswer(t : Tag; s : StopId; a : Answer);
begin
  assert entry[t].state = E_ISSUED "answer for a snoop that is not out";
  assert entry[t].waiting[s] "second answer from one stop";
  entry[t].waiting[s] := false;
  if a = A_RETRY then
    entry[t].gotRetry := true;
  elsif a = A_FWD then
    entry[t].gotFwd := true;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Ordering point
-- ----------------------------------------------------------------------------

procedure Decide(t : Tag);
begin
  if !IsRead(t) | !entry[t].gotRetry then
    entry[t].state := E_CR_READY;
    PushTag(crQueue, t);
  else
    assert !entry[t].acked & !entry[t].gotFwd "retried read already served";
    snpCredit[HOME] := snpCredit[HOME] + 1;
    if entry[t].wbAfter then
      cover "snoop ring: retried read reissued behind a writeback" true;
      entry[t].state := E_DUE;
    else
      entry[t].retries := entry[t].retries + 1;
      if entry[t].retries < MAX_RETRY then
        entry[t].state := E_DUE;
      else
        cover "snoop ring: read parked" true;
        entry[t].state := E_PARKED;
      endif;
    endif;
  endif;
end;

-- 0 writeback, 1 released read, 2 retried read, 3 stored read, 4 none
function IssueClass(t : Tag) : 0..4;
begin
  switch entry[t].state
  case E_STORED:
    if !IsRead(t) then
      if wbOrder.item[0] = t then
        return 0;
      endif;
      return 4;
    endif;
    if LineBusy() | readOrder.item[0] != t then
      return 4;
    endif;
    return 3;
  case E_RELEASED:
    return 1;
  case E_DUE:
    return 2;
  else
    return 4;
  endswitch;
end;

function IssueCandidate() : 0..4;
var best : 0..4;
    pick : 0..4;
begin
  best := 4;
  pick := 4;
  for t : Tag do
    if IssueClass(t) < best then
      best := IssueClass(t);
      pick := t;
    endif;
  endfor;
  return pick;
end;

procedure IssueSnoop(t : Tag; f : SnpFrame; parkedBefore : TagFlags);
begin
  for s : StopId do
    snpCredit[s] := snpCredit[s] - 1;
  endfor;
  snpCredit[HOME] := snpCredit[HOME] - 1;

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
  else
    RemoveTag(wbOrder, t);
    for u : Tag do
      if IsRead(u) then
        if entry[u].state = E_ISSUED then
          entry[u].wbAfter := true;
        endif;
        -- a read that parked earlier in this cycle must see this writeback
        if entry[u].state = E_PARKED & (RELEASE_MERGED | parkedBefore[u]) then
          cover "snoop ring: parked read released" true;
          entry[u].state := E_RELEASED;
        endif;
      endif;
    endfor;
  endif;

  snp[f].kind := S_SNP;
  snp[f].src := Requester(t);
  snp[f].op := entry[t].op;
  snp[f].tag := t;
  snp[f].retry := false;
end;

procedure OpCycle();
var f : SnpFrame;
    t : Tag;
    c : 0..4;
    parkedBefore : TagFlags;
    ejected : boolean;
    more : boolean;
begin
  f := SnpFrameAt(OP);
  for u : Tag do
    parkedBefore[u] := entry[u].state = E_PARKED;
  endfor;

  -- table switch mark
  if snp[f].sw then
    snp[f].sw := false;
  elsif snpSwitch & f = 0 then
    snp[f].sw := true;
    snpSwitch := false;
    snpVer[OP] := 1 - snpVer[OP];
  endif;
  CheckSnpOwner(OP, f);

  -- eject requests and returning snoops
  ejected := false;
  if snp[f].kind = S_REQ then
    if snp[f].op = WB then
      t := 2 + snp[f].src;
      assert entry[t].state = E_FREE "writeback without a credit";
      PushTag(wbOrder, t);
    else
      t := snp[f].src;
      assert entry[t].state = E_FREE "read without a credit";
      PushTag(readOrder, t);
      entry[t].retries := 0;
      entry[t].acked := false;
    endif;
    entry[t].state := E_STORED;
    entry[t].op := snp[f].op;
    ClearSnpSlot(f);
    ejected := true;
  elsif snp[f].kind = S_SNP then
    entry[snp[f].tag].back := true;
    ClearSnpSlot(f);
    ejected := true;
  endif;

  -- snoops complete in issue order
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

  -- insert a combined response, else a snoop
  if snp[f].kind = S_EMPTY then
    if crQueue.count > 0 & SnpMayInsert(OP, HOME, f) then
      t := crQueue.item[0];
      RemoveTag(crQueue, t);
      snp[f].kind := S_CR;
      snp[f].tag := t;
      snp[f].src := Requester(t);
      snp[f].op := entry[t].op;
      snp[f].fwd := entry[t].gotFwd;
      if !IsRead(t) then
        entry[t] := FreeEntry();
        agent[Requester(t)].wbCred := 1;
      elsif entry[t].acked then
        RemoveTag(readOrder, t);
        entry[t] := FreeEntry();
        agent[t].rdCred := 1;
      else
        entry[t].state := E_ACK_WAIT;
      endif;
    elsif SnpMayInsert(OP, OP, f)
          & (forall s : StopId do snpCredit[s] > 0 endforall)
          & snpCredit[HOME] > 1 then
      c := IssueCandidate();
      if c < 4 then
        if ejected then
          cover "snoop ring: OP ejects and issues in one cycle" true;
        endif;
        IssueSnoop(c, f, parkedBefore);
      endif;
    endif;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Stops on the snoop ring
-- ----------------------------------------------------------------------------

procedure StopSnoop(s : StopId);
var f : SnpFrame;
    t : Tag;
    a : Agent;
begin
  f := SnpFrameAt(s);
  if snp[f].sw then
    cover "snoop ring: table switch passes a stop" true;
    snpVer[s] := 1 - snpVer[s];
  endif;
  CheckSnpOwner(s, f);

  switch snp[f].kind
  case S_SNP:
    t := snp[f].tag;
    if s = HOME then
      -- the home agent holds no copy and answers a snoop as it arrives
      if snp[f].retry | snp[f].op = WB then
        RecordAnswer(t, s, A_SKIP);
      else
        RecordAnswer(t, s, A_INV);
      endif;
    elsif snp[f].src = s & snp[f].op = WB then
      assert agent[s].tracker = T_SENT "own writeback snoop without entry";
      agent[s].tracker := T_FREE;
      RecordAnswer(t, s, A_SKIP);
    elsif snp[f].src = s | snp[f].retry | snp[f].op = WB then
      RecordAnswer(t, s, A_SKIP);
    elsif agent[s].tracker != T_FREE then
      cover "snoop ring: snoop hits a tracker entry" true;
      snp[f].retry := true;
      RecordAnswer(t, s, A_RETRY);
    else
      assert agent[s].sqCount < CPU_SQ "snoop queue overflow";
      agent[s].sqTag[agent[s].sqCount] := t;
      agent[s].sqMark[agent[s].sqCount] := false;
      agent[s].sqCount := agent[s].sqCount + 1;
      return;
    endif;
    snpCredit[s] := snpCredit[s] + 1;

  case S_CR:
    if s = HOME then
      assert homeQ.count < HOME_SQ "home snoop queue overflow";
      homeQ.item[homeQ.count].tag := snp[f].tag;
      homeQ.item[homeQ.count].fwd := snp[f].fwd;
      homeQ.count := homeQ.count + 1;
      ClearSnpSlot(f);
    endif;

  case S_EMPTY:
    if s != HOME then
      a := agent[s];
      if a.tracker = T_WAIT & a.wbCred = 1 & SnpMayInsert(s, OP, f) then
        snp[f].kind := S_REQ;
        snp[f].src := s;
        snp[f].op := WB;
        agent[s].tracker := T_SENT;
        agent[s].wbCred := 0;
      elsif a.queued & a.rdCred = 1 & a.tracker != T_WAIT
            & SnpMayInsert(s, OP, f) then
        snp[f].kind := S_REQ;
        snp[f].src := s;
        snp[f].op := a.pendOp;
        agent[s].queued := false;
        agent[s].rdCred := 0;
      endif;
    endif;

  else
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- Stops on the data ring
-- ----------------------------------------------------------------------------

-- next recorded frame in ascending order after the last one served
function NextRecorded(s : StopId) : DatFrame;
var f : DatFrame;
begin
  for k : 1..F_DAT do
    f := (beat[s].served + k) % F_DAT;
    if beat[s].recorded[f] then
      return f;
    endif;
  endfor;
  error "no recorded frame";
  return 0;
end;

function AnyRecorded(s : StopId) : boolean;
begin
  return exists f : DatFrame do beat[s].recorded[f] endexists;
end;

procedure StopData(s : StopId);
var f : DatFrame;
    ejected : boolean;
    take : boolean;
begin
  f := DatFrameAt(s);
  if dat[f].sw then
    cover "data ring: table switch passes a stop" true;
    datVer[s] := 1 - datVer[s];
  endif;
  CheckDatOwner(s, f);

  ejected := false;
  if dat[f].full & dat[f].dest = s then
    if BYPASS_ORDER & AnyRecorded(s) then
      if TARGET_HELD then
        take := beat[s].target = f & beat[s].ejCount < EJ_DEPTH;
      else
        take := NextRecorded(s) = f & beat[s].ejCount < EJ_DEPTH;
      endif;
    else
      take := beat[s].ejCount < EJ_DEPTH;
    endif;
    if take then
      if beat[s].recorded[f] then
        cover "data ring: bypassed beat ejected" true;
        beat[s].recorded[f] := false;
        beat[s].served := f;
        if AnyRecorded(s) then
          beat[s].target := NextRecorded(s);
        else
          undefine beat[s].target;
        endif;
      endif;
      beat[s].ejCount := beat[s].ejCount + 1;
      ClearDatSlot(f);
      ejected := true;
    else
      cover "data ring: beat bypassed" true;
      assert dat[f].laps < LAP_LIMIT "beat bypassed more than LAP_LIMIT times";
      dat[f].laps := dat[f].laps + 1;
      if !AnyRecorded(s) then
        beat[s].target := f;
      endif;
      beat[s].recorded[f] := true;
    endif;
  endif;

  if !dat[f].full & beat[s].inject & (EJECT_INSERT | !ejected) then
    if DatMayInsert(s, beat[s].injDest, f) then
      if ejected then
        cover "data ring: stop ejects and inserts in one cycle" true;
      endif;
      dat[f].full := true;
      dat[f].dest := beat[s].injDest;
      dat[f].laps := 0;
      dat[f].ver := datVer[s];
      beat[s].inject := false;
      undefine beat[s].injDest;
    endif;
  endif;

  -- every hop can carry a beat in every cycle
  if DatOwner(datVer[s], f) = s & beat[s].inject then
    assert dat[f].full "owned slot leaves its owner empty while a beat waits";
  endif;
end;

procedure OpData();
var f : DatFrame;
begin
  f := (phase + PHASES - STOPS) % F_DAT;
  if dat[f].sw then
    dat[f].sw := false;
  elsif datSwitch & f = 0 then
    dat[f].sw := true;
    datSwitch := false;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

-- The OP acts first, so a stop's answers and credits reach it a cycle later,
-- as over the pipelined op wires.
rule "clock"
  forall s : StopId do beat[s].ejCount = 0 | beat[s].wait < DRAIN_WAIT endforall
==>
begin
  OpCycle();
  for s : StopId do
    StopSnoop(s);
  endfor;
  OpData();
  for s : StopId do
    StopData(s);
    if beat[s].ejCount > 0 then
      beat[s].wait := beat[s].wait + 1;
    endif;
  endfor;
  phase := (phase + 1) % PHASES;
end;

-- ----------------------------------------------------------------------------
-- Agents and host
-- ----------------------------------------------------------------------------

ruleset c : Cpu; o : Op do
  rule "agent sends read"
    o != WB & snpLeft > 0 & !agent[c].pend & !agent[c].queued
    & (agent[c].state = CS_I | (agent[c].state = CS_S & o = RD_UNIQUE))
  ==>
  begin
    snpLeft := snpLeft - 1;
    agent[c].pend := true;
    agent[c].pendOp := o;
    agent[c].queued := true;
  end;
endruleset;

ruleset c : Cpu do
  rule "agent writes back"
    agent[c].state = CS_M & snpLeft > 0 & agent[c].tracker = T_FREE
  ==>
  begin
    snpLeft := snpLeft - 1;
    agent[c].state := CS_I;
    agent[c].tracker := T_WAIT;
    for i : 0..CPU_SQ-1 do
      if i < agent[c].sqCount then
        agent[c].sqMark[i] := true;
      endif;
    endfor;
  end;

  rule "agent drops shared line"
    agent[c].state = CS_S
  ==>
  begin
    agent[c].state := CS_I;
  end;

  rule "agent answers snoop"
    agent[c].sqCount > 0
  ==>
  var t : Tag;
      a : Answer;
  begin
    t := agent[c].sqTag[0];
    a := A_INV;
    switch agent[c].state
    case CS_M:
      a := A_FWD;
      assert !agent[Requester(t)].dataIn "forwarded data meets other data";
      agent[Requester(t)].dataIn := true;
      agent[Requester(t)].fwdIn := true;
      agent[c].state := CS_I;
    case CS_S:
      if entry[t].op = RD_SHARED then
        a := A_SHARED;
      else
        agent[c].state := CS_I;
      endif;
    else
    endswitch;
    if agent[c].sqMark[0] then
      a := A_RETRY;
    endif;
    RecordAnswer(t, c, a);
    snpCredit[c] := snpCredit[c] + 1;
    if agent[c].sqCount = 2 then
      agent[c].sqTag[0] := agent[c].sqTag[1];
      agent[c].sqMark[0] := agent[c].sqMark[1];
    endif;
    agent[c].sqCount := agent[c].sqCount - 1;
    undefine agent[c].sqTag[agent[c].sqCount];
    undefine agent[c].sqMark[agent[c].sqCount];
  end;

  rule "agent takes data"
    agent[c].dataIn
  ==>
  begin
    assert agent[c].pend "data without a read";
    if agent[c].pendOp = RD_UNIQUE | agent[c].fwdIn then
      agent[c].state := CS_M;
    else
      agent[c].state := CS_S;
    endif;
    agent[c].pend := false;
    undefine agent[c].pendOp;
    agent[c].dataIn := false;
    agent[c].fwdIn := false;

    -- COMP_ACK
    assert entry[c].state = E_ISSUED | entry[c].state = E_CR_READY
           | entry[c].state = E_ACK_WAIT "COMP_ACK for no open read";
    if entry[c].state = E_ACK_WAIT then
      RemoveTag(readOrder, c);
      entry[c] := FreeEntry();
      agent[c].rdCred := 1;
    else
      entry[c].acked := true;
    endif;
  end;
endruleset;

rule "home agent takes combined response"
  homeQ.count > 0
==>
var t : Tag;
begin
  t := homeQ.item[0].tag;
  if IsRead(t) & !homeQ.item[0].fwd then
    assert !agent[t].dataIn "home data meets other data";
    agent[t].dataIn := true;
  endif;
  for i : 0..HOME_SQ-2 do
    if i + 1 < homeQ.count then
      homeQ.item[i] := homeQ.item[i + 1];
    endif;
  endfor;
  homeQ.count := homeQ.count - 1;
  undefine homeQ.item[homeQ.count];
  snpCredit[HOME] := snpCredit[HOME] + 1;
end;

ruleset s : StopId; d : StopId do
  rule "agent queues beat"
    !beat[s].inject
    & (DAT_STREAM & s != HOME & d = HOME | !DAT_STREAM & datLeft > 0)
  ==>
  begin
    if !DAT_STREAM then
      datLeft := datLeft - 1;
    endif;
    beat[s].inject := true;
    beat[s].injDest := d;
  end;
endruleset;

ruleset s : StopId do
  rule "agent takes beat"
    beat[s].ejCount > 0
  ==>
  begin
    beat[s].ejCount := beat[s].ejCount - 1;
    beat[s].wait := 0;
  end;
endruleset;

rule "host writes TABLE_SWITCH"
  switchLeft > 0 & !snpSwitch & !datSwitch
  & (forall f : SnpFrame do !snp[f].sw endforall)
  & (forall f : DatFrame do !dat[f].sw endforall)
==>
begin
  switchLeft := switchLeft - 1;
  snpSwitch := true;
  datSwitch := true;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  phase := 0;
  for f : SnpFrame do
    undefine snp[f];
    snp[f].kind := S_EMPTY;
    snp[f].sw := false;
  endfor;
  for f : DatFrame do
    undefine dat[f];
    dat[f].full := false;
    dat[f].sw := false;
  endfor;
  for n : Node do
    snpVer[n] := 0;
  endfor;
  for s : StopId do
    datVer[s] := 0;
  endfor;
  snpSwitch := false;
  datSwitch := false;
  switchLeft := SWITCHES;

  for c : Cpu do
    undefine agent[c];
    agent[c].state := CS_I;
    agent[c].pend := false;
    agent[c].queued := false;
    agent[c].dataIn := false;
    agent[c].fwdIn := false;
    agent[c].tracker := T_FREE;
    agent[c].rdCred := 1;
    agent[c].wbCred := 1;
    agent[c].sqCount := 0;
  endfor;
  undefine homeQ;
  homeQ.count := 0;

  for s : StopId do
    undefine beat[s];
    beat[s].inject := false;
    beat[s].ejCount := 0;
    beat[s].wait := 0;
    for f : DatFrame do
      beat[s].recorded[f] := false;
    endfor;
    beat[s].served := F_DAT - 1;
  endfor;

  for t : Tag do
    entry[t] := FreeEntry();
  endfor;
  undefine readOrder;
  readOrder.count := 0;
  undefine wbOrder;
  wbOrder.count := 0;
  undefine crQueue;
  crQueue.count := 0;
  undefine issueOrder;
  issueOrder.count := 0;
  for s : StopId do
    snpCredit[s] := CPU_SQ;
  endfor;
  snpCredit[HOME] := HOME_SQ;

  snpLeft := SNP_BUDGET;
  datLeft := DAT_BUDGET;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "single writer"
  agent[0].state = CS_M -> agent[1].state = CS_I;

invariant "single writer"
  agent[1].state = CS_M -> agent[0].state = CS_I;

liveness "traffic drains"
  (forall c : Cpu do
       !agent[c].pend & !agent[c].queued & agent[c].tracker = T_FREE
       & agent[c].sqCount = 0
     endforall)
  & (forall t : Tag do entry[t].state = E_FREE endforall)
  & (forall f : SnpFrame do snp[f].kind = S_EMPTY endforall)
  & (forall f : DatFrame do !dat[f].full endforall)
  & (forall s : StopId do !beat[s].inject & beat[s].ejCount = 0 endforall)
  & homeQ.count = 0;
