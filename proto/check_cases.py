#!/usr/bin/env python3
"""Replay the protocol test cases one operation at a time and check their expectations.

The replay follows the pass rules and the admission order of the specification, as the
two Murphi models do, so a case whose expected outcome was written wrongly fails here
before any testbench uses it. With --counterexamples it turns the traces of the pipeline
variants into case files and compares them with the committed ones.
"""

import argparse
import difflib
import re
import sys
from pathlib import Path

SLOTS = ["A0", "A1", "B0", "B1"]
TENANT = {"K1": 1, "K2": 2, "K3": 2}
TCP = {"K1": True, "K2": False, "K3": False}


class CaseError(Exception):
    pass


def fail(line, message):
    raise CaseError(f"line {line}: {message}")


# message-level replay

class Table:
    def __init__(self, config):
        self.entry = {s: None for s in SLOTS}
        self.memory = {s: None for s in SLOTS}
        self.queue = []
        self.pending = {}
        self.verdicts = {}
        self.results = {}
        self.sessions = {1: 0, 2: 0}
        self.source_sessions = {1: 0, 2: 0}
        self.live = 0
        self.session_limit = int(config.get("session_limit", ["2"])[0])
        self.source_session_limit = int(config.get("source_session_limit", ["1"])[0])
        self.global_limit = int(config.get("global_limit", ["2"])[0])
        tokens = config.get("tenant_tokens", ["1", "1"])
        self.tokens = {1: int(tokens[0]), 2: int(tokens[1])}

    def answer(self, number, value, line):
        p = self.pending[number]
        if not p["owed"]:
            fail(line, f"second verdict for {number}")
        p["owed"] = False
        target = self.results if p["kind"] == "delete" else self.verdicts
        target[number] = value

    def mark_stale(self, slot):
        for p in self.pending.values():
            if p["slot"] == slot:
                p["stale"] = True

    def free(self, slot, key, line):
        if self.entry[slot] != key:
            fail(line, f"free of {slot} with the record of {key}")
        tenant = TENANT[key]
        self.sessions[tenant] -= 1
        self.source_sessions[tenant] -= 1
        self.live -= 1
        if min(self.sessions[tenant], self.source_sessions[tenant], self.live) < 0:
            fail(line, "count goes negative")
        self.entry[slot] = None
        self.mark_stale(slot)

    def insert(self, key):
        free_a = sum(self.entry[s] is None for s in SLOTS[:2])
        free_b = sum(self.entry[s] is None for s in SLOTS[2:])
        half = SLOTS[2:] if free_b > free_a else SLOTS[:2]
        slot = next(s for s in half if self.entry[s] is None)
        self.entry[slot] = key
        self.queue.append(("write", slot, key))
        self.mark_stale(slot)
        for p in self.pending.values():
            p["mask"].discard(slot)
        tenant = TENANT[key]
        self.sessions[tenant] += 1
        self.source_sessions[tenant] += 1
        self.live += 1
        self.tokens[tenant] -= 1

    def admit(self, number, line):
        key = self.pending[number]["key"]
        tenant = TENANT[key]
        if key in self.entry.values():
            fail(line, f"admission of {key} while it is live")
        if self.live >= self.global_limit:
            reason = 2
        elif all(self.entry[s] is not None for s in SLOTS):
            reason = 3
        elif self.sessions[tenant] >= self.session_limit:
            reason = 4
        elif self.tokens[tenant] < 1:
            reason = 5
        elif self.source_sessions[tenant] >= self.source_session_limit:
            reason = 7
        else:
            self.insert(key)
            self.answer(number, "forward", line)
            return
        self.answer(number, f"drop {reason}", line)

    def run_pass(self, number, line):
        p = self.pending[number]
        p["slot"] = None
        candidates = [s for s in SLOTS if self.entry[s] is not None and s not in p["mask"]]
        if p["kind"] == "lookup" and p["owed"] and p["packet"] in ("ack", "fin"):
            self.answer(number, "forward", line)
        if candidates:
            p["slot"] = candidates[0]
            p["stale"] = False
            p["data"] = None
            p["returned"] = False
            self.queue.append(("read", candidates[0], number))
            return
        if p["kind"] == "lookup" and p["packet"] in ("syn", "udp"):
            self.admit(number, line)
        elif p["owed"]:
            self.answer(number, "not_found" if p["kind"] == "delete" else "forward", line)
        del self.pending[number]

    def start(self, number, kind, key, packet, line):
        if number in self.pending or number in self.verdicts or number in self.results:
            fail(line, f"operation {number} used twice")
        self.pending[number] = {"kind": kind, "key": key, "packet": packet, "slot": None,
                                "stale": False, "mask": set(), "data": None, "returned": False,
                                "owed": packet != "close"}
        self.run_pass(number, line)

    def complete(self, words, line):
        kind, slot = words[0], words[1]
        index = next((i for i, r in enumerate(self.queue) if r[1] == slot), None)
        if index is None:
            fail(line, f"no request queued for {slot}")
        request = self.queue[index]
        if request[0] != kind:
            fail(line, f"oldest request for {slot} is a {request[0]}")
        if kind == "write":
            self.memory[slot] = request[2]
        else:
            number = int(words[2])
            if request[2] != number:
                fail(line, f"oldest read of {slot} belongs to {request[2]}")
            self.pending[number]["data"] = self.memory[slot]
            self.pending[number]["returned"] = True
        del self.queue[index]

    def second_pass(self, number, line):
        p = self.pending.get(number)
        if p is None or not p["returned"]:
            fail(line, f"no returned read for {number}")
        slot = p["slot"]
        if p["stale"]:
            p["mask"] = set()
            self.run_pass(number, line)
        elif p["data"] == p["key"]:
            if p["kind"] == "delete":
                self.free(slot, p["key"], line)
                self.answer(number, "found", line)
            elif p["packet"] in ("syn", "udp"):
                self.answer(number, "forward", line)
            elif p["packet"] in ("fin", "close"):
                self.free(slot, p["key"], line)
            del self.pending[number]
        else:
            p["mask"].add(slot)
            self.run_pass(number, line)

    def event(self, words, line):
        match words:
            case ["frame", number, key, packet]:
                self.start(int(number), "lookup", key, packet, line)
            case ["delete", number, key]:
                self.start(int(number), "delete", key, None, line)
            case ["refill", tenant]:
                self.tokens[int(tenant)] = 1
            case ["sdram", *rest]:
                self.complete(rest, line)
            case ["pass", number]:
                self.second_pass(int(number), line)
            case _:
                fail(line, f"unknown event {' '.join(words)}")

    def expect(self, words, line):
        match words:
            case ["verdict", number, *value]:
                got = self.verdicts.get(int(number))
                if got != " ".join(value):
                    fail(line, f"verdict {number} is {got}")
            case ["result", number, value]:
                got = self.results.get(int(number))
                if got != value:
                    fail(line, f"result {number} is {got}")
            case _:
                fail(line, f"unknown expectation {' '.join(words)}")

    def final(self, words, line):
        match words:
            case ["slot", slot, value]:
                got = self.entry[slot] or "free"
                if got != value:
                    fail(line, f"slot {slot} holds {got}")
            case ["tenant", tenant, "sessions", value]:
                t = int(tenant)
                if self.sessions[t] != int(value) or self.source_sessions[t] != int(value):
                    fail(line, f"tenant {t} has {self.sessions[t]} sessions")
            case ["live", value]:
                if self.live != int(value):
                    fail(line, f"live count is {self.live}")
            case _:
                fail(line, f"unknown final check {' '.join(words)}")
        if self.pending or self.queue:
            fail(line, "operations still in flight at the end")


# pipeline replay, one operation at a time in issue order

KEY_SOURCE = {"K1": "P", "K2": "P", "K3": "Q"}
FINAL_NAME = {"tenant": "tenant", "P": "source", "Q": "other_source"}
DENIALS = {"global": 2, "table": 3, "tenant_sessions": 4, "tenant_rate": 5,
           "source_full": 6, "source_sessions": 7, "source_rate": 8, "service": 9}
# slots after a host write in which ARB issues nothing (core chapter)
HOST_HOLD = 7


class Pipeline:
    def __init__(self, config):
        def value(name, default=None):
            if name in config:
                return int(config[name][0])
            if default is None:
                raise CaseError(f"config {name} missing")
            return default

        live = value("ways_live")
        self.ways = ["K1" if live & 1 else None, "K2" if live & 2 else None]
        self.held = list(self.ways)
        self.stale = [False, False]
        self.live = sum(w is not None for w in self.ways)
        self.burst = value("burst")
        self.rate = value("rate")
        self.tenant = {"sessions": self.live, "tokens": value("tenant_tokens"), "stamp": 0}
        self.sources = [None] * value("source_ways", 1)
        source_tokens = value("source_tokens")
        # the source of the live ways has an entry, and so has one still refilling
        if self.live or source_tokens < self.burst:
            self.sources[0] = {"source": "P", "sessions": self.live, "tokens": source_tokens,
                               "stamp": 0}
        self.session_limit = value("session_limit")
        self.source_session_limit = value("source_session_limit")
        self.global_limit = value("global_limit")

        # the one pair, its map entry and the service fields of the records at the start
        self.pair_keys = set(config.get("pair_keys", []))
        if self.pair_keys - set(KEY_SOURCE):
            raise CaseError("config pair_keys names an unknown key")
        self.pair_quota = value("pair_quota") if self.pair_keys else None
        counted = value("counted_ways", 0)
        if counted & ~live & 3 or counted > 3:
            raise CaseError("config counted_ways names a way that is not live")
        self.counted = [bool(counted & 1), bool(counted & 2)]
        self.held_counted = list(self.counted)
        self.pair_count = value("pair_count", 0)
        if self.pair_count != sum(self.counted):
            raise CaseError("config pair_count differs from the counted ways")
        self.has_pair = bool(self.pair_keys) or any(
            name in config for name in ("pair_count", "counted_ways"))
        # the pair's map entry starts in its old place, and a move writes the new one
        self.places = {"old": bool(self.pair_keys), "new": False}
        self.host_written = False
        self.now = 0
        self.outcomes = {}
        self.issued = {}
        self.last_slot = -1
        self.last_issue = -1
        self.hold_end = -1

    def level(self, bucket):
        return min(self.burst, bucket["tokens"] + self.rate * (self.now - bucket["stamp"]))

    def entry_of(self, source):
        return next((e for e, s in enumerate(self.sources) if s and s["source"] == source), None)

    def opener(self, key, line):
        if key not in KEY_SOURCE:
            fail(line, f"unknown key {key}")
        source = KEY_SOURCE[key]
        matched = next((w for w, k in enumerate(self.ways) if k == key), None)
        free = next((w for w, k in enumerate(self.ways) if k is None), None)
        entry = self.entry_of(source)
        spare = next((e for e, s in enumerate(self.sources) if s is None), None)
        tenant_level = self.level(self.tenant)
        source_level = self.burst if entry is None else self.level(self.sources[entry])
        if matched is not None:
            return f"matched {matched}"
        if self.live >= self.global_limit:
            return f"deny {DENIALS['global']}"
        if free is None:
            return f"deny {DENIALS['table']}"
        if self.tenant["sessions"] >= self.session_limit:
            return f"deny {DENIALS['tenant_sessions']}"
        if tenant_level < 1:
            return f"deny {DENIALS['tenant_rate']}"
        if entry is None and spare is None:
            return f"deny {DENIALS['source_full']}"
        if entry is not None and self.sources[entry]["sessions"] >= self.source_session_limit:
            return f"deny {DENIALS['source_sessions']}"
        if source_level < 1:
            return f"deny {DENIALS['source_rate']}"
        pair = key in self.pair_keys and any(self.places.values())
        if pair and self.pair_count >= self.pair_quota:
            return f"deny {DENIALS['service']}"

        self.ways[free] = key
        self.counted[free] = pair
        if pair:
            self.pair_count += 1
        self.stale[free] = True
        if entry is None:
            entry = spare
            self.sources[entry] = {"source": source, "sessions": 0}
        for bucket, level in ((self.tenant, tenant_level), (self.sources[entry], source_level)):
            bucket["sessions"] += 1
            bucket["tokens"] = level - 1
            bucket["stamp"] = self.now
        self.live += 1
        return f"admitted {free}"

    def free(self, way, done, line):
        key = self.held[way]
        if key is None:
            fail(line, f"no pending read of way {way} to free it")
        if self.stale[way]:
            return "restarted"
        if self.ways[way] != key:
            fail(line, f"way {way} no longer holds {key} and its read is not stale")
        entry = self.entry_of(KEY_SOURCE[key])
        if entry is None:
            fail(line, f"no source entry for {key}")
        source = self.sources[entry]
        if min(self.tenant["sessions"], source["sessions"], self.live) < 1:
            fail(line, "count goes negative")
        self.ways[way] = None
        self.stale[way] = True
        # the pair comes from the record that the read returned, never from the map
        if self.held_counted[way]:
            self.pair_count = max(0, self.pair_count - 1)
        self.counted[way] = False
        self.live -= 1
        self.tenant["sessions"] -= 1
        source["sessions"] -= 1
        # the last decrement frees an idle source at once
        if source["sessions"] == 0 and self.level(source) == self.burst:
            self.sources[entry] = None
        return done

    def source_step(self, entry, line):
        if not 0 <= entry < len(self.sources):
            fail(line, f"no source way {entry}")
        source = self.sources[entry]
        if source is None:
            return "empty"
        level = self.level(source)
        if source["sessions"] == 0 and level == self.burst:
            self.sources[entry] = None
            return "evicted"
        source["tokens"] = level
        source["stamp"] = self.now
        return "refilled"

    def host_write(self, words, line):
        if not self.pair_keys:
            fail(line, "a host write needs config pair_keys")
        match words:
            case ["quota_write", value]:
                self.pair_quota = int(value)
            case ["service_write", "new"]:
                self.places["new"] = True
            case ["service_clear", "old"]:
                self.places["old"] = False
            case _:
                fail(line, f"unknown host write {' '.join(words)}")
        self.host_written = True
        return "written"

    def operate(self, slot, words, line):
        """Run the operation offered to ARB in the given slot, in the slot that it issues."""
        if slot <= self.last_slot:
            fail(line, "operations must be listed in the order offered, at most one a slot")
        self.last_slot = slot
        issue = max(slot, self.last_issue + 1)
        if issue <= self.hold_end:
            issue = self.hold_end + 1
        self.last_issue = issue
        self.issued[slot] = issue
        match words:
            case ["opener", key]:
                outcome = self.opener(key, line)
            case ["close", way]:
                outcome = self.free(int(way), "closed", line)
            case ["commit", way]:
                outcome = self.free(int(way), "expired", line)
            case ["tenant_step"]:
                self.tenant["tokens"] = self.level(self.tenant)
                self.tenant["stamp"] = self.now
                outcome = "refilled"
            case ["source_step", entry]:
                outcome = self.source_step(int(entry), line)
            case ["quota_write" | "service_write" | "service_clear", *_]:
                outcome = self.host_write(words, line)
                self.hold_end = issue + HOST_HOLD
            case _:
                fail(line, f"unknown operation {' '.join(words)}")
        self.outcomes[slot] = outcome
        live_counted = sum(c and k is not None for c, k in zip(self.counted, self.ways))
        if self.pair_count != live_counted:
            fail(line, f"pair count {self.pair_count} differs from {live_counted} counted ways")

    def event(self, words, line):
        match words:
            case ["tick", value]:
                self.now = int(value)
            case ["op", slot, *operation]:
                self.operate(int(slot), operation, line)
            case _:
                fail(line, f"unknown event {' '.join(words)}")

    def expect(self, words, line):
        slot, value = int(words[0]), " ".join(words[1:])
        if words[1] == "issued":
            if self.issued.get(slot) != int(words[2]):
                fail(line, f"operation offered in slot {slot} issued in {self.issued.get(slot)}")
        elif self.outcomes.get(slot) != value:
            fail(line, f"operation in slot {slot} gave {self.outcomes.get(slot)}")

    def expect_lines(self):
        lines = []
        for slot, outcome in sorted(self.outcomes.items()):
            lines.append(f"expect {slot} {outcome}")
            if self.issued[slot] != slot:
                lines.append(f"expect {slot} issued {self.issued[slot]}")
        return lines

    def fields(self, source):
        """Final fields of the tenant or of a source, an absent source as full and idle."""
        if source == "tenant":
            return dict(self.tenant)
        entry = self.entry_of(source)
        if entry is None:
            return {"sessions": 0, "tokens": self.burst}
        return {k: self.sources[entry][k] for k in ("sessions", "tokens", "stamp")}

    def final(self, words, line):
        names = {name: bucket for bucket, name in FINAL_NAME.items()}
        match words:
            case ["ways", *bits]:
                if [bool(int(b)) for b in bits] != [k is not None for k in self.ways]:
                    fail(line, f"ways hold {self.ways}")
            case ["live", value]:
                if self.live != int(value):
                    fail(line, f"live count is {self.live}")
            case ["pair", "count", value]:
                if self.pair_count != int(value):
                    fail(line, f"pair count is {self.pair_count}")
            case ["counted", *bits]:
                if [bool(int(b)) for b in bits] != self.counted_ways():
                    fail(line, f"counted ways are {self.counted_ways()}")
            case ["quota", value]:
                if self.pair_quota != int(value):
                    fail(line, f"quota is {self.pair_quota}")
            case ["map", old, new]:
                if [self.places["old"], self.places["new"]] != [bool(int(old)), bool(int(new))]:
                    fail(line, f"map places are {self.places}")
            case [name, *pairs] if name in names:
                fields = self.fields(names[name])
                for field, value in zip(pairs[0::2], pairs[1::2]):
                    if fields.get(field) != int(value):
                        fail(line, f"{name} {field} is {fields.get(field)}")
            case _:
                fail(line, f"unknown final check {' '.join(words)}")

    def counted_ways(self):
        return [c and k is not None for c, k in zip(self.counted, self.ways)]

    def final_lines(self):
        lines = [f"final ways {' '.join(str(int(k is not None)) for k in self.ways)}"]
        sources = ["tenant", "P"] + (["Q"] if self.entry_of("Q") is not None else [])
        for source in sources:
            pairs = " ".join(f"{k} {v}" for k, v in self.fields(source).items())
            lines.append(f"final {FINAL_NAME[source]} {pairs}")
        lines.append(f"final live {self.live}")
        if self.has_pair:
            lines.append(f"final pair count {self.pair_count}")
            lines.append(f"final counted {' '.join(str(int(c)) for c in self.counted_ways())}")
        if self.host_written:
            lines.append(f"final quota {self.pair_quota}")
            lines.append(f"final map {int(self.places['old'])} {int(self.places['new'])}")
        return lines


def check(path):
    lines = path.read_text().splitlines()
    config = {}
    model = None
    replay = None
    sections = set()
    for number, text in enumerate(lines, 1):
        words = text.split("#")[0].split()
        if not words:
            continue
        head, rest = words[0], words[1:]
        if head == "model":
            model = rest[0]
        elif head == "found":
            sections.add("found")
        elif head == "config":
            config[rest[0]] = rest[1:]
        else:
            if replay is None:
                if model == "table":
                    replay = Table(config)
                elif model == "pipeline":
                    replay = Pipeline(config)
                else:
                    fail(number, "model must be table or pipeline")
            if head in ("expect", "final"):
                sections.add(head)
                getattr(replay, head)(rest, number)
            else:
                replay.event(words, number)
    missing = {"found", "expect", "final"} - sections
    if missing:
        raise CaseError(f"missing {', '.join(sorted(missing))} lines")


# counterexamples of the pipeline model as case files

START = re.compile(r'^Startstate "tables", (.*) fired\.$')
RULE = re.compile(r'^Rule "([^"]+)"(?:, \w+: (\w+))? fired\.$')
FAILED = re.compile(r'^\s*(?:Assertion failed: \S+: (.*)|invariant "(.*)" failed)$')

# start-state parameters of pipeline.m (burst of two tokens, one token a tick)
BURST = 2
WAYS = 2


def start_config(text, host):
    start = dict(pair.split(": ") for pair in text.split(", "))
    value = {name: int(v) for name, v in start.items()}
    # a run with host writes starts with the pair's map entry valid
    if host:
        value["mapped"] = 1
    charged = value["occupied"] or value["lingering"]
    # the pair as the start state sets it: K1's record counted only when way 0 is live,
    # a quota of 2 only with that record counted
    counted = value["occupied"] and value["counted"]
    pair = []
    if value["mapped"]:
        pair += [("pair_keys", "K1 K2"), ("pair_quota", value["quota"] if counted else 1)]
    if value["mapped"] or counted:
        pair += [("counted_ways", int(counted)), ("pair_count", int(counted))]
    return [
        ("ways_live", value["occupied"]),
        ("tenant_tokens", BURST - value["spent"]),
        ("source_tokens", BURST - 1 if charged else BURST),
        ("burst", BURST),
        ("rate", 1),
        ("session_limit", 2 - value["tight"]),
        ("source_session_limit", 2 - value["source_tight"]),
        ("global_limit", WAYS + 1 if value["global"] == 0 else 1),
    ] + pair


def read_trace(path):
    """Start state, failed assertion and events of one rumur counterexample."""
    config, text, events = None, None, []
    slot, tick = 0, 0
    # the HOST constant of the model that the log came from, beside it
    host = re.search(r"^  HOST: (\d+);$", path.with_suffix(".m").read_text(), re.M)
    if not host:
        raise CaseError(f"{path.with_suffix('.m').name}: no HOST constant")
    for line in path.read_text().splitlines():
        if FAILED.match(line):
            text = next(g for g in FAILED.match(line).groups() if g)
        elif START.match(line):
            config = start_config(START.match(line).group(1), int(host.group(1)))
        elif RULE.match(line):
            rule, argument = RULE.match(line).groups()
            if rule == "tick":
                tick += 1
                events.append(f"tick {tick}")
                continue
            operation = {
                "issue an opener": f"opener {argument}",
                "issue a repeated opener": f"opener {argument}",
                "issue a commit": f"commit {argument}",
                "issue a close": f"close {argument}",
                "issue a tenant step": "tenant_step",
                "issue a source step": f"source_step {argument}",
                "issue a quota write": f"quota_write {argument}",
                "issue a map write": "service_write new" if argument == "1"
                                     else "service_clear old",
                "bubble": None,
            }.get(rule, "unknown")
            if operation == "unknown":
                raise CaseError(f"{path.name}: unknown rule {rule}")
            if operation:
                events.append(f"op {slot} {operation}")
            slot += 1
    if config is None or text is None:
        raise CaseError(f"{path.name}: no counterexample")
    # positions count from the first operation
    first = next(int(e.split()[1]) for e in events if e.startswith("op "))
    events = [f"op {int(e.split()[1]) - first} {' '.join(e.split()[2:])}"
              if e.startswith("op ") else e for e in events]
    return config, text, events


def case_text(title, variants, traces):
    config, _, events = traces[0]
    for variant, (other_config, _, other_events) in zip(variants[1:], traces[1:]):
        if (other_config, other_events) != (config, events):
            raise CaseError(f"{variant} found another counterexample than {variants[0]}")
    replay = Pipeline({name: str(value).split() for name, value in config})
    for number, event in enumerate(events, 1):
        replay.event(event.split(), number)
    lines = [f"# {title}",
             "# Made by proto/check_cases.py from the counterexample of the variants below.",
             "model pipeline"]
    lines += [f'found {v}: "{trace[1]}"' for v, trace in zip(variants, traces)]
    lines += [f"config {name} {value}" for name, value in config]
    lines += events
    lines += replay.expect_lines()
    lines += replay.final_lines()
    return "\n".join(lines) + "\n"


def counterexamples(listing, logs, cases, update):
    failures = 0
    for number, text in enumerate(listing.read_text().splitlines(), 1):
        if not text.strip() or text.startswith("#"):
            continue
        name, variants, title = text.split(None, 2)
        variants = variants.split(",")
        path = cases / f"{name}.txt"
        try:
            traces = [read_trace(logs / f"{v}.log") for v in variants]
            made = case_text(title, variants, traces)
        except (CaseError, OSError) as error:
            print(f"{name}.txt: FAIL, {error}")
            failures += 1
            continue
        if update:
            path.write_text(made)
            print(f"{path.name}: written")
        elif not path.exists() or path.read_text() != made:
            print(f"{path.name}: FAIL, differs from the counterexample of {', '.join(variants)}")
            diff = difflib.unified_diff(path.read_text().splitlines() if path.exists() else [],
                                        made.splitlines(), "committed", "counterexample",
                                        lineterm="")
            print("\n".join(diff))
            failures += 1
        else:
            print(f"{path.name}: matches the counterexample of {', '.join(variants)}")
    return failures


def main():
    parser = argparse.ArgumentParser(
        description="Replay protocol cases, or compare them with the model's counterexamples.")
    parser.add_argument("cases", nargs="*", type=Path, help="case files to replay")
    parser.add_argument("--counterexamples", type=Path, metavar="LIST",
                        help="list of cases made from variant counterexamples")
    parser.add_argument("--logs", type=Path, help="folder of the variant logs")
    parser.add_argument("--case-dir", type=Path, default=Path(__file__).parent / "../tests/cases")
    parser.add_argument("--update", action="store_true", help="write the cases from the logs")
    args = parser.parse_args()

    if args.counterexamples:
        if not args.logs:
            parser.error("--counterexamples needs --logs")
        return 1 if counterexamples(args.counterexamples, args.logs, args.case_dir,
                                    args.update) else 0
    if not args.cases:
        parser.error("no case files")
    failures = 0
    for path in args.cases:
        try:
            check(path)
            print(f"{path.name}: pass")
        except (CaseError, KeyError, ValueError, IndexError) as error:
            print(f"{path.name}: FAIL, {error}")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
