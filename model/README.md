# Core model

The model is a bit-exact C++17 copy of the admission core, written from the formats chapter
and the core chapter of the specification. It keeps the same tables as the core (signature
table, source table, tenant map, tenant configuration and state, statistics, live count and
the verify-pending table) plus an image of the key records in SDRAM. Release 1.1 adds the service quota: the five
tables of the service map, the 2,048 session counts and the 32 quota values. It runs each operation
to completion in the order the core issued it, which is the result the pipeline forwarding
must reproduce, and returns what the core must send for it.

`make -C model test` builds the static library `build/model/libcacmodel.a`, runs the unit
tests and a short variant of the service map placement run, which must also fail when each
add's writes are issued in reverse order. `make -C model runs` runs the five sizing runs and
rewrites their records in `runs/`.

## Interface

`cac::Core::issue(kind, pending, tick, payload)` takes one entry of the issue trace and
returns an `Outputs` with the verdict, SDRAM request, denial record and host result that the
operation produces, each optional. Typed calls (`first_pass`, `second_pass`, `commit`,
`scanner_step`, `host`, `delete_pass`) do the same from unpacked fields. Every packed format
has `pack` and `unpack` in `cac/formats.hpp`, bit for bit as in the SystemVerilog package.

After every operation the model checks the invariants of every tenant and source the
operation touched, against a shadow of the live keys kept apart from the modelled counters:

| Check | Fails when |
|---|---|
| Tenant sessions | a tenant's count differs from its live entries, or admitted minus expired differs from it |
| Source sessions | a source entry's count differs from its live entries |
| Live count | the live count differs from the live entries |
| Decrement | a count would go negative, or a free hits a slot with no live connection |
| One entry per key | a connection is inserted while it is live |
| No drop of established traffic | an opener of a live connection is denied |
| One verdict | a descriptor gets two verdicts, or its pending entry is released without one |
| SDRAM order | a returned record differs from the image when the read was issued |
| Trace | a second pass or commit names a pending entry with no read, or a first pass takes a busy one |

| Pair sessions | a pair's count differs from the live entries whose record names it (service field `{1, pair}`), a decrement would take it below zero, or a record's service field differs from what its insert wrote |
| Service map | two valid entries for one pair key name different pairs or classes when an opener looks the key up |

`check_all()` recounts every table from scratch. A violation throws `cac::Violation`, or is
collected in `violations` when `throw_on_violation` is cleared.

A host state write takes the tokens and sessions from its argument and stores the tick of
its own issue as the stamp, because the host cannot read the tick count.

`cac::Driver` plays descriptors and host operations through the model on its own, with the
core's issue priority, a scanner on the core's schedule (below), and SDRAM reads answered
after a random latency. It counts one issue a cycle and has no probe, no pipeline and no
host-write hold, seed rebuild or Room rule. `cac::forward_reference` gives the expected
output frames of one direction from its input frames and their verdicts.

## Scanner schedule

`cac::ScanSchedule` (`cac/scan_schedule.hpp`) keeps the scanner's two registers, the slots
since the last step (saturating at 16,383) and that step's lag behind the schedule
(saturating at SCAN_LAG_MAX, 65,535). A step is due when `since + lag >= G + 1` and
`since >= min(G, 32) + 1`, with G the SCAN_GAP in force, so a wait does not move the steps
behind it and a walk that has fallen behind catches up 33 slots apart. A SCAN_GAP write
changes only G.

| Call | Result |
|---|---|
| `due(gap)`, `slots_to_due(gap)` | due test, slots left until due |
| `slots_overdue(gap)`, `overdue(gap)` | slots past the due slot, at least SCAN_OVERDUE_SLOTS (64) |
| `advance(slots)` | slot edges passed |
| `issue(gap)` | a step issues in the current slot: `lag += since - (G + 1)`, `since = 0` |

SCAN_WAIT_BOUND is the longest that a due step can wait (W), as the specification derives
it, 365 slots (core chapter, Scanner). The walk tests in `tests/test_walk.cpp` run the
longest walk (82,944 steps, every bucket full of expiring entries) at SCAN_GAP 1,600 with
every step held W slots past its due slot, with the watched tenant's first store in the last
slot of a tick, and require it to fit 2^27 - 2^13 slots with the unwrapped refill. The same
walk under the release 1.2 rule (each step due SCAN_GAP + 1 slots after the last issue) must
break both. A third test checks `max(N (G + 1), N (33 + W)) + W <= 2^27 - 2^13` at every
SCAN_GAP from 32 to 1,600 and prints the highest W that the bound allows, 1,585 slots.

## Service quota

The pair key is `cac::PairKey` (`PairKey::of(tenant, receive_port, tuple)` takes the local
port on an even port and the peer port on an odd one, `pack()` gives the 28-bit key). The
fixed pair hash is `pair_quotient(key)`, `pair_set(key, table)` and its inverse
`pair_key_at(table, set, quotient)` in `cac/hash.hpp`, with the masks of the formats chapter
in `PAIR_SET_MASK`. A unit test reads the masks from the package and the formats chapter and
compares them with the model's.

| Call | Result |
|---|---|
| `host_service_write(table, set, entry)` | host operation 9, `ServiceEntry` {valid, quotient, pair, quota_class} |
| `host_quota_write(quota_class, value)` | host operation 10 |
| `host_service_read(pair)` | host operation 11, the count in `HostResult::data[15:0]` |
| `Core::lookup_pair(key, &quota_class)` | pair index of a configured key, else -1 |
| `Core::service_count(pair)`, `Core::quota(quota_class)`, `Core::service_entry(table, set)` | inspection |
| `Core::corrupt_service_count(pair, count)` | overwrites a count, for tests of the checks only |

`cac::ServicePlace` (`cac/service_place.hpp`) is the host's placement routine. It keeps the
host's image of the map, and `add(pair_key, pair, quota_class)`, `remove(pair_key)`,
`change_class(pair_key, quota_class)` and `move(pair_key, table)` each return a `Placement`:
`ok`, the number of entries moved, and the writes in the order they must be issued, each
with `request()` giving the host operation 9. An add that finds all five places taken moves
entries along the shortest augmenting path, writing the last entry of the path at its free
place first and the new key last, so every key is found between any two writes. A call that
fails returns no writes and changes nothing.

## Reading of the specification

Where the formats chapter leaves a choice open, the model takes the following reading.

| Point | Model |
|---|---|
| Descriptor width | 143 bits as in the package (the field table also sums to 143), trace payload `[142:0]` |
| Denial record time | bit 14 of the tick is rebuilt from the wraps of the 14-bit trace tick, counted from reset |
| Stale second pass | reported as kind 2 with no output, then restarted as kind 1 (kind 6 for a delete) on the same pending entry; a kind 1 on a stale entry without the kind 2 is also taken as its restart |
| Close message | never opens and never gets a verdict; when it verifies it closes on FIN or RST unless its flags make it an opener, and otherwise changes nothing |
| Source free | on the scanner's source walk, and at a decrement that leaves the entry with no sessions and full tokens when `free_source_on_decrement` is set, as the core chapter requires |
| Decrement | stores no refill in the tenant or source bucket |
| Flush commit | frees only an entry whose record names the flushed tenant; an entry of another tenant at age 15 waits for the next walk |
| Scanner index | buckets `{half, bucket}`, source entries `{half, set, way}`, tenants `tenant` |
| Host results | one per host operation with `done` set; a delete answers when it resolves, with `found` |
| SDRAM requests | a read carries its pending entry as the tag and zero data; a write carries the pending entry of the pass that admitted it, which means nothing to the controller and is not checked |
| Age advance | bits [20], [19] and [18] of a scanner step's payload advance TCP opening, UDP and TCP established |
| Two map hits | two valid service map entries for one key give the lower table's; they must name the same pair and class |
| Service decrement | takes the pair from the record as the read returned it (verify or tag read), for a close, an expiry, a delete and a flush alike |
| Quota write | ARG1[15:0]; a quota below the count denies until closes bring the count under it |

`free_source_on_decrement` is off by default, so a `cac::Core` frees a source only on the
walk unless its owner sets it. The core testbench sets it for every case. The source churn
run plays three seeds with it off and the first seed once more with it on.
