#!/usr/bin/env python3
"""Run one testbench and hold its failures against the listed misses.

usage: check_tb.py NAME MAKE_COMMAND...

A case listed in tests/known_misses.txt for NAME must fail, and every other case must
pass. The run fails on an unlisted failure, on a listed miss that now passes, on a
non-zero exit that names no failing case (a build error, a crash or a time-out), and on
a clean exit that names no passing case.
"""
import os
import re
import subprocess
import sys

FAIL_LINE = re.compile(r"^FAIL\s+(\S+?)(?::|\s|$)")
PASS_LINE = re.compile(r"^(?:PASS|pass)\s+(\S+?)(?::|\s|$)")
MISSES = os.path.join(os.path.dirname(__file__), "..", "tests", "known_misses.txt")


def case_name(token):
    return os.path.splitext(os.path.basename(token))[0]


def listed_misses(name):
    misses = {}
    for number, line in enumerate(open(MISSES), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) < 3:
            sys.exit(f"check_tb: {MISSES}:{number}: expected 'BENCH CASE REASON'")
        if fields[0] == name:
            misses[fields[1]] = fields[2]
    return misses


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    name, command = sys.argv[1], sys.argv[2:]
    misses = listed_misses(name)

    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    failed, passed = set(), set()
    for line in process.stdout:
        sys.stdout.write(line)
        match = FAIL_LINE.match(line)
        if match:
            failed.add(case_name(match.group(1)))
        match = PASS_LINE.match(line)
        if match:
            passed.add(case_name(match.group(1)))
    status = process.wait()

    problems = []
    if status != 0 and not failed:
        problems.append(f"exit {status} with no failing case named (build error, crash or time-out)")
    for case in sorted(failed - set(misses)):
        problems.append(f"{case} failed and is not a listed miss")
    for case in sorted(set(misses) - failed):
        state = "passed" if case in passed else "did not run"
        problems.append(f"listed miss {case} {state}; update tests/known_misses.txt")
    if status == 0 and failed:
        problems.append("cases failed but the bench exited 0")
    if status == 0 and not passed:
        problems.append("the bench exited 0 but reported no passing case")

    for case in sorted(failed & set(misses)):
        print(f"{name}: known miss {case}: {misses[case]}")
    if problems:
        for problem in problems:
            print(f"{name}: {problem}")
        sys.exit(1)
    print(f"{name}: {len(passed)} passed, {len(failed)} listed misses")


if __name__ == "__main__":
    main()
