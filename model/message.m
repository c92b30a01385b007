-- SIZES AND SWITCHES

const
  UPDATE_DEPTH: 1;          -- L1 update buffer, not yet accepted
  SNOOP_DEPTH: 1;           -- snoop input queue
  RESPONSE_DEPTH: 2;        -- response order, recalls and snoop responses
  ACCESSES: 1;              -- reads and writes in one transaction
  LINES_HELD: 2;            -- lines an L1 holds or owes an update for
  TRANSACTIONAL_CORES: 1;   -- core 1 only reads and writes plainly
  OTHER_AGENT: false;       -- snoops for agents outside the cluster

  -- The L1 raises tx_commit only with no update left unsent. Cleared, a commit
  -- overtakes the TXWR or EVICT that would have aborted it.
  DRAIN_BEFORE_COMMIT: true;

  -- The home keeps a line's request open until the granted core's FILL or EVICT
  -- is accepted. Cleared, a snoop misses a copy whose FILL is still on the way.
  HOME_WAITS_FOR_FILL: true;

  -- The L1 replaces no write-set line while its commit waits. Cleared, the EVICT
  -- is taken after the commit and the lost write commits.
  PIN_WRITE_SET: true;

  -- Set, a FILL passes over a victim with a pending bit and waits when both ways
  -- have one. That deadlocks, so it stays cleared.
  KEEP_PENDING: false;

  -- Set, the L1 acknowledges a READ with ACK. Cleared, it sends FILL, and a way
  -- dropped as a pending-only victim comes back present.
  ACK_NO_ALLOCATE: true;

-- TYPES

type
  Core: 0..1;               -- one thread per core, thread t belongs to core t
  Line: scalarset(3);       -- every line maps to the one set
  Way: 0..1;
  Lookup: 0..2;             -- 2 is a miss

  CoreMask: array [Core] of boolean;
  LineMask: array [Line] of boolean;

  UpdateOp: enum { FILL, TXRD, TXWR, EVICT, ACK };
  SnoopOp: enum { READ, INVAL };
  CopyState: enum { INVALID, SHARED, MODIFIED };

  Entry: record
    tag: Line;
    P: CoreMask;
    Q: CoreMask;
    R: CoreMask;
    W: CoreMask;
  end;

  Snoop: record
    op: SnoopOp;
    line: Line;
    byCore: boolean;        -- the home acts for a core of this cluster
    core: Core;
  end;

  Response: record
    recall: boolean;
    op: SnoopOp;
    line: Line;
    presence: CoreMask;
    byCore: boolean;
    core: Core;
  end;

  Update: record
    op: UpdateOp;
    line: Line;
  end;

  Cache: record
    copy: array [Line] of CopyState;
    fillMark: LineMask;     -- FILL owed, kept in the tag
    ackMark: LineMask;      -- the mark owes ACK, not FILL
    evictMark: LineMask;    -- EVICT owed, kept in the tag
    buffer: array [0..UPDATE_DEPTH - 1] of Update;
    count: 0..UPDATE_DEPTH;
    asking: boolean;        -- a request to the home is open
    asked: Line;
    granted: boolean;
  end;

  Thread: record
    open: boolean;          -- as the core sees it
    commitRaised: boolean;  -- tx_commit sampled, not yet taken effect
    accesses: 0..ACCESSES;
    readLines: LineMask;    -- what the thread really read and wrote
    writtenLines: LineMask;
    lostWrite: boolean;
    staleRead: boolean;
  end;

-- STATE

var
  way: array [Way] of Entry;
  replace: Way;
  active: CoreMask;
  signature: array [Core] of LineMask;

  snoops: array [0..SNOOP_DEPTH - 1] of Snoop;
  snoopCount: 0..SNOOP_DEPTH;
  responses: array [0..RESPONSE_DEPTH - 1] of Response;
  responseCount: 0..RESPONSE_DEPTH;
  busy: boolean;            -- the home has a request open

  cache: array [Core] of Cache;
  thread: array [Core] of Thread;

-- SLICE

function Find(x: Line): Lookup;
begin
  for w: Way do
    if !isundefined(way[w].tag) then
      if way[w].tag = x then
        return w;
      endif;
    endif;
  endfor;
  return 2;
end;

function AnyCore(mask: CoreMask): boolean;
begin
  return exists c: Core do mask[c] endexists;
end;

procedure ClearThread(t: Core);
begin
  thread[t].open := false;
  for x: Line do
    thread[t].readLines[x] := false;
    thread[t].writtenLines[x] := false;
  endfor;
  thread[t].accesses := 0;
  thread[t].lostWrite := false;
  thread[t].staleRead := false;
end;

procedure EndTransaction(t: Core);
begin
  active[t] := false;
  for w: Way do
    if !isundefined(way[w].tag) then
      way[w].R[t] := false;
      way[w].W[t] := false;
    endif;
  endfor;
  for x: Line do
    signature[t][x] := false;
  endfor;
  ClearThread(t);
end;

procedure Abort(t: Core);
begin
  if active[t] then
    EndTransaction(t);
  endif;
end;

procedure DropIfIdle(w: Way);
begin
  if !AnyCore(way[w].P) & !AnyCore(way[w].Q) then
    undefine way[w];
  endif;
end;

function FillWaits(x: Line): boolean;
begin
  return KEEP_PENDING & Find(x) = 2
         & forall w: Way do
             !isundefined(way[w].tag) & AnyCore(way[w].Q)
           endforall;
end;

procedure PushResponse(r: Response);
begin
  assert responseCount < RESPONSE_DEPTH "response order overflows";
  responses[responseCount] := r;
  responseCount := responseCount + 1;
end;

procedure Fill(c: Core; x: Line);
var hit: Lookup;
var w: Way;
var recall: Response;
begin
  hit := Find(x);
  if hit != 2 then
    w := hit;
    if way[w].P[c] then
      way[w].Q[c] := false;
    elsif !way[w].Q[c] then
      way[w].P[c] := true;
    else
      return;
    endif;
  else
    if isundefined(way[0].tag) then
      w := 0;
    elsif isundefined(way[1].tag) then
      w := 1;
    else
      w := replace;
      if KEEP_PENDING & AnyCore(way[w].Q) then
        w := 1 - w;
      endif;
      for t: Core do
        if active[t] & way[w].R[t] then
          signature[t][way[w].tag] := true;
        endif;
        if active[t] & way[w].W[t] then
          Abort(t);
        endif;
      endfor;
      if AnyCore(way[w].P) then
        undefine recall;
        recall.recall := true;
        recall.line := way[w].tag;
        recall.presence := way[w].P;
        recall.byCore := false;
        PushResponse(recall);
      endif;
    endif;
    way[w].tag := x;
    for d: Core do
      way[w].P[d] := (d = c);
      way[w].Q[d] := false;
      way[w].R[d] := false;
      way[w].W[d] := false;
    endfor;
  endif;
  replace := 1 - w;
end;

procedure Acknowledge(c: Core; x: Line);
var hit: Lookup;
begin
  hit := Find(x);
  if hit != 2 then
    if way[hit].P[c] then
      way[hit].Q[c] := false;
    endif;
  endif;
end;

procedure Transactional(c: Core; op: UpdateOp; x: Line);
var hit: Lookup;
var w: Way;
begin
  hit := Find(x);
  if hit != 2 then
    w := hit;
    if way[w].P[c] then
      replace := 1 - w;
    endif;
  endif;
  if !active[c] then
    return;
  endif;
  if hit = 2 then
    Abort(c);
  elsif way[w].P[c] & op = TXRD then
    way[w].R[c] := true;
  elsif way[w].P[c] & !way[w].Q[c] then
    way[w].W[c] := true;
  else
    Abort(c);
  endif;
end;

procedure Evict(c: Core; x: Line);
var hit: Lookup;
var w: Way;
begin
  hit := Find(x);
  if hit = 2 then
    return;
  endif;
  w := hit;
  way[w].P[c] := false;
  way[w].Q[c] := false;
  if active[c] & way[w].R[c] then
    signature[c][x] := true;
  endif;
  if active[c] & way[w].W[c] then
    Abort(c);
  endif;
  way[w].R[c] := false;
  way[w].W[c] := false;
  DropIfIdle(w);
end;

procedure TakeSnoop(s: Snoop);
var hit: Lookup;
var w: Way;
var answer: Response;
begin
  hit := Find(s.line);
  undefine answer;
  answer.recall := false;
  answer.op := s.op;
  answer.line := s.line;
  answer.byCore := s.byCore;
  if s.byCore then
    answer.core := s.core;
  endif;
  for c: Core do
    answer.presence[c] := false;
  endfor;

  if hit != 2 then
    w := hit;
    answer.presence := way[w].P;
    for t: Core do
      if active[t] & (way[w].W[t] | (s.op = INVAL & way[w].R[t])) then
        Abort(t);
      endif;
    endfor;
  endif;

  if s.op = INVAL then
    for t: Core do
      if active[t] & signature[t][s.line] then
        Abort(t);
      endif;
    endfor;
  endif;

  if hit != 2 then
    for c: Core do
      way[w].Q[c] := way[w].Q[c] | way[w].P[c];
      if s.op = INVAL then
        way[w].P[c] := false;
        way[w].R[c] := false;
        way[w].W[c] := false;
      endif;
    endfor;
  endif;

  PushResponse(answer);
end;

-- L1 SIDE

function Held(c: Core): 0..3;
var n: 0..3;
begin
  n := 0;
  for x: Line do
    if cache[c].copy[x] != INVALID | cache[c].fillMark[x] | cache[c].evictMark[x] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function InBuffer(c: Core; x: Line): boolean;
begin
  for i := 0 to UPDATE_DEPTH - 1 do
    if i < cache[c].count then
      if cache[c].buffer[i].line = x then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure Send(c: Core; op: UpdateOp; x: Line);
begin
  assert cache[c].count < UPDATE_DEPTH "update buffer overflows";
  cache[c].buffer[cache[c].count].op := op;
  cache[c].buffer[cache[c].count].line := x;
  cache[c].count := cache[c].count + 1;
end;

procedure Drop(c: Core; x: Line);
begin
  if thread[c].open & thread[c].writtenLines[x] then
    thread[c].lostWrite := true;
  endif;
  cache[c].copy[x] := INVALID;
  cache[c].fillMark[x] := false;
  cache[c].ackMark[x] := false;
  cache[c].evictMark[x] := true;
end;

-- A stale recall or INVAL can reach a line that is gone and maybe asked for
-- again, because the response order holds it ahead of the new grant.
procedure Invalidate(c: Core; x: Line);
begin
  if cache[c].copy[x] != INVALID then
    Drop(c, x);
  endif;
end;

procedure Share(c: Core; x: Line);
begin
  if cache[c].copy[x] != INVALID then
    if thread[c].open & thread[c].writtenLines[x] then
      thread[c].lostWrite := true;
    endif;
    cache[c].copy[x] := SHARED;
    if !cache[c].fillMark[x] then
      cache[c].fillMark[x] := true;
      cache[c].ackMark[x] := true;
    endif;
  endif;
end;

procedure Release(c: Core);
begin
  busy := false;
  cache[c].asking := false;
  cache[c].granted := false;
  undefine cache[c].asked;
end;

procedure Grant(c: Core; x: Line; state: CopyState);
begin
  assert cache[c].asking & !cache[c].granted "grant that the L1 did not ask for";
  assert cache[c].asked = x "grant of another line";
  assert cache[c].copy[x] = INVALID "grant of a line the L1 holds";
  cache[c].copy[x] := state;
  cache[c].fillMark[x] := true;
  cache[c].granted := true;
  if !HOME_WAITS_FOR_FILL then
    Release(c);
  endif;
end;

-- MESH STOP

procedure Deliver(r: Response);
begin
  if r.recall then
    for c: Core do
      if r.presence[c] then
        Invalidate(c, r.line);
      endif;
    endfor;
    return;
  endif;

  if r.op = READ then
    for c: Core do
      if r.presence[c] then
        Share(c, r.line);
      endif;
    endfor;
    for c: Core do
      assert cache[c].copy[r.line] != MODIFIED "modified copy survives a READ";
    endfor;
    if r.byCore then
      Grant(r.core, r.line, SHARED);
    else
      busy := false;
    endif;
    return;
  endif;

  for c: Core do
    if r.presence[c] then
      Invalidate(c, r.line);
    endif;
  endfor;
  for c: Core do
    assert cache[c].copy[r.line] = INVALID "copy survives an INVAL";
    if !r.byCore | r.core != c then
      if thread[c].open & thread[c].readLines[r.line] then
        thread[c].staleRead := true;
      endif;
    endif;
  endfor;
  if r.byCore then
    Grant(r.core, r.line, MODIFIED);
  else
    busy := false;
  endif;
end;

-- CHECKS

function Tracked(c: Core; x: Line): boolean;
var hit: Lookup;
begin
  hit := Find(x);
  if hit != 2 then
    if way[hit].P[c] | way[hit].Q[c] then
      return true;
    endif;
  endif;
  if cache[c].fillMark[x] & !(cache[c].ackMark[x] & ACK_NO_ALLOCATE) then
    return true;
  endif;
  for i := 0 to UPDATE_DEPTH - 1 do
    if i < cache[c].count then
      if cache[c].buffer[i].op = FILL & cache[c].buffer[i].line = x then
        return true;
      endif;
    endif;
  endfor;
  for i := 0 to RESPONSE_DEPTH - 1 do
    if i < responseCount then
      if responses[i].line = x & responses[i].presence[c]
         & (responses[i].recall | responses[i].op = INVAL) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- START

startstate "reset"
begin
  undefine way;
  replace := 0;
  for c: Core do
    active[c] := false;
    for x: Line do
      signature[c][x] := false;
    endfor;
  endfor;
  undefine snoops;
  snoopCount := 0;
  undefine responses;
  responseCount := 0;
  busy := false;
  for c: Core do
    undefine cache[c];
    for x: Line do
      cache[c].copy[x] := INVALID;
      cache[c].fillMark[x] := false;
      cache[c].ackMark[x] := false;
      cache[c].evictMark[x] := false;
    endfor;
    cache[c].count := 0;
    cache[c].asking := false;
    cache[c].granted := false;
    undefine thread[c];
    thread[c].commitRaised := false;
    ClearThread(c);
  endfor;
end;

-- OTHER AGENTS

ruleset x: Line; op: SnoopOp do
  rule "agent snoops"
    OTHER_AGENT & !busy & snoopCount < SNOOP_DEPTH
  ==>
  begin
    busy := true;
    snoops[snoopCount].op := op;
    snoops[snoopCount].line := x;
    snoops[snoopCount].byCore := false;
    snoopCount := snoopCount + 1;
  end;
endruleset;

-- SLICE RULES

rule "slice takes snoop"
  snoopCount > 0 & responseCount < RESPONSE_DEPTH
==>
var s: Snoop;
begin
  s := snoops[0];
  for i := 0 to SNOOP_DEPTH - 1 do
    if i < SNOOP_DEPTH - 1 then
      snoops[i] := snoops[i + 1];
    endif;
  endfor;
  undefine snoops[SNOOP_DEPTH - 1];
  snoopCount := snoopCount - 1;
  TakeSnoop(s);
end;

-- A FILL reserves a place in the response order for its possible recall.
ruleset c: Core do
  rule "slice takes update"
    cache[c].count > 0 & !thread[c].commitRaised
    & (cache[c].buffer[0].op != FILL
       | (responseCount < RESPONSE_DEPTH & !FillWaits(cache[c].buffer[0].line)))
  ==>
  var u: Update;
  begin
    u := cache[c].buffer[0];
    for i := 0 to UPDATE_DEPTH - 1 do
      if i < UPDATE_DEPTH - 1 then
        cache[c].buffer[i] := cache[c].buffer[i + 1];
      endif;
    endfor;
    undefine cache[c].buffer[UPDATE_DEPTH - 1];
    cache[c].count := cache[c].count - 1;

    switch u.op
      case FILL: Fill(c, u.line);
      case ACK: Acknowledge(c, u.line);
      case EVICT: Evict(c, u.line);
      else Transactional(c, u.op, u.line);
    endswitch;

    if cache[c].granted & (u.op = FILL | u.op = EVICT) then
      if cache[c].asked = u.line then
        Release(c);
      endif;
    endif;
  end;

  rule "slice takes commit"
    thread[c].commitRaised
  ==>
  begin
    if active[c] then
      assert !thread[c].lostWrite "commit after a write-set line left the L1";
      assert !thread[c].staleRead "commit after another agent wrote a read line";
      EndTransaction(c);
    endif;
    thread[c].commitRaised := false;
  end;
endruleset;

rule "mesh stop takes response"
  responseCount > 0
==>
var r: Response;
begin
  r := responses[0];
  for i := 0 to RESPONSE_DEPTH - 1 do
    if i < RESPONSE_DEPTH - 1 then
      responses[i] := responses[i + 1];
    endif;
  endfor;
  undefine responses[RESPONSE_DEPTH - 1];
  responseCount := responseCount - 1;
  Deliver(r);
end;

-- CORE RULES

ruleset c: Core do
  rule "core begins"
    c < TRANSACTIONAL_CORES & !thread[c].open & !thread[c].commitRaised
  ==>
  begin
    active[c] := true;
    thread[c].open := true;
  end;

  rule "core commits"
    thread[c].open & !thread[c].commitRaised
    & (!DRAIN_BEFORE_COMMIT
       | (cache[c].count = 0 & forall x: Line do !cache[c].evictMark[x] endforall))
  ==>
  begin
    thread[c].commitRaised := true;
  end;
endruleset;

ruleset c: Core; x: Line do
  rule "core reads"
    thread[c].open & !thread[c].commitRaised
    & cache[c].copy[x] != INVALID & !cache[c].fillMark[x] & !thread[c].readLines[x]
    & cache[c].count < UPDATE_DEPTH & thread[c].accesses < ACCESSES
  ==>
  begin
    Send(c, TXRD, x);
    thread[c].accesses := thread[c].accesses + 1;
    thread[c].readLines[x] := true;
  end;

  rule "core writes"
    thread[c].open & !thread[c].commitRaised
    & cache[c].copy[x] = MODIFIED & !cache[c].fillMark[x] & !thread[c].writtenLines[x]
    & cache[c].count < UPDATE_DEPTH & thread[c].accesses < ACCESSES
  ==>
  begin
    Send(c, TXWR, x);
    thread[c].accesses := thread[c].accesses + 1;
    thread[c].writtenLines[x] := true;
  end;

  rule "L1 replaces line"
    cache[c].copy[x] != INVALID
    & !(PIN_WRITE_SET & thread[c].commitRaised & thread[c].writtenLines[x])
  ==>
  begin
    Drop(c, x);
  end;

  rule "L1 sends FILL or ACK"
    cache[c].fillMark[x] & cache[c].count < UPDATE_DEPTH
  ==>
  begin
    if cache[c].ackMark[x] & ACK_NO_ALLOCATE then
      Send(c, ACK, x);
    else
      Send(c, FILL, x);
    endif;
    cache[c].fillMark[x] := false;
    cache[c].ackMark[x] := false;
  end;

  rule "L1 sends EVICT"
    cache[c].evictMark[x] & cache[c].count < UPDATE_DEPTH
  ==>
  begin
    cache[c].evictMark[x] := false;
    Send(c, EVICT, x);
  end;
endruleset;

ruleset c: Core; x: Line; op: SnoopOp do
  rule "L1 asks home"
    !cache[c].asking & !busy & snoopCount < SNOOP_DEPTH
    & cache[c].copy[x] = INVALID & !cache[c].evictMark[x] & !InBuffer(c, x)
    & Held(c) < LINES_HELD
  ==>
  begin
    busy := true;
    cache[c].asking := true;
    cache[c].asked := x;
    snoops[snoopCount].op := op;
    snoops[snoopCount].line := x;
    snoops[snoopCount].byCore := true;
    snoops[snoopCount].core := c;
    snoopCount := snoopCount + 1;
  end;
endruleset;

-- PROPERTIES

invariant "every L1 copy is tracked"
  forall c: Core do forall x: Line do
    cache[c].copy[x] != INVALID -> Tracked(c, x)
  endforall endforall;

invariant "one writer per line"
  forall c: Core do forall d: Core do forall x: Line do
    (c != d & cache[c].copy[x] = MODIFIED) -> cache[d].copy[x] = INVALID
  endforall endforall endforall;

invariant "slice and core agree on open transactions"
  forall c: Core do active[c] = thread[c].open endforall;
