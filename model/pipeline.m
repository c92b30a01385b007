-- SIZES AND SWITCHES

const
  REQUESTS: 2;              -- requests accepted in one run
  WIRES: 2;                 -- begin and commit pulses in one run, threads 0 and 3
  RESPONSE_PLACES: 2;       -- response queue, reserved at issue
  STALL_LIMIT: 8;           -- cycles with work waiting and the banks empty

  -- Begins wait for a finished scrub pass (BUSY). Cleared, a begin can reuse
  -- an epoch whose old bits are still in the set.
  REFUSE_BUSY: true;

  -- The compare stage takes the set from the pending write-back. Cleared, a
  -- request reads its set from before the previous request to the bank.
  BYPASS: true;

  -- Revision of the commit against a snoop: false for the base, true for the
  -- ECO with its commit-pending flop per thread.
  ECO: false;

  -- The thread's update clears its flop. Cleared, a snoop accepted before that
  -- update keeps the flop set, and a later snoop wins over the commit.
  FLOP_CLEARED_BY_UPDATE: true;

  -- With SIG_OFF, a read-set line that leaves its L1 aborts its thread in the
  -- request's conflict cycle. Cleared, the abort is held to the next conflict
  -- cycle, as if it were registered on its way to the thread table.
  SIG_OFF_IN_PLACE: true;

-- TYPES

type
  Core: 0..1;
  Thread: 0..3;             -- thread t belongs to core t / 2
  Line: 0..2;               -- lines 0 and 1 share the set of bank 0, line 2 is in bank 1
  Bank: 0..1;
  Way: 0..1;
  Lookup: 0..2;             -- 2 is a miss
  Seq: 0..REQUESTS;
  Bit: 0..1;

  CoreMask: array [Core] of boolean;
  ThreadMask: array [Thread] of boolean;
  Signature: array [Bit] of boolean;

  Kind: enum { NOTHING, SNOOP, UPDATE, SCRUB };
  Op: enum { READ, INVAL, FILL, TXRD, TXWR, EVICT };
  Cause: enum { NONE, READ_HIT_WRITE_SET, INVAL_HIT_SET, INVAL_HIT_SIGNATURE,
                WRITE_SET_EVICTED, CAPACITY, BUSY };
  Wire: enum { IDLE, START, COMMIT };

  Entry: record
    tag: Line;
    P: CoreMask;
    Q: CoreMask;
    R: ThreadMask;
    W: ThreadMask;
    E: ThreadMask;          -- epoch of R and W, pipeline only
  end;

  Set: record
    way: array [Way] of Entry;
    replace: Way;
  end;

  Request: record
    kind: Kind;
    seq: Seq;
    op: Op;
    line: Line;
    thread: Thread;
  end;

  Stage: record
    request: Request;
    data: Set;              -- the compared set, held for the conflict stage
  end;

  Signatures: array [Thread] of Signature;
  Causes: array [Thread] of Cause;

  Result: record
    hit: boolean;
    presence: CoreMask;
    aborted: ThreadMask;
  end;

-- STATE

var
  cycle: Bit;               -- 0 issue cycle, 1 conflict cycle
  accepted: Seq;
  pulses: 0..WIRES;

  -- ports
  offerSnoop: Request;
  offerUpdate: array [Core] of Request;
  offerWire: array [Thread] of Wire;
  inSnoop: Request;
  inUpdate: array [Core] of Request;

  -- pipeline
  sram: array [Bank] of Set;
  readStage: array [Bank] of Request;
  compareStage: array [Bank] of Request;
  conflictStage: array [Bank] of Stage;
  writeBack: array [Bank] of Stage;
  responsePlaces: 0..RESPONSE_PLACES;
  responsesQueued: 0..RESPONSE_PLACES;

  -- transaction, epoch and signature tables
  active: ThreadMask;
  epoch: ThreadMask;
  signature: Signatures;
  waiting: array [Thread] of Wire;
  scrubNeed: ThreadMask;    -- ended, no pass started since
  scrubWait: ThreadMask;    -- ended, the running pass will do
  passRunning: boolean;
  stalled: 0..STALL_LIMIT;
  passDone: array [Bank] of boolean;
  abortPulse: array [Thread] of Cause;
  committedPulse: ThreadMask;
  snoopFirst: ThreadMask;   -- the ECO flop, a snoop since the thread's last update
  sigOff: boolean;          -- CONTROL bit 2 of the metal steppings
  lateAbort: ThreadMask;    -- held SIG_OFF aborts, with SIG_OFF_IN_PLACE cleared

  -- reference in acceptance order
  refSet: array [Bank] of Set;
  refActive: ThreadMask;
  refSignature: Signatures;
  sampledAfter: array [Thread] of Seq;  -- requests accepted up to the commit's cycle

-- HELPERS

function BankOf(x: Line): Bank;
begin
  if x = 2 then return 1; endif;
  return 0;
end;

function SignatureBit(x: Line): Bit;
begin
  if x = 1 then return 1; endif;
  return 0;                 -- lines 0 and 2 alias
end;

function CoreOf(t: Thread): Core;
begin
  return t / 2;
end;

function Find(s: Set; x: Line): Lookup;
begin
  for w: Way do
    if !isundefined(s.way[w].tag) then
      if s.way[w].tag = x then
        return w;
      endif;
    endif;
  endfor;
  return 2;
end;

function Idle(e: Entry): boolean;
begin
  return !(exists c: Core do e.P[c] | e.Q[c] endexists);
end;

procedure Tidy(var s: Set);
begin
  for w: Way do
    if !isundefined(s.way[w].tag) then
      if Idle(s.way[w]) then
        undefine s.way[w];
      endif;
    endif;
  endfor;
end;

-- Clears R and W bits that do not count: another epoch, or no transaction.
procedure Qualify(var s: Set);
begin
  for w: Way do
    if !isundefined(s.way[w].tag) then
      for t: Thread do
        if s.way[w].E[t] != epoch[t] | !active[t] then
          s.way[w].R[t] := false;
          s.way[w].W[t] := false;
          s.way[w].E[t] := false;
        endif;
      endfor;
    endif;
  endfor;
end;

-- Clears stale bits by epoch alone, as a write-back or the walker does.
procedure Scrub(var s: Set);
begin
  for w: Way do
    if !isundefined(s.way[w].tag) then
      for t: Thread do
        if s.way[w].E[t] != epoch[t] then
          s.way[w].R[t] := false;
          s.way[w].W[t] := false;
          s.way[w].E[t] := false;
        endif;
      endfor;
    endif;
  endfor;
end;

function SameCounted(s: Set; r: Set): boolean;
var w: Lookup;
begin
  for x: Line do
    w := Find(s, x);
    if w != Find(r, x) then
      return false;
    endif;
    if w != 2 then
      for c: Core do
        if s.way[w].P[c] != r.way[w].P[c] | s.way[w].Q[c] != r.way[w].Q[c] then
          return false;
        endif;
      endfor;
      for t: Thread do
        if (active[t] & s.way[w].E[t] = epoch[t] & s.way[w].R[t]) != r.way[w].R[t]
           | (active[t] & s.way[w].E[t] = epoch[t] & s.way[w].W[t]) != r.way[w].W[t] then
          return false;
        endif;
      endfor;
    endif;
  endfor;
  return s.replace = r.replace;
end;

-- ONE REQUEST ON A SET
-- Shared by the conflict stage and the reference. The pipeline passes a set
-- qualified at compare, the reference its own set. Both run on the live
-- transaction table of their side.

procedure Kill(u: Thread; why: Cause; snoop: boolean; var live: ThreadMask;
               var cause: Causes; var result: Result);
begin
  if live[u] then
    live[u] := false;
    cause[u] := why;
    if snoop then
      result.aborted[u] := true;
    endif;
  endif;
end;

procedure Mark(var s: Set; v: Way; u: Thread; write: boolean; pipelined: boolean);
begin
  if write then
    s.way[v].W[u] := true;
  else
    s.way[v].R[u] := true;
  endif;
  if pipelined then
    s.way[v].E[u] := epoch[u];
  endif;
end;

procedure Step(request: Request; var s: Set; var live: ThreadMask;
               var sig: Signatures; var cause: Causes;
               var result: Result; pipelined: boolean);
var w: Lookup;
var v: Way;
var c: Core;
var t: Thread;
var snoop: boolean;
begin
  snoop := request.kind = SNOOP;
  w := Find(s, request.line);
  result.hit := (w != 2);
  for d: Core do result.presence[d] := false; endfor;
  for u: Thread do result.aborted[u] := false; endfor;
  if w != 2 then
    v := w;
  endif;

  if request.kind = SNOOP then
    if w != 2 then
      result.presence := s.way[v].P;
      for u: Thread do
        if s.way[v].W[u] then
          if request.op = READ then Kill(u, READ_HIT_WRITE_SET, snoop, live, cause, result);
          else Kill(u, INVAL_HIT_SET, snoop, live, cause, result); endif;
        elsif s.way[v].R[u] & request.op = INVAL then
          Kill(u, INVAL_HIT_SET, snoop, live, cause, result);
        endif;
      endfor;
    endif;
    if request.op = INVAL then
      for u: Thread do
        if sig[u][SignatureBit(request.line)] then
          Kill(u, INVAL_HIT_SIGNATURE, snoop, live, cause, result);
        endif;
      endfor;
    endif;
    if w != 2 then
      for d: Core do
        s.way[v].Q[d] := s.way[v].Q[d] | s.way[v].P[d];
        if request.op = INVAL then
          s.way[v].P[d] := false;
        endif;
      endfor;
      if request.op = INVAL then
        for u: Thread do
          s.way[v].R[u] := false;
          s.way[v].W[u] := false;
          s.way[v].E[u] := false;
        endfor;
      endif;
    endif;
    return;
  endif;

  t := request.thread;
  c := CoreOf(t);
  switch request.op
  case FILL:
    if w != 2 then
      if s.way[v].P[c] then
        s.way[v].Q[c] := false;
      elsif !s.way[v].Q[c] then
        s.way[v].P[c] := true;
      else
        return;
      endif;
    else
      -- two lines to a set, so an invalid way is always there
      assert isundefined(s.way[0].tag) | isundefined(s.way[1].tag) "victim needed";
      if isundefined(s.way[0].tag) then v := 0; else v := 1; endif;
      s.way[v].tag := request.line;
      for d: Core do
        s.way[v].P[d] := (d = c);
        s.way[v].Q[d] := false;
      endfor;
      for u: Thread do
        s.way[v].R[u] := false;
        s.way[v].W[u] := false;
        s.way[v].E[u] := false;
      endfor;
    endif;
    s.replace := 1 - v;

  case TXRD, TXWR:
    if w != 2 then
      if s.way[v].P[c] then
        s.replace := 1 - v;
      endif;
    endif;
    if !live[t] then
      return;
    endif;
    if w = 2 then
      Kill(t, CAPACITY, snoop, live, cause, result);
    elsif s.way[v].P[c] & request.op = TXRD then
      Mark(s, v, t, false, pipelined);
    elsif s.way[v].P[c] & !s.way[v].Q[c] then
      Mark(s, v, t, true, pipelined);
    elsif s.way[v].P[c] then
      Kill(t, READ_HIT_WRITE_SET, snoop, live, cause, result);
    elsif s.way[v].Q[c] then
      Kill(t, INVAL_HIT_SET, snoop, live, cause, result);
    else
      Kill(t, CAPACITY, snoop, live, cause, result);
    endif;

  case EVICT:
    if w != 2 then
      s.way[v].P[c] := false;
      s.way[v].Q[c] := false;
      for u: Thread do
        if CoreOf(u) = c then
          -- The pipeline writes the insert whatever SIG_OFF is, and the end of
          -- the thread in the same cycle must clear it.
          if live[u] & s.way[v].R[u] then
            if pipelined | !sigOff then
              sig[u][SignatureBit(request.line)] := true;
            endif;
            if sigOff & !s.way[v].W[u] then
              if pipelined & !SIG_OFF_IN_PLACE then
                lateAbort[u] := true;
              else
                Kill(u, CAPACITY, snoop, live, cause, result);
              endif;
            endif;
          endif;
          if live[u] & s.way[v].W[u] then
            Kill(u, WRITE_SET_EVICTED, snoop, live, cause, result);
          endif;
          s.way[v].R[u] := false;
          s.way[v].W[u] := false;
          s.way[v].E[u] := false;
        endif;
      endfor;
    endif;
  endswitch;
end;

-- START

startstate "warm"
begin
  cycle := 0;
  accepted := 0;
  pulses := 0;
  undefine offerSnoop;
  offerSnoop.kind := NOTHING;
  undefine inSnoop;
  inSnoop.kind := NOTHING;
  for c: Core do
    undefine offerUpdate[c];
    offerUpdate[c].kind := NOTHING;
    undefine inUpdate[c];
    inUpdate[c].kind := NOTHING;
  endfor;
  for b: Bank do
    undefine sram[b];
    sram[b].replace := 0;
    undefine readStage[b];
    readStage[b].kind := NOTHING;
    undefine compareStage[b];
    compareStage[b].kind := NOTHING;
    undefine conflictStage[b];
    conflictStage[b].request.kind := NOTHING;
    undefine writeBack[b];
    writeBack[b].request.kind := NOTHING;
    undefine refSet[b];
    refSet[b].replace := 0;
    passDone[b] := false;
  endfor;
  responsePlaces := 0;
  responsesQueued := 0;
  passRunning := false;
  stalled := 0;
  for t: Thread do
    offerWire[t] := IDLE;
    active[t] := false;
    epoch[t] := false;
    refActive[t] := false;
    for i: Bit do
      signature[t][i] := false;
      refSignature[t][i] := false;
    endfor;
    waiting[t] := IDLE;
    scrubNeed[t] := false;
    scrubWait[t] := false;
    abortPulse[t] := NONE;
    committedPulse[t] := false;
    snoopFirst[t] := false;
    sampledAfter[t] := 0;
    lateAbort[t] := false;
  endfor;
  sigOff := false;

  -- A snoop of a line outside the model has come since the last update of
  -- thread 0. A right flop gives the same results from either value, and a
  -- flop that is not cleared by the update fails only from this one.
  snoopFirst[0] := ECO;

  -- warm entries, as left by earlier traffic
  for b: Bank do
    for w: Way do
      for c: Core do
        sram[b].way[w].P[c] := false;
        sram[b].way[w].Q[c] := false;
      endfor;
      for t: Thread do
        sram[b].way[w].R[t] := false;
        sram[b].way[w].W[t] := false;
        sram[b].way[w].E[t] := false;
      endfor;
    endfor;
  endfor;
  sram[0].way[0].tag := 0;
  sram[0].way[0].P[0] := true;
  sram[0].way[0].P[1] := true;
  sram[0].way[0].R[0] := true;
  sram[0].way[0].W[3] := true;  -- stale, left by the transaction of thread 3 that just ended
  sram[0].way[1].tag := 1;
  sram[0].way[1].P[1] := true;
  sram[0].way[1].W[2] := true;
  sram[0].replace := 0;
  sram[1].way[0].tag := 2;
  sram[1].way[0].P[0] := true;
  sram[1].way[0].W[1] := true;
  undefine sram[1].way[1];
  sram[1].replace := 1;
  for t: Thread do
    active[t] := t != 3;
    refActive[t] := t != 3;
  endfor;
  epoch[3] := true;
  scrubNeed[3] := true;
  signature[2][0] := true;
  refSignature[2][0] := true;

  refSet := sram;
  for b: Bank do
    for w: Way do
      if !isundefined(refSet[b].way[w].tag) then
        refSet[b].way[w].W[3] := false;
      endif;
    endfor;
  endfor;
end;

-- ENVIRONMENT

function Offered(): 0..3;
var n: 0..3;
begin
  n := 0;
  if offerSnoop.kind != NOTHING then n := n + 1; endif;
  for c: Core do
    if offerUpdate[c].kind != NOTHING then n := n + 1; endif;
  endfor;
  return n;
end;

-- Offers hold until taken, as the channel rules require, and are made
-- between clock edges.

ruleset op: Op; x: Line do
  rule "mesh stop offers snoop"
    offerSnoop.kind = NOTHING & accepted + Offered() < REQUESTS & (op = READ | op = INVAL)
  ==>
  begin
    offerSnoop.kind := SNOOP;
    offerSnoop.op := op;
    offerSnoop.line := x;
  end;
endruleset;

ruleset t: Thread; op: Op; x: Line do
  rule "core offers update"
    offerUpdate[CoreOf(t)].kind = NOTHING & op != READ & op != INVAL
    & (op = TXRD | op = TXWR | t % 2 = 0) & (t = 0 | t = 3 | op = FILL | op = EVICT)
    & accepted + Offered() < REQUESTS
  ==>
  begin
    offerUpdate[CoreOf(t)].kind := UPDATE;
    offerUpdate[CoreOf(t)].op := op;
    offerUpdate[CoreOf(t)].line := x;
    offerUpdate[CoreOf(t)].thread := t;
  end;
endruleset;

ruleset t: Thread; wire: Wire do
  rule "core pulses wire"
    offerWire[t] = IDLE & wire != IDLE & pulses < WIRES & (t = 0 | t = 3)
  ==>
  begin
    offerWire[t] := wire;
    pulses := pulses + 1;
  end;
endruleset;

-- Only an EVICT reads SIG_OFF, in its conflict cycle. The bit is written only
-- while an EVICT is offered or on its way there, and is cleared when none is, so
-- that states that differ only in the bit are one. A write in any other cycle
-- gives the same results as one in the cycle in which the next EVICT is offered.
function IsEvict(r: Request): boolean;
begin
  return r.kind = UPDATE & r.op = EVICT;
end;

function EvictAhead(): boolean;
begin
  for c: Core do
    if IsEvict(offerUpdate[c]) | IsEvict(inUpdate[c]) then return true; endif;
  endfor;
  for b: Bank do
    if IsEvict(readStage[b]) | IsEvict(compareStage[b]) | IsEvict(conflictStage[b].request) then
      return true;
    endif;
  endfor;
  return false;
end;

-- A CONTROL write is done between two clock edges, so the conflict cycles
-- up to the write see the old value and those after it the new one.
ruleset value: boolean do
  rule "ring writes CONTROL"
    sigOff != value & EvictAhead()
  ==>
  begin
    sigOff := value;
  end;
endruleset;

-- CLOCK

function UpdateOfThreadAhead(t: Thread; withConflict: boolean): boolean;
begin
  if inUpdate[CoreOf(t)].kind = UPDATE & inUpdate[CoreOf(t)].thread = t then
    return true;
  endif;
  for b: Bank do
    if readStage[b].kind = UPDATE & readStage[b].thread = t then return true; endif;
    if compareStage[b].kind = UPDATE & compareStage[b].thread = t then return true; endif;
    if withConflict & conflictStage[b].request.kind = UPDATE
       & conflictStage[b].request.thread = t then
      return true;
    endif;
  endfor;
  return false;
end;

procedure EndPipelined(t: Thread);
begin
  active[t] := false;
  epoch[t] := !epoch[t];
  for i: Bit do signature[t][i] := false; endfor;
  scrubNeed[t] := true;
end;

procedure EndReference(t: Thread);
begin
  refActive[t] := false;
  for j: Bit do refSignature[t][j] := false; endfor;
  for b: Bank do
    for w: Way do
      if !isundefined(refSet[b].way[w].tag) then
        refSet[b].way[w].R[t] := false;
        refSet[b].way[w].W[t] := false;
      endif;
    endfor;
  endfor;
end;

procedure ConflictCycle();
var order: array [0..1] of Bank;
var n: 0..2;
var r: Request;
var s: Set;
var result: Result;
var expected: Result;
var cause: array [Thread] of Cause;
var refCause: array [Thread] of Cause;
var live: ThreadMask;
var refLive: ThreadMask;
var commits: ThreadMask;
var snoopWins: ThreadMask;
var refSnoopWins: ThreadMask;
var refAbort: array [Thread] of Cause;
var refCommitted: ThreadMask;
var before: ThreadMask;
var refBefore: ThreadMask;
begin
  -- age order of the two banks' requests
  n := 0;
  if conflictStage[0].request.kind != NOTHING then
    order[0] := 0;
    n := 1;
  endif;
  if conflictStage[1].request.kind != NOTHING then
    if n = 1 & conflictStage[1].request.kind != SCRUB & conflictStage[0].request.kind != SCRUB then
      if conflictStage[1].request.seq < conflictStage[0].request.seq then
        order[1] := 0;
        order[0] := 1;
      else
        order[1] := 1;
      endif;
    elsif n = 1 then
      order[1] := 1;
    else
      order[0] := 1;
    endif;
    n := n + 1;
  endif;

  -- commits that take effect here
  for t: Thread do
    commits[t] := waiting[t] = COMMIT & active[t] & !UpdateOfThreadAhead(t, true);
    cause[t] := NONE;
    refCause[t] := NONE;
    snoopWins[t] := false;
    refSnoopWins[t] := false;
    refAbort[t] := NONE;
    refCommitted[t] := false;
  endfor;
  live := active;
  refLive := refActive;
  for t: Thread do
    if lateAbort[t] & live[t] then
      live[t] := false;
      cause[t] := CAPACITY;
    endif;
    lateAbort[t] := false;
  endfor;

  for i := 0 to 1 do
    if i < n then
      s := conflictStage[order[i]].data;
      r := conflictStage[order[i]].request;
      if r.kind = SCRUB then
        Scrub(s);
        passDone[order[i]] := true;
      else
        before := live;
        refBefore := refLive;
        Step(r, s, live, signature, cause, result, true);
        Step(r, refSet[order[i]], refLive, refSignature, refCause, expected, false);
        Tidy(s);
        Tidy(refSet[order[i]]);

        -- An update's abort has no effect on a thread that commits here, so a
        -- later snoop of the cycle still finds it active.
        if r.kind = UPDATE then
          for t: Thread do
            if commits[t] & before[t] & !live[t] then
              live[t] := true;
              cause[t] := NONE;
            endif;
            if commits[t] & refBefore[t] & !refLive[t] then
              refLive[t] := true;
              refCause[t] := NONE;
            endif;
          endfor;
        endif;

        -- The pipeline trusts the flop, the reference compares acceptance with
        -- the commit's sampling cycle.
        for t: Thread do
          if commits[t] then
            if ECO & r.kind = SNOOP & result.aborted[t] & snoopFirst[t] then
              snoopWins[t] := true;
            else
              result.aborted[t] := false;
            endif;
            if ECO & r.kind = SNOOP & expected.aborted[t] & r.seq < sampledAfter[t] then
              refSnoopWins[t] := true;
            else
              expected.aborted[t] := false;
            endif;
          endif;
        endfor;

        if r.kind = SNOOP then
          assert result.hit = expected.hit "snoop hit differs from the sequential order";
          assert result.presence = expected.presence "presence differs from the sequential order";
          assert result.aborted = expected.aborted "aborted threads differ from the sequential order";
          responsesQueued := responsesQueued + 1;
        endif;
      endif;
      writeBack[order[i]].request := r;
      writeBack[order[i]].data := s;
    endif;
  endfor;

  -- aborts of this cycle, unless the thread commits here
  for t: Thread do
    assert (cause[t] = NONE) = (refCause[t] = NONE) "aborts differ from the sequential order";
    assert cause[t] = refCause[t] "abort cause differs from the sequential order";
    if cause[t] != NONE & (!commits[t] | snoopWins[t]) then
      abortPulse[t] := cause[t];
      EndPipelined(t);
    endif;
    if refCause[t] != NONE & (!commits[t] | refSnoopWins[t]) then
      refAbort[t] := refCause[t];
      EndReference(t);
    endif;
  endfor;

  -- wires whose updates have all passed the conflict stage
  for t: Thread do
    if waiting[t] != IDLE & !UpdateOfThreadAhead(t, true) then
      if waiting[t] = COMMIT then
        if active[t] then
          committedPulse[t] := true;
          EndPipelined(t);
        endif;
        if refActive[t] then
          refCommitted[t] := true;
          EndReference(t);
        endif;
        sampledAfter[t] := 0;
      elsif !active[t] then
        if REFUSE_BUSY & (scrubNeed[t] | scrubWait[t]) then
          abortPulse[t] := BUSY;
          refAbort[t] := BUSY;
        else
          active[t] := true;
          refActive[t] := true;
        endif;
      endif;
      waiting[t] := IDLE;
    endif;
  endfor;

  for b: Bank do
    undefine conflictStage[b];
    conflictStage[b].request.kind := NOTHING;
  endfor;

  for t: Thread do
    assert active[t] = refActive[t] "transaction table differs from the sequential order";
    assert signature[t] = refSignature[t] "signature differs from the sequential order";
    assert abortPulse[t] = refAbort[t] & committedPulse[t] = refCommitted[t]
      "end of a transaction differs from the sequential order";
  endfor;
end;

procedure CompareStage();
var s: Set;
begin
  for b: Bank do
    if compareStage[b].kind != NOTHING then
      if BYPASS & writeBack[b].request.kind != NOTHING then
        s := writeBack[b].data;
      else
        s := sram[b];
      endif;
      Qualify(s);
      Tidy(s);
      if compareStage[b].kind != SCRUB then
        assert SameCounted(s, refSet[b]) "compared set is not the latest entry";
      endif;
      conflictStage[b].request := compareStage[b];
      conflictStage[b].data := s;
    else
      undefine conflictStage[b];
      conflictStage[b].request.kind := NOTHING;
    endif;
    undefine compareStage[b];
    compareStage[b].kind := NOTHING;
  endfor;
end;

procedure IssueCycle();
var candidate: array [0..2] of Request;
var taken: array [Bank] of boolean;
var blocked: boolean;
var oldest: 0..3;
var r: Request;
begin
  for b: Bank do taken[b] := false; endfor;
  blocked := false;

  -- oldest first, stopping at the first that must wait
  for round := 0 to 2 do
    oldest := 3;
    if !blocked then
      if inSnoop.kind != NOTHING then oldest := 0; endif;
      for c: Core do
        if inUpdate[c].kind != NOTHING then
          if oldest = 3 then
            oldest := c + 1;
          elsif oldest = 0 then
            if inUpdate[c].seq < inSnoop.seq then oldest := c + 1; endif;
          elsif inUpdate[c].seq < inUpdate[oldest - 1].seq then
            oldest := c + 1;
          endif;
        endif;
      endfor;
    endif;
    if oldest != 3 then
      if oldest = 0 then r := inSnoop; else r := inUpdate[oldest - 1]; endif;
      if taken[BankOf(r.line)] | (r.kind = SNOOP & responsePlaces = RESPONSE_PLACES) then
        blocked := true;
      else
        taken[BankOf(r.line)] := true;
        readStage[BankOf(r.line)] := r;
        if r.kind = SNOOP then
          responsePlaces := responsePlaces + 1;
          undefine inSnoop;
          inSnoop.kind := NOTHING;
        else
          undefine inUpdate[oldest - 1];
          inUpdate[oldest - 1].kind := NOTHING;
        endif;
      endif;
    endif;
  endfor;

  -- the walker takes idle slots
  for b: Bank do
    if !taken[b] & passRunning & !passDone[b] then
      undefine readStage[b];
      readStage[b].kind := SCRUB;
      passDone[b] := true;
    endif;
  endfor;
end;

function Waiting(): boolean;
begin
  return inSnoop.kind != NOTHING | responsesQueued > 0
         | exists c: Core do inUpdate[c].kind != NOTHING endexists
         | exists t: Thread do waiting[t] != IDLE endexists;
end;

function Empty(): boolean;
begin
  return forall b: Bank do
           readStage[b].kind = NOTHING & compareStage[b].kind = NOTHING
           & conflictStage[b].request.kind = NOTHING & writeBack[b].request.kind = NOTHING
         endforall;
end;

rule "clock"
  true
==>
var ready: CoreMask;
var snoopTaken: boolean;
var updateTaken: ThreadMask;
begin
  -- pulses last one cycle
  for t: Thread do
    abortPulse[t] := NONE;
    committedPulse[t] := false;
  endfor;

  if cycle = 1 then
    ConflictCycle();
    -- the read stage moves on
    for b: Bank do
      compareStage[b] := readStage[b];
      undefine readStage[b];
      readStage[b].kind := NOTHING;
    endfor;
  else
    CompareStage();

    -- write-back, after the compare stage has taken its bypass
    for b: Bank do
      if writeBack[b].request.kind != NOTHING then
        sram[b] := writeBack[b].data;
        Scrub(sram[b]);
        Tidy(sram[b]);
      endif;
      undefine writeBack[b];
      writeBack[b].request.kind := NOTHING;
    endfor;

    IssueCycle();
  endif;

  -- scrub passes
  if passRunning & passDone[0] & passDone[1]
     & writeBack[0].request.kind != SCRUB & writeBack[1].request.kind != SCRUB
     & conflictStage[0].request.kind != SCRUB & conflictStage[1].request.kind != SCRUB
     & readStage[0].kind != SCRUB & readStage[1].kind != SCRUB
     & compareStage[0].kind != SCRUB & compareStage[1].kind != SCRUB then
    passRunning := false;
    for t: Thread do scrubWait[t] := false; endfor;
  endif;
  if !passRunning & exists t: Thread do scrubNeed[t] endexists then
    passRunning := true;
    for b: Bank do passDone[b] := false; endfor;
    for t: Thread do
      scrubWait[t] := scrubNeed[t];
      scrubNeed[t] := false;
    endfor;
  endif;

  -- accept, snoop first then upd0 and upd1
  for c: Core do
    ready[c] := inUpdate[c].kind = NOTHING
                & !(exists t: Thread do CoreOf(t) = c & waiting[t] != IDLE endexists);
  endfor;
  snoopTaken := offerSnoop.kind != NOTHING & inSnoop.kind = NOTHING;
  for t: Thread do
    updateTaken[t] := offerUpdate[CoreOf(t)].kind != NOTHING & ready[CoreOf(t)]
                      & offerUpdate[CoreOf(t)].thread = t;
  endfor;
  if snoopTaken then
    inSnoop := offerSnoop;
    inSnoop.seq := accepted;
    accepted := accepted + 1;
    undefine offerSnoop;
    offerSnoop.kind := NOTHING;
  endif;
  for c: Core do
    if offerUpdate[c].kind != NOTHING & ready[c] then
      inUpdate[c] := offerUpdate[c];
      inUpdate[c].seq := accepted;
      accepted := accepted + 1;
      undefine offerUpdate[c];
      offerUpdate[c].kind := NOTHING;
    endif;
  endfor;

  -- ECO flop, held while the thread's commit waits
  if ECO then
    for t: Thread do
      if waiting[t] != COMMIT then
        if updateTaken[t] & FLOP_CLEARED_BY_UPDATE then
          snoopFirst[t] := false;
        elsif snoopTaken then
          snoopFirst[t] := true;
        endif;
      endif;
    endfor;
  endif;

  -- sample the wires, commit over begin, a second pulse is ignored
  for t: Thread do
    if offerWire[t] != IDLE & waiting[t] = IDLE then
      if offerWire[t] = COMMIT & active[t] then
        waiting[t] := COMMIT;
        if ECO then
          sampledAfter[t] := accepted;
        endif;
      elsif offerWire[t] = START & !active[t] then
        waiting[t] := START;
      endif;
    endif;
    offerWire[t] := IDLE;
  endfor;

  -- a request or wire that waits while every bank is empty counts as stuck
  if Waiting() & Empty() then
    if stalled < STALL_LIMIT then stalled := stalled + 1; endif;
  else
    stalled := 0;
  endif;

  -- the mesh stop is always ready
  if responsesQueued > 0 then
    responsesQueued := responsesQueued - 1;
    responsePlaces := responsePlaces - 1;
  endif;

  if !EvictAhead() then
    sigOff := false;
  endif;

  cycle := 1 - cycle;
end;

-- PROPERTIES

invariant "no request or wire waits forever"
  stalled < STALL_LIMIT;

function LatestMatches(b: Bank): boolean;
var s: Set;
begin
  if writeBack[b].request.kind != NOTHING then
    s := writeBack[b].data;
  else
    s := sram[b];
  endif;
  return SameCounted(s, refSet[b]);
end;

invariant "latest set matches the sequential order"
  forall b: Bank do
    conflictStage[b].request.kind = NOTHING -> LatestMatches(b)
  endforall;
