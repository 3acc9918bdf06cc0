#!/usr/bin/env python3
"""Replay the protocol test cases one operation at a time and check their expectations.

The replay follows the pass rules and the admission order of the specification, as the
two Murphi models do, so a case whose expected outcome was written wrongly fails here
before any testbench uses it.
"""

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

class Pipeline:
    def __init__(self, config):
        value = lambda name: int(config[name][0])
        live = value("ways_live")
        self.ways = [bool(live & 1), bool(live & 2)]
        self.stale = [False, False]
        self.pending_read = list(self.ways)
        self.live = sum(self.ways)
        self.tenant = {"sessions": self.live, "tokens": value("tenant_tokens"), "stamp": 0}
        self.source = {"sessions": self.live, "tokens": value("source_tokens"), "stamp": 0}
        self.burst = value("burst")
        self.rate = value("rate")
        self.session_limit = value("session_limit")
        self.source_session_limit = value("source_session_limit")
        self.global_limit = value("global_limit")
        self.now = 0
        self.outcomes = {}
        self.last_cycle = -1

    def level(self, bucket):
        return min(self.burst, bucket["tokens"] + self.rate * (self.now - bucket["stamp"]))

    def operate(self, cycle, words, line):
        if cycle <= self.last_cycle:
            fail(line, "operations must be listed in issue order, one a cycle")
        self.last_cycle = cycle
        tenant_level = self.level(self.tenant)
        source_level = self.level(self.source)
        match words:
            case ["opener"]:
                free = [w for w in (0, 1) if not self.ways[w]]
                if self.live >= self.global_limit:
                    outcome = "deny 2"
                elif not free:
                    outcome = "deny 3"
                elif self.tenant["sessions"] >= self.session_limit:
                    outcome = "deny 4"
                elif tenant_level < 1:
                    outcome = "deny 5"
                elif self.source["sessions"] >= self.source_session_limit:
                    outcome = "deny 7"
                elif source_level < 1:
                    outcome = "deny 8"
                else:
                    way = free[0]
                    outcome = f"admitted {way}"
                    self.ways[way] = True
                    self.stale[way] = True
                    self.live += 1
                    for bucket, level in ((self.tenant, tenant_level), (self.source, source_level)):
                        bucket["sessions"] += 1
                        bucket["tokens"] = level - 1
                        bucket["stamp"] = self.now
            case ["close", way]:
                w = int(way)
                if not self.pending_read[w]:
                    fail(line, f"no pending read of way {w} to close it")
                if self.stale[w]:
                    outcome = "restarted"
                else:
                    outcome = "closed"
                    self.ways[w] = False
                    self.stale[w] = True
                    self.live -= 1
                    self.tenant["sessions"] -= 1
                    self.source["sessions"] -= 1
            case ["tenant_step"]:
                outcome = "refilled"
                self.tenant["tokens"] = tenant_level
                self.tenant["stamp"] = self.now
            case ["source_step"]:
                outcome = "refilled"
                self.source["tokens"] = source_level
                self.source["stamp"] = self.now
            case _:
                fail(line, f"unknown operation {' '.join(words)}")
        self.outcomes[cycle] = outcome

    def event(self, words, line):
        match words:
            case ["tick", value]:
                self.now = int(value)
            case ["op", cycle, *operation]:
                self.operate(int(cycle), operation, line)
            case _:
                fail(line, f"unknown event {' '.join(words)}")

    def expect(self, words, line):
        cycle, value = int(words[0]), " ".join(words[1:])
        if self.outcomes.get(cycle) != value:
            fail(line, f"operation at cycle {cycle} gave {self.outcomes.get(cycle)}")

    def final(self, words, line):
        match words:
            case ["ways", *bits]:
                if [bool(int(b)) for b in bits] != self.ways:
                    fail(line, f"ways are {self.ways}")
            case ["live", value]:
                if self.live != int(value):
                    fail(line, f"live count is {self.live}")
            case [name, *pairs] if name in ("tenant", "source"):
                bucket = getattr(self, name)
                for field, value in zip(pairs[0::2], pairs[1::2]):
                    if bucket[field] != int(value):
                        fail(line, f"{name} {field} is {bucket[field]}")
            case _:
                fail(line, f"unknown final check {' '.join(words)}")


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


def main():
    paths = [Path(a) for a in sys.argv[1:]]
    if not paths:
        print("usage: check_cases.py CASE...", file=sys.stderr)
        return 2
    failures = 0
    for path in paths:
        try:
            check(path)
            print(f"{path.name}: pass")
        except (CaseError, KeyError, ValueError, IndexError) as error:
            print(f"{path.name}: FAIL, {error}")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
