#!/usr/bin/env python3
"""Runs each rule's case on a copy of the core with the rule taken out.

usage: rules.py [--jobs J] [--only ID ...] [--timeout SECONDS]
"""
import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
WORK = os.path.join(ROOT, "build", "tb_core_rules")

# Each row changes one line of a copy of the core. The line must occur exactly once.
RULES = [
    {"id": "bucket_behind", "case": "model_core_race", "file": "rtl/core/core.sv",
     "line": "m_bucket_from[j] <= select_bucket_from[j];",
     "replacement": "m_bucket_from[j] <= '0;",
     "rule": "MATCH's bucket forward from write-behind registers 1 and 2"},
    # The race case's second opener always matches the first one's entry and decides in its
    # second pass, so the tenant state forward is left to the pipeline case at spacing 3.
    {"id": "tenant_behind1", "case": "proto_spacing3_last_session", "file": "rtl/core/core_admission.sv",
     "line": "m_tenant_hit[1] && !m_tenant_hit[0] && !tenant_hit, m_tenant_hit[0] && !tenant_hit,",
     "replacement": "m_tenant_hit[1] && !m_tenant_hit[0] && !tenant_hit, 1'b0,",
     "rule": "the tenant state forward from write-behind register 1"},
    {"id": "source_identity", "case": "model_core_new_key", "file": "rtl/core/core_admission.sv",
     "line": "write_is_mine = write_source_hit && wf.source_entry.valid && d_quotient_equal;",
     "replacement": "write_is_mine = 1'b0;",
     "rule": "the source set and quotient in the forward into DECIDE"},
    {"id": "source_taken", "case": "model_core_new_key", "file": "rtl/core/core_admission.sv",
     "line": "source_taken[h] = write_source_hit && wf.source_half == 1'(h) && wf.source_taken;",
     "replacement": "source_taken[h] = 1'b0;",
     "rule": "the source way taken by the operation ahead, withdrawn from the free ways in DECIDE"},
    {"id": "stale_compare", "case": "model_core_commit_close", "file": "rtl/core/core.sv",
     "line": "decide_stale <= d_stale_read || (bucket_hit[op.slot.half] && way_changes[op.slot.way] && wf.way_freed);",
     "replacement": "decide_stale <= d_stale_read;",
     "rule": "DECIDE's compare with the slot that the operation ahead frees"},
    {"id": "source_freed", "case": "model_core_source_free", "file": "rtl/core/core_admission.sv",
     "line": "source_freed[h] = write_source_hit && wf.source_half == 1'(h) && wf.source_released;",
     "replacement": "source_freed[h] = 1'b0;",
     "rule": "the source way freed by the operation ahead, counted free in DECIDE"},
]


def core_files():
    with open(os.path.join(ROOT, "rtl", "files.f")) as handle:
        names = handle.read().split()
    return [n for n in names if n.endswith("/cac_pkg.sv") or n.startswith("rtl/core/")]


def plant(row, directory):
    """A copy of the core's RTL with the row's line changed. The line must occur exactly once."""
    if os.path.exists(directory):
        shutil.rmtree(directory)
    for name in core_files():
        target = os.path.join(directory, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(os.path.join(ROOT, name), target)
    path = os.path.join(directory, row["file"])
    if not os.path.exists(path):
        return f"{row['file']} is not a core file"
    with open(path) as handle:
        text = handle.read()
    count = text.count(row["line"])
    if count != 1:
        return f"the line occurs {count} times in {row['file']}"
    with open(path, "w") as handle:
        handle.write(text.replace(row["line"], row["replacement"]))
    return None


def first_errors(log, case, count=3):
    found = [line.strip() for line in log.splitlines() if line.strip().startswith(case + ".txt:")]
    return found[:count]


def run_row(row, timeout):
    start = time.time()
    directory = os.path.join(WORK, row["id"])
    problem = plant(row, directory)
    if problem:
        return row, "NOT PLANTED", [problem], time.time() - start
    rtl = " ".join(os.path.join(directory, name) for name in core_files())
    build = os.path.join(directory, "build")
    made = subprocess.run(["make", "-s", "-C", HERE, f"BUILD={build}", f"RTL={rtl}", f"{build}/obj/Vcore"],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if made.returncode != 0:
        with open(os.path.join(directory, "build.log"), "w") as handle:
            handle.write(made.stdout)
        return row, "DOES NOT BUILD", made.stdout.splitlines()[-3:], time.time() - start
    case = os.path.join(ROOT, "tests", "cases", row["case"] + ".txt")
    try:
        ran = subprocess.run([f"{build}/obj/Vcore", case], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return row, "TIMED OUT", [], time.time() - start
    with open(os.path.join(directory, "case.log"), "w") as handle:
        handle.write(ran.stdout)
    failed = ran.returncode != 0 and f"FAIL {row['case']}.txt" in ran.stdout
    return row, "caught" if failed else "SURVIVED", first_errors(ran.stdout, row["case"]), time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--timeout", type=int, default=1500)
    arguments = parser.parse_args()
    rows = RULES
    if arguments.only:
        unknown = set(arguments.only) - {r["id"] for r in rows}
        if unknown:
            fail(f"no rows {' '.join(sorted(unknown))}")
        rows = [r for r in rows if r["id"] in arguments.only]

    # the model library once, before the copies build beside each other
    if subprocess.run(["make", "-s", "-C", os.path.join(ROOT, "model"), "lib"]).returncode != 0:
        fail("the model library does not build")
    start = time.time()
    misses = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for row, result, lines, seconds in pool.map(lambda r: run_row(r, arguments.timeout), rows):
            misses += result != "caught"
            print(f"{row['id']:16} {row['case']:26} {result:14} {seconds:5.0f} s  {row['rule']}")
            for line in lines:
                print(f"    {line}")
    print(f"{len(rows)} copies, {len(rows) - misses} caught, {time.time() - start:.0f} s")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
