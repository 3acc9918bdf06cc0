-- Cycle-level model of the core pipeline over the admission tables, in issue slots of two
-- cycles (A and B). Each rule is one slot, run as its two cycles in order, in which ARB may
-- issue one operation. A reference copy of the tables runs the operations one at a time in
-- issue order, and the pipeline must reach its outcomes and write its tables.

const
  -- 0 is the pipeline as specified. Each other value breaks one rule: 1 drops both
  -- write-behind registers, 2 the older one, 3 keeps the refill product of MATCH when
  -- DECIDE takes the forward, 4 drops the forward into DECIDE, 5 forwards numbers into
  -- DECIDE without the entry they belong to, 6 decides stale without the compare with
  -- the operation ahead, 7 takes the stale bit at issue, 8 drops the session forward
  -- into DECIDE, 9 takes it from WRITE only, 10 from write-behind register 1 only, 11
  -- decrements the pair that the map names instead of the record's, 12 drops ARB's hold
  -- after a host write, 13 counts an opener once for each valid map entry of its key, 14
  -- moves a map entry by clearing the old place before writing the new one.
  VARIANT: 0;

  -- host writes of a run, and their number: 0 none, 1 a quota write with operations of
  -- the pair, 2 a map move (new place, then old place) with an operation of the pair
  HOST: 0;

  OPS: 3;
  WAYS: 2;
  SOURCE_WAYS: 1;
  MAX_TICK: 1;
  BURST: 2;                  -- tokens, one per opener, refilled at one a tick
  HOST_HOLD: 7;              -- slots without an issue after a host write

type
  Way: 0..WAYS-1;
  SourceWay: 0..SOURCE_WAYS-1;
  Stage: 1..6;                 -- MAP to DECIDE
  Held: 4..6;                  -- SELECT to DECIDE, which hold a read word
  Retire: 0..2;                -- WRITE and the two write-behind registers
  Tick: 0..MAX_TICK;
  Tokens: 0..BURST;
  Count: 0..WAYS;
  PairCount: 0..WAYS + 1;      -- room for a count that a broken variant takes too far
  Limit: 1..WAYS + 1;
  Quota: 0..2;
  Place: 0..1;                 -- the old and the new place of the pair's map entry
  Hits: 0..2;
  Hold: 0..HOST_HOLD;
  Places: array [Place] of boolean;

  -- K1 and K2 are connections of source P, K3 one of source Q, each with its own signature.
  -- K1 and K2 open to the service of the one pair, K3 to a service without a pair.
  Key: enum { K1, K2, K3 };
  Source: enum { P, Q };

  -- counted is the service field of the slot's key record
  Entry: record
    live: boolean;
    key: Key;
    counted: boolean;
  end;

  SourceEntry: record
    live: boolean;
    source: Source;
    sessions: Count;
    tokens: Tokens;
    stamp: Tick;
  end;

  -- block RAM contents, the live count register and the quota value of the pair's class;
  -- places holds the valid bit of each place of the pair's map entry
  Tables: record
    bucket: array [Way] of Entry;
    sources: array [SourceWay] of SourceEntry;
    tenant_tokens: Tokens;
    tenant_stamp: Tick;
    tenant_sessions: Count;
    live_count: Count;
    pair_sessions: PairCount;
    places: Places;
    quota: Quota;
  end;

  StaleBits: array [Way] of boolean;

  Kind: enum { Opener, Close, Commit, TenantStep, SourceStep,
               QuotaWrite, MapWriteNew, MapClearOld };

  Outcome: enum { Admitted, Matched, DenyGlobal, DenyTableFull, DenyTenantSessions,
                  DenyTenantRate, DenySourceFull, DenySourceSessions, DenySourceRate,
                  DenyService, Closed, Restarted, Refilled, Evicted, Empty, Written };

  -- the decision that WRITE carries and forwards
  Writes: record
    bucket: boolean;
    way: Way;
    source: boolean;
    source_way: SourceWay;
    source_stamp: boolean;             -- stamp set to the issue tick
    tenant: boolean;
    tenant_stamp: boolean;
    global: boolean;
    pair: boolean;
    quota: boolean;
    map: boolean;
    place: Place;
  end;

  -- the operation that a stage register holds; hits is the map lookup of READ, quota the
  -- value that MATCH read for an opener or the value that a quota write writes
  Operation: record
    valid: boolean;
    kind: Kind;
    key: Key;
    way: Way;
    source_way: SourceWay;
    now: Tick;
    stale_at_issue: boolean;
    hits: Hits;
    quota: Quota;
  end;

  -- the WRITE register and the write-behind registers
  Decision: record
    valid: boolean;
    word: Tables;
    writes: Writes;
  end;

  -- refill intervals that MATCH forms for DECIDE
  Intervals: record
    tenant: Tick;
    source: Tick;
    ahead: Tick;                       -- from the issue tick of the operation one ahead
  end;

var
  memory: Tables;
  stale: StaleBits;                       -- pending table, one bit for the reads of a way
  reference: Tables;
  reference_stale: StaleBits;
  pipe: array [Stage] of Operation;
  word: array [Held] of Tables;           -- registered read word, then the forwarded view
  session_word: PairCount;                -- session word that MATCH read, in DECIDE
  decided: array [Retire] of Decision;    -- 0 is WRITE, 1 the younger write-behind register
  intervals: Intervals;
  now: Tick;
  issued: 0..OPS;
  host_issued: 0..2;
  hold: Hold;                             -- ARB's hold, also the host unit's wait for a result
  pending_read: array [Way] of boolean;   -- a second pass or commit may free this way
  committed: array [Way] of boolean;
  opened: array [Key] of boolean;         -- only to order the issue rules
  session_limit: Limit;
  source_session_limit: Limit;
  global_limit: Limit;
  pair_configured: boolean;               -- the host keeps a map entry of the pair throughout
  record_counted: boolean;                -- service field of the record of way 0 at the start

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

-- keys and source entries

function SourceOf(k: Key): Source;
begin
  if k = K3 then return Q; else return P; end;
end;

function HasSource(tables: Tables; s: Source): boolean;
begin
  return exists e: SourceWay do tables.sources[e].live & tables.sources[e].source = s end;
end;

function SourceEntryOf(tables: Tables; s: Source): SourceWay;
var found: SourceWay;
begin
  assert HasSource(tables, s) "no entry for the source";
  for e: SourceWay do
    if tables.sources[e].live & tables.sources[e].source = s then found := e; end;
  end;
  return found;
end;

-- the source entry that an operation refills, charges or frees
function UsesSource(tables: Tables; kind: Kind; key: Key; source_way: SourceWay): boolean;
begin
  switch kind
  case Opener, Close, Commit:
    return HasSource(tables, SourceOf(key));
  case SourceStep:
    return tables.sources[source_way].live;
  else
    return false;
  end;
end;

function UsedEntry(tables: Tables; kind: Kind; key: Key; source_way: SourceWay): SourceWay;
begin
  if kind = SourceStep then return source_way; end;
  return SourceEntryOf(tables, SourceOf(key));
end;

function SourceElapsed(tables: Tables; kind: Kind; key: Key; source_way: SourceWay;
                       t: Tick): Tick;
begin
  if !UsesSource(tables, kind, key, source_way) then return 0; end;
  return Elapsed(t, tables.sources[UsedEntry(tables, kind, key, source_way)].stamp);
end;

-- valid map entries of the key's pair; K3's service has no pair
function MapHits(places: Places; key: Key): Hits;
var hits: Hits;
begin
  hits := 0;
  if key != K3 then
    for p: Place do
      if places[p] then hits := hits + 1; end;
    end;
  end;
  return hits;
end;

-- The pair of an opener comes from the map lookup of its pass, the pair of a decrement
-- from the key record that its read returned, which is the record of way 0 at the start.
function CountsPair(kind: Kind; hits: Hits): boolean;
begin
  switch kind
  case Opener:
    return hits > 0;
  case Close, Commit:
    if VARIANT = 11 then return hits > 0; end;
    return record_counted;
  else
    return false;
  end;
end;

function IsHost(kind: Kind): boolean;
begin
  return kind = QuotaWrite | kind = MapWriteNew | kind = MapClearOld;
end;

procedure ClearEntry(var entry: Entry);
begin
  undefine entry;
  entry.live := false;
end;

procedure ClearSource(var entry: SourceEntry);
begin
  undefine entry;
  entry.live := false;
end;

-- one operation on one copy of the tables; the decision of DECIDE
procedure Execute(kind: Kind; key: Key; way: Way; source_way: SourceWay; t: Tick;
                  is_stale: boolean; hits: Hits; value: Quota; tenant_elapsed: Tick;
                  source_elapsed: Tick; var tables: Tables; var writes: Writes;
                  var outcome: Outcome; var slot: Way);
var
  tenant_level: Tokens; source_level: Tokens;
  known: boolean; entry: SourceWay; room: boolean; spare: SourceWay;
  free: boolean; target: Way; matched: boolean;
  pair: boolean; step: Hits;
begin
  undefine writes;
  writes.bucket := false;
  writes.source := false;
  writes.source_stamp := false;
  writes.tenant := false;
  writes.tenant_stamp := false;
  writes.global := false;
  writes.pair := false;
  writes.quota := false;
  writes.map := false;
  slot := 0;
  pair := CountsPair(kind, hits);
  if VARIANT = 13 then step := hits; else step := 1; end;
  tenant_level := Level(tables.tenant_tokens, tenant_elapsed);

  switch kind
  case Opener:
    matched := false;
    free := false;
    for w: Way do
      if tables.bucket[w].live then
        if !matched & tables.bucket[w].key = key then matched := true; slot := w; end;
      elsif !free then
        free := true;
        target := w;
      end;
    end;
    known := HasSource(tables, SourceOf(key));
    room := false;
    for e: SourceWay do
      if !room & !tables.sources[e].live then room := true; spare := e; end;
    end;
    if known then
      entry := SourceEntryOf(tables, SourceOf(key));
      source_level := Level(tables.sources[entry].tokens, source_elapsed);
    else
      source_level := BURST;
    end;

    if matched then
      outcome := Matched;
    elsif tables.live_count >= global_limit then
      outcome := DenyGlobal;
    elsif !free then
      outcome := DenyTableFull;
    elsif tables.tenant_sessions >= session_limit then
      outcome := DenyTenantSessions;
    elsif tenant_level < 1 then
      outcome := DenyTenantRate;
    elsif !known & !room then
      outcome := DenySourceFull;
    elsif known & tables.sources[entry].sessions >= source_session_limit then
      outcome := DenySourceSessions;
    elsif source_level < 1 then
      outcome := DenySourceRate;
    elsif pair & tables.pair_sessions >= tables.quota then
      outcome := DenyService;
    else
      outcome := Admitted;
      slot := target;
      tables.bucket[target].live := true;
      tables.bucket[target].key := key;
      tables.bucket[target].counted := pair;
      if pair then
        tables.pair_sessions := tables.pair_sessions + step;
        writes.pair := true;
      end;
      if !known then
        entry := spare;
        tables.sources[entry].live := true;
        tables.sources[entry].source := SourceOf(key);
        tables.sources[entry].sessions := 0;
      end;
      tables.sources[entry].sessions := tables.sources[entry].sessions + 1;
      tables.sources[entry].tokens := source_level - 1;
      tables.sources[entry].stamp := t;
      tables.tenant_sessions := tables.tenant_sessions + 1;
      tables.tenant_tokens := tenant_level - 1;
      tables.tenant_stamp := t;
      tables.live_count := tables.live_count + 1;
      writes.bucket := true;
      writes.way := target;
      writes.source := true;
      writes.source_way := entry;
      writes.source_stamp := true;
      writes.tenant := true;
      writes.tenant_stamp := true;
      writes.global := true;
    end;

  case Close, Commit:
    slot := way;
    if is_stale then
      outcome := Restarted;
    else
      assert tables.bucket[way].live & tables.bucket[way].key = key
        "free of a way that no longer holds its connection";
      entry := SourceEntryOf(tables, SourceOf(key));
      assert tables.tenant_sessions > 0 & tables.sources[entry].sessions > 0 &
             tables.live_count > 0 "count goes negative";
      outcome := Closed;
      ClearEntry(tables.bucket[way]);
      tables.tenant_sessions := tables.tenant_sessions - 1;
      tables.sources[entry].sessions := tables.sources[entry].sessions - 1;
      tables.live_count := tables.live_count - 1;
      if pair then
        if tables.pair_sessions > 0 then tables.pair_sessions := tables.pair_sessions - 1; end;
        writes.pair := true;
      end;
      -- the last decrement frees an idle source at once
      if tables.sources[entry].sessions = 0 &
         Level(tables.sources[entry].tokens, source_elapsed) = BURST then
        ClearSource(tables.sources[entry]);
      end;
      writes.bucket := true;
      writes.way := way;
      writes.source := true;
      writes.source_way := entry;
      writes.tenant := true;
      writes.global := true;
    end;

  case TenantStep:
    outcome := Refilled;
    tables.tenant_tokens := tenant_level;
    tables.tenant_stamp := t;
    writes.tenant := true;
    writes.tenant_stamp := true;

  case SourceStep:
    if !tables.sources[source_way].live then
      outcome := Empty;
    else
      source_level := Level(tables.sources[source_way].tokens, source_elapsed);
      writes.source := true;
      writes.source_way := source_way;
      if tables.sources[source_way].sessions = 0 & source_level = BURST then
        outcome := Evicted;
        ClearSource(tables.sources[source_way]);
      else
        outcome := Refilled;
        tables.sources[source_way].tokens := source_level;
        tables.sources[source_way].stamp := t;
        writes.source_stamp := true;
      end;
    end;

  case QuotaWrite:
    outcome := Written;
    tables.quota := value;
    writes.quota := true;

  case MapWriteNew, MapClearOld:
    outcome := Written;
    writes.map := true;
    writes.place := kind = MapWriteNew ? 1 : 0;
    tables.places[writes.place] := kind = MapWriteNew;
  end;
end;

-- keep only what the operation writes
procedure Trim(var tables: Tables; writes: Writes);
begin
  for w: Way do
    if !writes.bucket | writes.way != w then undefine tables.bucket[w]; end;
  end;
  for e: SourceWay do
    if !writes.source | writes.source_way != e then undefine tables.sources[e]; end;
  end;
  if !writes.tenant then
    undefine tables.tenant_tokens;
    undefine tables.tenant_stamp;
    undefine tables.tenant_sessions;
  end;
  if !writes.global then undefine tables.live_count; end;
  if !writes.pair then undefine tables.pair_sessions; end;
  if !writes.quota then undefine tables.quota; end;
  for p: Place do
    if !writes.map | writes.place != p then undefine tables.places[p]; end;
  end;
end;

-- the entry, bucket word and tenant word that an older operation writes
procedure Forward(var view: Tables; from: Decision);
begin
  if from.valid then
    if from.writes.bucket then
      view.bucket[from.writes.way] := from.word.bucket[from.writes.way];
    end;
    if from.writes.source then
      view.sources[from.writes.source_way] := from.word.sources[from.writes.source_way];
    end;
    if from.writes.tenant then
      view.tenant_tokens := from.word.tenant_tokens;
      view.tenant_stamp := from.word.tenant_stamp;
      view.tenant_sessions := from.word.tenant_sessions;
    end;
  end;
end;

-- the forward of an earlier plan, which gave DECIDE the numbers of a matched entry only
procedure ForwardNumbers(var view: Tables; from: Decision);
var e: SourceWay;
begin
  if from.valid then
    if from.writes.source then
      e := from.writes.source_way;
      if view.sources[e].live & from.word.sources[e].live then
        view.sources[e].sessions := from.word.sources[e].sessions;
        view.sources[e].tokens := from.word.sources[e].tokens;
        view.sources[e].stamp := from.word.sources[e].stamp;
      end;
    end;
    if from.writes.tenant then
      view.tenant_tokens := from.word.tenant_tokens;
      view.tenant_stamp := from.word.tenant_stamp;
      view.tenant_sessions := from.word.tenant_sessions;
    end;
  end;
end;

-- the session word of an older operation of the same pair; with one pair in the model the
-- compare of pair indices comes down to the write enable
procedure ForwardPair(var view: Tables; from: Decision);
begin
  if from.valid & from.writes.pair then view.pair_sessions := from.word.pair_sessions; end;
end;

-- Host writes reach memory here and are never forwarded, because of ARB's hold.
procedure Store(from: Decision);
begin
  Forward(memory, from);
  if from.writes.global then memory.live_count := from.word.live_count; end;
  ForwardPair(memory, from);
  if from.valid & from.writes.quota then memory.quota := from.word.quota; end;
  if from.valid & from.writes.map then
    memory.places[from.writes.place] := from.word.places[from.writes.place];
  end;
end;

function Idle(): Operation;
var op: Operation;
begin
  undefine op;
  op.valid := false;
  return op;
end;

function NoDecision(): Decision;
var d: Decision;
begin
  undefine d;
  d.valid := false;
  return d;
end;

function Frees(from: Decision; w: Way): boolean;
begin
  return from.valid & from.writes.bucket & from.writes.way = w;
end;

-- one issue slot, cycle A then cycle B, with the operation that ARB issues in it
procedure RunSlot(issue: Operation);
var
  writing: Decision;
  decide: Operation;
  read: Tables;
  session_read: PairCount;
  view: Tables;
  tenant_elapsed: Tick;
  source_elapsed: Tick;
  matched: Intervals;
  is_stale: boolean;
  made: Decision;
  outcome: Outcome;
  slot: Way;
  expect_writes: Writes;
  expect_outcome: Outcome;
  expect_slot: Way;
  expect_hits: Hits;
  seen_count: PairCount;
begin
  writing := decided[0];
  decide := pipe[6];
  undefine read;
  undefine session_read;
  undefine matched;
  made := NoDecision();

  -- cycle A: READ, block RAM read at the end of the cycle, service map lookup
  if pipe[3].valid then
    read := memory;
    undefine read.live_count;
    undefine read.pair_sessions;
    undefine read.places;
    undefine read.quota;
    if pipe[3].kind = Opener | pipe[3].kind = Close | pipe[3].kind = Commit then
      pipe[3].hits := MapHits(memory.places, pipe[3].key);
    end;
  end;

  -- cycle A: MATCH, session memory read at the end of the cycle
  if pipe[5].valid & CountsPair(pipe[5].kind, pipe[5].hits) then
    session_read := memory.pair_sessions;
  end;

  -- cycle A: DECIDE takes the forward from WRITE and the live count register
  if decide.valid then
    view := word[6];
    view.live_count := memory.live_count;
    tenant_elapsed := intervals.tenant;
    source_elapsed := intervals.source;
    if VARIANT != 4 & writing.valid then
      if VARIANT = 5 then
        ForwardNumbers(view, writing);
      else
        Forward(view, writing);
      end;
      if writing.writes.global then view.live_count := writing.word.live_count; end;
      if VARIANT != 3 then
        if writing.writes.tenant_stamp then tenant_elapsed := intervals.ahead; end;
        if writing.writes.source_stamp &
           UsesSource(view, decide.kind, decide.key, decide.source_way) &
           UsedEntry(view, decide.kind, decide.key, decide.source_way) =
             writing.writes.source_way then
          source_elapsed := intervals.ahead;
        end;
      end;
    end;

    -- session word, write-behind register 1 first so that WRITE wins
    if CountsPair(decide.kind, decide.hits) then
      view.pair_sessions := session_word;
      if VARIANT != 8 & VARIANT != 9 then ForwardPair(view, decided[1]); end;
      if VARIANT != 8 & VARIANT != 10 then ForwardPair(view, writing); end;
      if decide.kind = Opener then view.quota := decide.quota; end;
    end;
  end;

  -- cycle A: WRITE, block RAMs and the live count register at the end of the cycle
  if writing.valid then
    Store(writing);
  end;

  -- cycle B: MATCH, oldest forward first so that the youngest wins
  if pipe[5].valid then
    if VARIANT != 1 & VARIANT != 2 then Forward(word[5], decided[2]); end;
    if VARIANT != 1 then Forward(word[5], decided[1]); end;
    Forward(word[5], writing);
    matched.tenant := Elapsed(pipe[5].now, word[5].tenant_stamp);
    matched.source := SourceElapsed(word[5], pipe[5].kind, pipe[5].key, pipe[5].source_way,
                                    pipe[5].now);
    if decide.valid then
      matched.ahead := Elapsed(pipe[5].now, decide.now);
    end;
  end;

  -- cycle B: MATCH, quota value of the class after the write of cycle A
  if pipe[5].valid & pipe[5].kind = Opener & pipe[5].hits > 0 then
    pipe[5].quota := memory.quota;
  end;

  -- cycle B: DECIDE, stale decision, verdict and write fields
  if decide.valid then
    is_stale := false;
    if decide.kind = Close | decide.kind = Commit then
      if VARIANT = 7 then
        is_stale := decide.stale_at_issue;
      else
        is_stale := stale[decide.way];
        if VARIANT != 6 & Frees(writing, decide.way) then is_stale := true; end;
      end;
    end;
    if CountsPair(decide.kind, decide.hits) then seen_count := view.pair_sessions; end;
    Execute(decide.kind, decide.key, decide.way, decide.source_way, decide.now, is_stale,
            decide.hits, decide.quota, tenant_elapsed, source_elapsed, view, made.writes,
            outcome, slot);
    Trim(view, made.writes);
    made.valid := true;
    made.word := view;
  end;

  -- slot edge: WRITE marks the pending reads of the way it inserts or frees
  if writing.valid then
    if writing.writes.bucket then stale[writing.writes.way] := true; end;
    assert memory = reference & stale = reference_stale
      "tables differ from one-at-a-time execution";
  end;

  -- The quota in force for an opener is the value of the last quota write issued before
  -- it, which the reference holds now. The count is the one that DECIDE saw, which the
  -- comparison with the reference checks. Every opener of the pair that a map entry names
  -- throughout the run is counted against it.
  if decide.valid & decide.kind = Opener then
    expect_hits := MapHits(reference.places, decide.key);
    if CountsPair(Opener, decide.hits) & CountsPair(Opener, expect_hits) &
       (outcome = Admitted | outcome = DenyService) then
      assert (outcome = Admitted) = (seen_count < reference.quota)
        "service check against a quota not in force";
    end;
    assert !(outcome = Admitted & pair_configured & decide.key != K3) |
           CountsPair(Opener, decide.hits)
      "opener of a configured pair admitted without its count";
  end;

  -- the reference takes the operation in DECIDE, after every older one
  if decide.valid then
    is_stale := false;
    if decide.kind = Close | decide.kind = Commit then
      is_stale := reference_stale[decide.way];
    end;
    Execute(decide.kind, decide.key, decide.way, decide.source_way, decide.now, is_stale,
            MapHits(reference.places, decide.key), decide.quota,
            Elapsed(decide.now, reference.tenant_stamp),
            SourceElapsed(reference, decide.kind, decide.key, decide.source_way, decide.now),
            reference, expect_writes, expect_outcome, expect_slot);
    if expect_writes.bucket then reference_stale[expect_writes.way] := true; end;
    assert outcome = expect_outcome & slot = expect_slot
      "outcome differs from one-at-a-time execution";
  end;

  -- slot edge: stage registers
  intervals := matched;
  if isundefined(session_read) then
    undefine session_word;
  else
    session_word := session_read;
  end;
  decided[2] := decided[1];
  decided[1] := writing;
  decided[0] := made;
  word[6] := word[5];
  word[5] := word[4];
  word[4] := read;
  for s: Stage do
    if s < 6 then pipe[7 - s] := pipe[6 - s]; end;
  end;
  pipe[1] := issue;

  -- the hold counts the slots after a host write, and matters no more once all issued
  if issue.valid & IsHost(issue.kind) then
    hold := HOST_HOLD;
  elsif hold > 0 then
    hold := hold - 1;
  end;
  if issued = OPS then hold := 0; end;
end;

function Issue(kind: Kind; key: Key; way: Way; source_way: SourceWay): Operation;
var op: Operation;
begin
  undefine op;
  op.valid := true;
  op.kind := kind;
  op.key := key;
  op.way := way;
  op.source_way := source_way;
  op.now := now;
  if VARIANT = 7 & (kind = Close | kind = Commit) then op.stale_at_issue := stale[way]; end;
  op.hits := 0;
  op.quota := 0;
  return op;
end;

function HostWrite(kind: Kind; value: Quota): Operation;
var op: Operation;
begin
  op := Issue(kind, K1, 0, 0);
  if kind = QuotaWrite then op.quota := value; end;
  return op;
end;

-- ARB issues nothing in the hold, and a host write also waits there for the result of
-- the one before
function MayIssue(): boolean;
begin
  return issued - host_issued < OPS - HOST & (hold = 0 | VARIANT = 12);
end;

function MayWrite(): boolean;
begin
  return issued < OPS & hold = 0;
end;

function Drained(): boolean;
begin
  return (forall s: Stage do !pipe[s].valid end) & !decided[0].valid;
end;

-- a tick matters only to operations still to issue
rule "tick"
  now < MAX_TICK & issued < OPS
==>
begin
  now := now + 1;
end;

-- host writes, then new connections, so that a counterexample prefers them

ruleset written: Quota do
  rule "issue a quota write"
    HOST = 1 & MayWrite() & host_issued = 0
  ==>
  begin
    issued := issued + 1;
    host_issued := host_issued + 1;
    RunSlot(HostWrite(QuotaWrite, written));
  end;
end;

-- a move writes the new place (1) before it clears the old one (0)
ruleset place: Place do
  rule "issue a map write"
    HOST = 2 & MayWrite() & host_issued = ((place = 1) = (VARIANT != 14) ? 0 : 1)
  ==>
  begin
    issued := issued + 1;
    host_issued := host_issued + 1;
    RunSlot(HostWrite(place = 1 ? MapWriteNew : MapClearOld, 0));
  end;
end;

ruleset k: Key do
  rule "issue an opener"
    MayIssue() & !opened[k] & (HOST = 0 | k != K3)
  ==>
  begin
    issued := issued + 1;
    opened[k] := true;
    RunSlot(Issue(Opener, k, 0, 0));
  end;
end;

-- the tag read of the scanner and the verify read of a FIN were taken before the run, on
-- way 0 with K1, the only way that can be live at the start
ruleset w: Way do
  rule "issue a commit"
    MayIssue() & pending_read[w] & !committed[w]
  ==>
  begin
    issued := issued + 1;
    committed[w] := true;
    RunSlot(Issue(Commit, K1, w, 0));
  end;

  rule "issue a close"
    MayIssue() & pending_read[w]
  ==>
  begin
    issued := issued + 1;
    RunSlot(Issue(Close, K1, w, 0));
  end;
end;

rule "issue a tenant step"
  HOST = 0 & MayIssue()
==>
begin
  issued := issued + 1;
  RunSlot(Issue(TenantStep, K1, 0, 0));
end;

ruleset e: SourceWay do
  rule "issue a source step"
    HOST = 0 & MayIssue()
  ==>
  begin
    issued := issued + 1;
    RunSlot(Issue(SourceStep, K1, 0, e));
  end;
end;

ruleset k: Key do
  rule "issue a repeated opener"
    MayIssue() & opened[k] & (HOST = 0 | k != K3)
  ==>
  begin
    issued := issued + 1;
    RunSlot(Issue(Opener, k, 0, 0));
  end;
end;

rule "bubble"
  true
==>
begin
  RunSlot(Idle());
end;

-- Way 0 free or live with K1, the source of P absent, lingering or charged, and every
-- limit. The loosest tenant comes first, so that a counterexample prefers two openers.
-- The pair's map entry is valid or not, and the record of K1 names the pair as counted or
-- not, so a pair removed or added since K1 was admitted is covered. A quota of 2 is taken
-- only with K1 counted, and 1 otherwise, so the count starts one below the quota or at it.
-- The entry is in its old place, and runs with host writes take it as valid.
ruleset occupied: 0..1; lingering: 0..1; spent: 0..1; tight: 0..1;
        source_tight: 0..1; global: 0..1; mapped: 0..1; counted: 0..1; quota: 1..2 do
  startstate "tables"
  begin
    undefine memory;
    for w: Way do ClearEntry(memory.bucket[w]); end;
    for e: SourceWay do ClearSource(memory.sources[e]); end;
    if occupied = 1 | lingering = 1 then
      memory.sources[0].live := true;
      memory.sources[0].source := P;
      memory.sources[0].sessions := occupied;
      memory.sources[0].tokens := BURST - 1;
      memory.sources[0].stamp := 0;
    end;
    pair_configured := mapped = 1 | HOST != 0;
    record_counted := occupied = 1 & counted = 1;
    memory.places[0] := pair_configured;
    memory.places[1] := false;
    if !pair_configured then
      undefine memory.quota;
    elsif record_counted then
      memory.quota := quota;
    else
      memory.quota := 1;
    end;
    if occupied = 1 then
      memory.bucket[0].live := true;
      memory.bucket[0].key := K1;
      memory.bucket[0].counted := record_counted;
    end;
    memory.pair_sessions := record_counted ? 1 : 0;
    memory.live_count := occupied;
    memory.tenant_sessions := occupied;
    memory.tenant_tokens := BURST - spent;
    memory.tenant_stamp := 0;
    reference := memory;
    for w: Way do
      stale[w] := false;
      pending_read[w] := memory.bucket[w].live;
      committed[w] := false;
    end;
    reference_stale := stale;
    for k: Key do opened[k] := false; end;
    opened[K1] := occupied = 1;
    session_limit := 2 - tight;
    source_session_limit := 2 - source_tight;
    if global = 0 then global_limit := WAYS + 1; else global_limit := 1; end;
    for s: Stage do pipe[s] := Idle(); end;
    for r: Retire do decided[r] := NoDecision(); end;
    undefine word;
    undefine session_word;
    undefine intervals;
    now := 0;
    issued := 0;
    host_issued := 0;
    hold := 0;
  end;
end;

invariant "counts equal live entries"
  reference.tenant_sessions = reference.live_count &
  reference.live_count = (reference.bucket[0].live ? 1 : 0) + (reference.bucket[1].live ? 1 : 0) &
  forall e: SourceWay do
    reference.sources[e].live ->
      reference.sources[e].sessions =
        (reference.bucket[0].live & SourceOf(reference.bucket[0].key) = reference.sources[e].source
           ? 1 : 0) +
        (reference.bucket[1].live & SourceOf(reference.bucket[1].key) = reference.sources[e].source
           ? 1 : 0)
  end &
  forall w: Way do
    reference.bucket[w].live -> HasSource(reference, SourceOf(reference.bucket[w].key))
  end;

invariant "pair count equals its counted entries"
  reference.pair_sessions =
    (reference.bucket[0].live & reference.bucket[0].counted ? 1 : 0) +
    (reference.bucket[1].live & reference.bucket[1].counted ? 1 : 0);

invariant "no connection in two ways"
  !(reference.bucket[0].live & reference.bucket[1].live &
    reference.bucket[0].key = reference.bucket[1].key);

invariant "drained pipeline holds the reference tables"
  Drained() -> (memory = reference & stale = reference_stale);
