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
    # The probe waits for the walked entry to settle and is never sent again.
    {"id": "probe_redo", "case": "model_core_probe", "changes": [
        ("rtl/core/core_scanner.sv",
         "assign probe_clear = !probe_unchecked && !(probe_live ? probe_freeing : probe_disturbed);",
         "assign probe_clear = !probe_unchecked;"),
        ("rtl/core/core_scanner.sv",
         "else if (probe_state == 2'd2 && (probe_live ? probe_freeing : probe_disturbed)) probe_state <= 2'd0;",
         "else if (1'b0) probe_state <= 2'd0;")],
     "rule": "the probe redone after an operation behind it met the walked set"},
    # Steps due SCAN_GAP + 1 slots after the last issue, the rule of release 1.2, with the
    # core's own schedule check brought along. Up to SCAN_GAP 32 the two rules give the same
    # slots, so the scan run at 32 cannot tell them apart and the run at 64 is used.
    {"id": "schedule_12", "runs": ["model_core_seed_repeat", ["--rate", "scan", "120000", "64", "0x030201"]],
     "changes": [
        ("rtl/core/core_scanner.sv",
         "assign due_next = reach_ahead >= 17'(gap_ahead) && (since_past_floor || since_ahead >= 14'(gap_ahead));",
         "assign due_next = since_ahead >= 14'(gap_ahead);"),
        ("rtl/core/core_scanner.sv",
         "reference_due = since + reference_lag >= gap && since >= (gap < 32 ? gap : 32);",
         "reference_due = since >= gap;")],
     "rule": "the step due from the schedule point (lag) rather than from the last issue"},
    {"id": "host_first", "case": "model_core_seed_repeat", "changes": [
        ("rtl/core/core.sv",
         "        if (scan_ready && room_now) begin\n          choice_scan_now = 1'b1;\n",
         "        if (scan_ready && room_now && !host_allowed) begin\n          choice_scan_now = 1'b1;\n"),
        ("rtl/core/core.sv",
         "end else if (!scan_request && host_allowed && (room_now || host_request.opcode != HOST_DELETE)) begin",
         "end else if (host_allowed && (room_now || host_request.opcode != HOST_DELETE)) begin"),
        ("rtl/core/core.sv",
         "&& (scan_overdue || (!response_loaded && !restart_loaded));",
         "&& (scan_overdue || (!response_loaded && !restart_loaded && !host_allowed));")],
     "rule": "a due step ahead of host operations"},
    {"id": "reserve", "case": "model_core_stall", "changes": [
        ("rtl/core/core.sv",
         "pend_spare_now = two_set32(~pend_busy);",
         "pend_spare_now = pend_available_now;")],
     "rule": "the last free pending entry kept for the scanner"},
    # The core's own check of the rule goes too, so that the case's checks must see it.
    {"id": "overdue", "case": "model_core_probe_window", "changes": [
        ("rtl/core/core.sv",
         "scan_first_now = scan_overdue && (probe_state != 2'd0 || (scan_ready && room_now));",
         "scan_first_now = 1'b0;"),
        ("rtl/core/core.sv",
         "if (take_any && !take_scan && scan_overdue && probe_state != 2'd0)",
         "if (1'b0)")],
     "rule": "an overdue step ahead of returned reads, nothing else while its probe is out"},
    {"id": "state_stamp", "case": "model_core_state_stamp", "file": "rtl/core/core_admission.sv",
     "line": "        state_write_data.stamp <= decide_op.now;\n",
     "replacement": "",
     "rule": "a host state write stamped with its own tick"},
]


def changes_of(row):
    return row.get("changes") or [(row["file"], row["line"], row["replacement"])]


def runs_of(row):
    return row.get("runs") or [row["case"]]


def run_name(run):
    return run if isinstance(run, str) else " ".join(run)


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
    for name, line, replacement in changes_of(row):
        path = os.path.join(directory, name)
        if not os.path.exists(path):
            return f"{name} is not a core file"
        with open(path) as handle:
            text = handle.read()
        count = text.count(line)
        if count != 1:
            return f"the line occurs {count} times in {name}"
        with open(path, "w") as handle:
            handle.write(text.replace(line, replacement))
    return None


def first_errors(log, name, count=3):
    found = [line.strip() for line in log.splitlines() if line.strip().startswith(name + ":")]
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
    caught, lines = True, []
    for number, run in enumerate(runs_of(row)):
        if isinstance(run, str):
            arguments, name = [os.path.join(ROOT, "tests", "cases", run + ".txt")], run + ".txt"
        else:
            arguments, name = run, "rate_" + run[1]
        try:
            ran = subprocess.run([f"{build}/obj/Vcore"] + arguments, stdout=subprocess.PIPE,
                                 stderr=subprocess.STDOUT, text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            return row, "TIMED OUT", [run_name(run)], time.time() - start
        with open(os.path.join(directory, f"run{number}.log"), "w") as handle:
            handle.write(ran.stdout)
        failed = ran.returncode != 0 and f"FAIL {name}" in ran.stdout
        caught = caught and failed
        lines += [f"{run_name(run)}: {'fails' if failed else 'PASSES'}"] + first_errors(ran.stdout, name)
    return row, "caught" if caught else "SURVIVED", lines, time.time() - start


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
            runs = ", ".join(run_name(run) for run in runs_of(row))
            print(f"{row['id']:16} {runs:26} {result:14} {seconds:5.0f} s  {row['rule']}")
            for line in lines:
                print(f"    {line}")
    print(f"{len(rows)} copies, {len(rows) - misses} caught, {time.time() - start:.0f} s")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
