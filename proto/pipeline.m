-- Cycle-level model of the core pipeline from ARB to WRITE over the admission tables.
-- Each rule is one core cycle, in which ARB may issue one operation. Memories are read
-- at READ and written at WRITE, and the only forwarding is the one that the stage list
-- states. Every operation is also applied at issue to a reference copy of the tables,
-- and the pipeline must write exactly the reference state after each operation.

const
  -- 0 is the pipeline as specified. Each other value breaks one rule: 1 drops both
  -- write-behind registers, 2 the older one, 3 keeps the refill product of MATCH when
  -- DECIDE forwards, 4 drops forwarding at DECIDE, 5 leaves the stale bits unforwarded.
  VARIANT: 0;

  WAYS: 2;
  OPS: 4;
  MAX_TICK: 1;
  BURST: 2;                  -- tokens, one per opener, refilled at one a tick

type
  Way: 0..WAYS-1;
  Stage: 0..7;
  Tick: 0..MAX_TICK;
  Tokens: 0..BURST;
  Count: 0..WAYS;
  Limit: 1..WAYS + 1;

  Kind: enum { Opener, Close, TenantStep, SourceStep };

  Outcome: enum { Admitted, DenyGlobal, DenyTableFull, DenyTenantSessions,
                  DenyTenantRate, DenySourceSessions, DenySourceRate,
                  Closed, Restarted, Refilled };

  Tables: record
    live: array [Way] of boolean;
    stale: array [Way] of boolean;        -- pending reads of the way are stale
    tenant_tokens: Tokens;
    tenant_stamp: Tick;
    tenant_sessions: Count;
    source_tokens: Tokens;
    source_stamp: Tick;
    source_sessions: Count;
    live_count: Count;
  end;

  Writes: record
    bucket: boolean;                      -- live bits and stale bits
    tenant: boolean;
    source: boolean;
    global: boolean;
  end;

  Operation: record
    valid: boolean;
    kind: Kind;
    way: Way;
    now: Tick;
    view: Tables;
    tenant_elapsed: Tick;
    source_elapsed: Tick;
    result: Tables;
    writes: Writes;
    outcome: Outcome;
    expect_outcome: Outcome;
    expect: Tables;
  end;

var
  memory: Tables;
  reference: Tables;
  pipe: array [Stage] of Operation;
  behind: array [1..2] of Operation;      -- write-behind registers, 1 the younger
  now: Tick;
  issued: 0..OPS;
  pending_read: array [Way] of boolean;   -- a second pass may close this way
  session_limit: Limit;
  source_session_limit: Limit;
  global_limit: Limit;

-- token arithmetic, one token a tick
function Level(tokens: Tokens; elapsed: Tick): Tokens;
begin
  if tokens + elapsed > BURST then return BURST; else return tokens + elapsed; end;
end;

function Elapsed(t: Tick; stamp: Tick): Tick;
begin
  assert t >= stamp "stamp ahead of now";
  return t - stamp;
end;

-- one operation on one copy of the tables; the decision of DECIDE
procedure Execute(kind: Kind; way: Way; t: Tick; tenant_elapsed: Tick; source_elapsed: Tick;
                  var tables: Tables; var writes: Writes; var outcome: Outcome);
var tenant_level: Tokens; source_level: Tokens; free: boolean; slot: Way;
begin
  writes.bucket := false;
  writes.tenant := false;
  writes.source := false;
  writes.global := false;
  tenant_level := Level(tables.tenant_tokens, tenant_elapsed);
  source_level := Level(tables.source_tokens, source_elapsed);

  switch kind
  case Opener:
    free := false;
    for w: Way do
      if !free & !tables.live[w] then free := true; slot := w; end;
    end;
    if tables.live_count >= global_limit then
      outcome := DenyGlobal;
    elsif !free then
      outcome := DenyTableFull;
    elsif tables.tenant_sessions >= session_limit then
      outcome := DenyTenantSessions;
    elsif tenant_level < 1 then
      outcome := DenyTenantRate;
    elsif tables.source_sessions >= source_session_limit then
      outcome := DenySourceSessions;
    elsif source_level < 1 then
      outcome := DenySourceRate;
    else
      outcome := Admitted;
      tables.live[slot] := true;
      tables.stale[slot] := true;
      tables.tenant_sessions := tables.tenant_sessions + 1;
      tables.source_sessions := tables.source_sessions + 1;
      tables.live_count := tables.live_count + 1;
      tables.tenant_tokens := tenant_level - 1;
      tables.tenant_stamp := t;
      tables.source_tokens := source_level - 1;
      tables.source_stamp := t;
      writes.bucket := true;
      writes.tenant := true;
      writes.source := true;
      writes.global := true;
    end;

  case Close:
    if tables.stale[way] then
      outcome := Restarted;
    else
      assert tables.live[way] "close of a free way that is not stale";
      assert tables.tenant_sessions > 0 & tables.source_sessions > 0 & tables.live_count > 0
        "count goes negative";
      outcome := Closed;
      tables.live[way] := false;
      tables.stale[way] := true;
      tables.tenant_sessions := tables.tenant_sessions - 1;
      tables.source_sessions := tables.source_sessions - 1;
      tables.live_count := tables.live_count - 1;
      writes.bucket := true;
      writes.tenant := true;
      writes.source := true;
      writes.global := true;
    end;

  case TenantStep:
    outcome := Refilled;
    tables.tenant_tokens := tenant_level;
    tables.tenant_stamp := t;
    writes.tenant := true;

  case SourceStep:
    outcome := Refilled;
    tables.source_tokens := source_level;
    tables.source_stamp := t;
    writes.source := true;
  end;
end;

-- take every table that a retiring operation wrote
procedure Forward(var view: Tables; from: Operation; stale_too: boolean);
begin
  if from.valid then
    if from.writes.bucket then
      view.live := from.result.live;
      if stale_too then view.stale := from.result.stale; end;
    end;
    if from.writes.tenant then
      view.tenant_tokens := from.result.tenant_tokens;
      view.tenant_stamp := from.result.tenant_stamp;
      view.tenant_sessions := from.result.tenant_sessions;
    end;
    if from.writes.source then
      view.source_tokens := from.result.source_tokens;
      view.source_stamp := from.result.source_stamp;
      view.source_sessions := from.result.source_sessions;
    end;
    if from.writes.global then
      view.live_count := from.result.live_count;
    end;
  end;
end;

procedure Commit(from: Operation);
begin
  Forward(memory, from, true);
end;

function Idle(): Operation;
var op: Operation;
begin
  undefine op;
  op.valid := false;
  return op;
end;

-- one core cycle, with the operation that ARB issues in it
procedure Cycle(issue: Operation);
var writing: Operation; tables: Tables; writes: Writes; outcome: Outcome;
begin
  pipe[0] := issue;
  writing := pipe[7];

  -- READ: a write in this cycle is not seen
  if pipe[3].valid then
    pipe[3].view := memory;
  end;

  -- MATCH: oldest first, so the youngest value wins
  if pipe[5].valid then
    if VARIANT != 1 & VARIANT != 2 then Forward(pipe[5].view, behind[2], VARIANT != 5); end;
    if VARIANT != 1 then Forward(pipe[5].view, behind[1], VARIANT != 5); end;
    Forward(pipe[5].view, writing, VARIANT != 5);
    pipe[5].tenant_elapsed := Elapsed(pipe[5].now, pipe[5].view.tenant_stamp);
    pipe[5].source_elapsed := Elapsed(pipe[5].now, pipe[5].view.source_stamp);
  end;

  -- DECIDE: only the operation one ahead is still missing
  if pipe[6].valid then
    if VARIANT != 4 then
      Forward(pipe[6].view, writing, VARIANT != 5);
      if writing.valid & VARIANT != 3 then
        if writing.writes.tenant then
          pipe[6].tenant_elapsed := Elapsed(pipe[6].now, writing.result.tenant_stamp);
        end;
        if writing.writes.source then
          pipe[6].source_elapsed := Elapsed(pipe[6].now, writing.result.source_stamp);
        end;
      end;
    end;
    tables := pipe[6].view;
    Execute(pipe[6].kind, pipe[6].way, pipe[6].now, pipe[6].tenant_elapsed,
            pipe[6].source_elapsed, tables, writes, outcome);
    assert outcome = pipe[6].expect_outcome "outcome differs from one-at-a-time execution";
    undefine pipe[6].view;
    undefine pipe[6].tenant_elapsed;
    undefine pipe[6].source_elapsed;
    undefine pipe[6].expect_outcome;
    pipe[6].result := tables;
    pipe[6].writes := writes;
    pipe[6].outcome := outcome;
  end;

  -- WRITE
  if writing.valid then
    Commit(writing);
    assert memory = writing.expect "tables differ from one-at-a-time execution";
  end;

  -- advance
  if writing.valid then
    undefine writing.expect;
    undefine writing.outcome;
    undefine writing.kind;
    undefine writing.way;
  end;
  behind[2] := behind[1];
  behind[1] := writing;
  for s: Stage do
    if s < 7 then pipe[7 - s] := pipe[6 - s]; end;
  end;
  pipe[0] := Idle();
end;

function Issue(kind: Kind; way: Way): Operation;
var op: Operation; writes: Writes; outcome: Outcome;
begin
  undefine op;
  op.valid := true;
  op.kind := kind;
  op.way := way;
  op.now := now;
  Execute(kind, way, now, Elapsed(now, reference.tenant_stamp),
          Elapsed(now, reference.source_stamp), reference, writes, outcome);
  op.expect_outcome := outcome;
  op.expect := reference;
  return op;
end;

function Drained(): boolean;
begin
  return forall s: Stage do !pipe[s].valid end;
end;

-- ARB

ruleset kind: Kind do
  rule "issue"
    issued < OPS & kind != Close
  ==>
  begin
    issued := issued + 1;
    Cycle(Issue(kind, 0));
  end;
end;

ruleset w: Way do
  rule "issue a close"
    issued < OPS & pending_read[w]
  ==>
  begin
    issued := issued + 1;
    Cycle(Issue(Close, w));
  end;
end;

rule "bubble"
  true
==>
begin
  Cycle(Idle());
end;

rule "tick"
  now < MAX_TICK
==>
begin
  now := now + 1;
end;

-- every combination of occupied ways, tokens and limits
ruleset occupied: 0..1; tenant_tokens: 1..BURST; source_tokens: 1..BURST;
        limit: 1..2; source_limit: 1..2; global: 0..1 do
  startstate "tables"
  begin
    undefine memory;
    for w: Way do
      memory.live[w] := ((occupied >> w) & 1) = 1;
      memory.stale[w] := false;
      pending_read[w] := memory.live[w];
    end;
    memory.live_count := (occupied & 1) + ((occupied >> 1) & 1);
    memory.tenant_sessions := memory.live_count;
    memory.source_sessions := memory.live_count;
    memory.tenant_tokens := tenant_tokens;
    memory.source_tokens := source_tokens;
    memory.tenant_stamp := 0;
    memory.source_stamp := 0;
    reference := memory;
    session_limit := limit;
    source_session_limit := source_limit;
    if global = 0 then global_limit := 1; else global_limit := WAYS + 1; end;
    for s: Stage do pipe[s] := Idle(); end;
    behind[1] := Idle();
    behind[2] := Idle();
    now := 0;
    issued := 0;
  end;
end;

invariant "counts equal live entries"
  reference.tenant_sessions = reference.live_count &
  reference.source_sessions = reference.live_count &
  reference.live_count = (reference.live[0] ? 1 : 0) + (reference.live[1] ? 1 : 0);

invariant "drained pipeline holds the reference tables"
  Drained() -> memory = reference;
