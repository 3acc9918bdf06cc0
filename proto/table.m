-- Message-level model of the connection table protocol: first and second passes,
-- verifies over SDRAM, inserts with their record writes, expiry and host delete.
-- Every core operation is one atomic step, because the pipeline model shows that the
-- pipeline equals one-at-a-time execution. SDRAM keeps the order of requests to one
-- record and may reorder requests to different records.

const
  -- 0 is the protocol as specified. Each other value removes one rule: 1 lets SDRAM
  -- reorder requests to one record, 2 keeps a free from marking reads stale, 3 keeps an
  -- insert from clearing failed-slot masks, 4 makes the second pass ignore the stale bit,
  -- 5 marks only reads still in flight.
  VARIANT: 0;

  PENDING: 2;
  QUEUE: 4;
  AGE_LIMIT: 1;
  SESSION_LIMIT: 2;
  SOURCE_SESSION_LIMIT: 1;
  GLOBAL_LIMIT: 2;

type
  Slot: 0..3;            -- 0 and 1 are half A ways 0 and 1, 2 and 3 half B
  Pend: scalarset(PENDING);
  QIndex: 0..QUEUE-1;
  QCount: 0..QUEUE;
  Age: 0..AGE_LIMIT;
  Count: 0..3;
  Tenant: 1..2;

  -- K1 is a TCP connection of tenant 1, K2 and K3 UDP flows of tenant 2, all with
  -- one signature
  Key: enum { K1, K2, K3 };
  KeyRecord: enum { RNone, RK1, RK2, RK3 };

  EntryState: enum { Free, Udp, TcpOpening, TcpOpen };

  Entry: record
    state: EntryState;
    age: Age;
  end;

  Kind: enum { Lookup, Delete, Expiry };
  Packet: enum { Syn, Ack, Fin, CloseMsg, Data };
  Phase: enum { Reading, Returned };

  Pending: record
    busy: boolean;
    kind: Kind;
    key: Key;
    packet: Packet;
    phase: Phase;
    slot: Slot;
    stale: boolean;
    mask: array [Slot] of boolean;
    owed: boolean;           -- a verdict or host result is still owed
    data: KeyRecord;
  end;

  Request: record
    write: boolean;
    slot: Slot;
    tag: Pend;
    data: KeyRecord;
    expect: KeyRecord;          -- latest record issued before this read
  end;

var
  table: array [Slot] of Entry;
  memory: array [Slot] of KeyRecord;
  latest: array [Slot] of KeyRecord;
  pending: array [Pend] of Pending;
  queue: array [QIndex] of Request;
  queued: QCount;
  live_count: 0..4;
  sessions: array [Tenant] of Count;
  source_sessions: array [Tenant] of Count;
  tokens: array [Tenant] of 0..1;

-- keys and records

function RecordOf(k: Key): KeyRecord;
begin
  switch k
  case K1: return RK1;
  case K2: return RK2;
  else return RK3;
  end;
end;

function TenantOf(r: KeyRecord): Tenant;
begin
  if r = RK1 then return 1; else return 2; end;
end;

function IsOpener(p: Pend): boolean;
begin
  return pending[p].kind = Lookup &
         (pending[p].packet = Syn | pending[p].packet = Data);
end;

function IsLive(s: Slot): boolean;
begin
  return table[s].state != Free;
end;

function KeyLive(k: Key): boolean;
begin
  return exists s: Slot do IsLive(s) & latest[s] = RecordOf(k) end;
end;

function LiveOf(t: Tenant): 0..4;
var n: 0..4;
begin
  n := 0;
  for s: Slot do
    if IsLive(s) & TenantOf(latest[s]) = t then n := n + 1; end;
  end;
  return n;
end;

-- SDRAM request queue

-- The queue is kept sorted by slot, oldest first within a slot. Only the order of
-- requests to one record matters, so this loses nothing and saves many states.
procedure Push(write: boolean; s: Slot; tag: Pend; data: KeyRecord);
var at: QIndex;
begin
  assert queued < QUEUE "SDRAM request queue overflow";
  at := queued;
  for j: QIndex do
    if j < queued & queue[j].slot > s & at = queued then at := j; end;
  end;
  for j: QIndex do
    if QUEUE - 1 - j > at & QUEUE - 1 - j <= queued then
      queue[QUEUE - 1 - j] := queue[QUEUE - 2 - j];
    end;
  end;
  undefine queue[at];
  queue[at].write := write;
  queue[at].slot := s;
  if write then
    queue[at].data := data;
    latest[s] := data;
  else
    queue[at].tag := tag;
    queue[at].expect := latest[s];
  end;
  queued := queued + 1;
end;

procedure Pop(i: QIndex);
begin
  for j: QIndex do
    if j >= i & j < queued - 1 then
      queue[j] := queue[j + 1];
    end;
  end;
  undefine queue[queued - 1];
  queued := queued - 1;
end;

-- verdicts and pending entries

procedure Answer(p: Pend);
begin
  assert pending[p].owed "second verdict or result for one descriptor";
  pending[p].owed := false;
end;

procedure Release(p: Pend);
begin
  assert !pending[p].owed "descriptor left without a verdict";
  undefine pending[p];
  pending[p].busy := false;
end;

-- table updates

procedure MarkStale(s: Slot);
begin
  for p: Pend do
    if pending[p].busy & !isundefined(pending[p].slot) & pending[p].slot = s &
       (VARIANT != 5 | pending[p].phase = Reading) then
      pending[p].stale := true;
    end;
  end;
end;

procedure FreeSlot(s: Slot; r: KeyRecord);
var t: Tenant;
begin
  assert IsLive(s) "free of a free slot";
  assert r = latest[s] "decrement with the tenant of another record";
  t := TenantOf(r);
  assert sessions[t] > 0 & source_sessions[t] > 0 & live_count > 0 "count goes negative";
  sessions[t] := sessions[t] - 1;
  source_sessions[t] := source_sessions[t] - 1;
  live_count := live_count - 1;
  table[s].state := Free;
  undefine table[s].age;
  if VARIANT != 2 then
    MarkStale(s);
  end;
end;

function FreeWays(half: 0..1): 0..2;
var n: 0..2;
begin
  n := 0;
  for w: 0..1 do
    if !IsLive(half * 2 + w) then n := n + 1; end;
  end;
  return n;
end;

procedure Insert(p: Pend);
var half: 0..1; s: Slot; r: KeyRecord;
begin
  if FreeWays(1) > FreeWays(0) then half := 1; else half := 0; end;
  if !IsLive(half * 2) then s := half * 2; else s := half * 2 + 1; end;
  assert !IsLive(s) "insert into a live slot";
  r := RecordOf(pending[p].key);
  if pending[p].key = K1 then
    table[s].state := TcpOpening;
  else
    table[s].state := Udp;
  end;
  table[s].age := 0;
  Push(true, s, p, r);
  MarkStale(s);
  if VARIANT != 3 then
    for q: Pend do
      if pending[q].busy & pending[q].kind != Expiry then
        pending[q].mask[s] := false;
      end;
    end;
  end;
  sessions[TenantOf(r)] := sessions[TenantOf(r)] + 1;
  source_sessions[TenantOf(r)] := source_sessions[TenantOf(r)] + 1;
  live_count := live_count + 1;
  tokens[TenantOf(r)] := 0;
end;

-- admission of an opener with no verified entry
procedure Admit(p: Pend);
var t: Tenant;
begin
  assert !KeyLive(pending[p].key) "admission runs while the connection is live";
  t := TenantOf(RecordOf(pending[p].key));
  if live_count >= GLOBAL_LIMIT then
    Answer(p);
  elsif FreeWays(0) = 0 & FreeWays(1) = 0 then
    Answer(p);
  elsif sessions[t] >= SESSION_LIMIT then
    Answer(p);
  elsif tokens[t] = 0 then
    Answer(p);
  elsif source_sessions[t] >= SOURCE_SESSION_LIMIT then
    Answer(p);
  else
    Insert(p);
    Answer(p);
  end;
end;

-- one pass: steps 1 to 3 of the pass rules
procedure Pass(p: Pend);
var found: boolean; s: Slot;
begin
  undefine pending[p].slot;
  undefine pending[p].phase;
  undefine pending[p].data;
  found := false;
  for c: Slot do
    if !found & IsLive(c) & !pending[p].mask[c] then
      found := true;
      s := c;
    end;
  end;

  -- TCP segments that do not open get their verdict here
  if pending[p].kind = Lookup & pending[p].owed &
     (pending[p].packet = Ack | pending[p].packet = Fin) then
    Answer(p);
  end;

  if found then
    pending[p].phase := Reading;
    pending[p].slot := s;
    pending[p].stale := false;
    Push(false, s, p, RNone);
  else
    if IsOpener(p) then
      Admit(p);
    elsif pending[p].owed then
      Answer(p);
    end;
    Release(p);
  end;
end;

procedure Start(p: Pend; kind: Kind; k: Key; packet: Packet);
begin
  undefine pending[p];
  pending[p].busy := true;
  pending[p].kind := kind;
  pending[p].key := k;
  if kind = Lookup then
    pending[p].packet := packet;
  end;
  for c: Slot do pending[p].mask[c] := false; end;
  pending[p].stale := false;
  pending[p].owed := !(kind = Lookup & packet = CloseMsg);
  Pass(p);
end;

-- descriptors and host operations

ruleset p: Pend do
  ruleset packet: Packet do
    rule "descriptor of K1"
      packet != Data & !pending[p].busy & queued < QUEUE
    ==>
    begin
      Start(p, Lookup, K1, packet);
    end;
  end;

  ruleset k: Key do
    rule "datagram"
      k != K1 & !pending[p].busy & queued < QUEUE
    ==>
    begin
      Start(p, Lookup, k, Data);
    end;

    rule "host delete"
      !pending[p].busy & queued < QUEUE
    ==>
    begin
      Start(p, Delete, k, Data);
    end;
  end;
end;

ruleset t: Tenant do
  rule "tenant refill"
    tokens[t] = 0
  ==>
  begin
    tokens[t] := 1;
  end;
end;

-- scanner

ruleset s: Slot do
  rule "scanner ages an entry"
    IsLive(s) & table[s].age < AGE_LIMIT
  ==>
  begin
    table[s].age := table[s].age + 1;
  end;
end;

ruleset s: Slot; p: Pend do
  rule "scanner tag read"
    IsLive(s) & table[s].age = AGE_LIMIT & !pending[p].busy & queued < QUEUE
  ==>
  begin
    undefine pending[p];
    pending[p].busy := true;
    pending[p].kind := Expiry;
    pending[p].phase := Reading;
    pending[p].slot := s;
    pending[p].stale := false;
    pending[p].owed := false;
    Push(false, s, p, RNone);
  end;
end;

-- SDRAM completes any request with no older request to the same record

ruleset i: QIndex do
  rule "SDRAM completes a request"
    i < queued & (VARIANT = 1 | i = 0 | queue[i - 1].slot != queue[i].slot)
  ==>
  var p: Pend;
  begin
    if queue[i].write then
      memory[queue[i].slot] := queue[i].data;
    else
      assert memory[queue[i].slot] = queue[i].expect "verify read misses the latest record";
      p := queue[i].tag;
      assert pending[p].busy & pending[p].phase = Reading & pending[p].slot = queue[i].slot
        "read response for a pending entry that is not waiting for it";
      pending[p].phase := Returned;
      pending[p].data := memory[queue[i].slot];
    end;
    Pop(i);
  end;
end;

-- second passes and expiry commits

ruleset p: Pend do
  rule "second pass"
    pending[p].busy & pending[p].kind != Expiry & pending[p].phase = Returned & queued < QUEUE
  ==>
  var s: Slot;
  begin
    s := pending[p].slot;
    if pending[p].stale & VARIANT != 4 then
      for c: Slot do pending[p].mask[c] := false; end;
      pending[p].stale := false;
      Pass(p);
    elsif pending[p].data = RecordOf(pending[p].key) then
      assert IsLive(s) & latest[s] = pending[p].data "verified slot no longer holds the key";
      if pending[p].kind = Delete then
        FreeSlot(s, pending[p].data);
        Answer(p);
      else
        table[s].age := 0;
        switch pending[p].packet
        case Syn, Data:
          Answer(p);
        case Ack:
          assert !pending[p].owed "TCP segment without a first-pass verdict";
          if table[s].state = TcpOpening then table[s].state := TcpOpen; end;
        case Fin, CloseMsg:
          FreeSlot(s, pending[p].data);
        end;
      end;
      Release(p);
    else
      pending[p].mask[s] := true;
      Pass(p);
    end;
  end;

  rule "expiry commit"
    pending[p].busy & pending[p].kind = Expiry & pending[p].phase = Returned
  ==>
  var s: Slot;
  begin
    s := pending[p].slot;
    if !pending[p].stale & table[s].age = AGE_LIMIT then
      FreeSlot(s, pending[p].data);
    end;
    Release(p);
  end;
end;

startstate "empty tables"
begin
  for s: Slot do
    table[s].state := Free;
    undefine table[s].age;
    memory[s] := RNone;
    latest[s] := RNone;
  end;
  for p: Pend do
    undefine pending[p];
    pending[p].busy := false;
  end;
  undefine queue;
  queued := 0;
  live_count := 0;
  for t: Tenant do
    sessions[t] := 0;
    source_sessions[t] := 0;
    tokens[t] := 1;
  end;
end;

-- invariants of the specification

invariant "tenant and source counts equal live entries"
  forall t: Tenant do
    sessions[t] = LiveOf(t) & source_sessions[t] = LiveOf(t)
  end;

invariant "one live entry per connection"
  forall s: Slot do forall c: Slot do
    (s != c & IsLive(s) & IsLive(c)) -> latest[s] != latest[c]
  end end;

invariant "live count equals live entries"
  live_count = (IsLive(0) ? 1 : 0) + (IsLive(1) ? 1 : 0) + (IsLive(2) ? 1 : 0) + (IsLive(3) ? 1 : 0);

invariant "live entries hold a valid record of their protocol"
  forall s: Slot do
    IsLive(s) -> ((latest[s] = RK1 & (table[s].state = TcpOpening | table[s].state = TcpOpen)) |
                ((latest[s] = RK2 | latest[s] = RK3) & table[s].state = Udp))
  end;

liveness "every operation can complete"
  queued = 0 & forall p: Pend do !pending[p].busy end;
