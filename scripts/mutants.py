#!/usr/bin/env python3
"""Planted faults: draw them into tests/mutants.tsv, plant one in a copy, or run them all.

usage: mutants.py draw --count N --seed S [--units UNIT,...]
       mutants.py apply ID DIR
       mutants.py locate
       mutants.py run [--jobs J] [--only ID ...] [--timeout SECONDS]
"""
import argparse
import concurrent.futures
import difflib
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import tempfile
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutants.tsv")
WORK = os.path.join(ROOT, "build", "mutants")
COLUMNS = ["id", "state", "seed", "file", "scope", "before", "line", "after",
           "operator", "site", "mutated", "check"]
STATES = ("live", "equivalent")
CONSTRAINTS = "constraints/cac.lpf"
FLOW = "scripts/synth.tcl"
FOURSTATE = "make -C tb/fourstate test"


def fail(message):
    print(f"mutants: {message}", file=sys.stderr)
    sys.exit(1)


# line text

def strip_comment(text, kind):
    if kind == "sv":
        text = re.sub(r"/\*.*?\*/", " ", text)
        text = text.split("//", 1)[0]
    elif kind == "lpf":
        text = text.split("#", 1)[0]
    elif kind == "tcl" and text.lstrip().startswith("#"):
        text = ""
    return text


def normalize(text, kind):
    return " ".join(strip_comment(text, kind).split())


def kind_of(path):
    if path.endswith(".lpf"):
        return "lpf"
    if path.endswith(".tcl"):
        return "tcl"
    return "sv"


def read_lines(tree, path):
    with open(os.path.join(tree, path)) as handle:
        return handle.read().split("\n")


def neighbour(lines, index, step, kind):
    index += step
    while 0 <= index < len(lines):
        text = normalize(lines[index], kind)
        if text:
            return text
        index += step
    return ""


def scope_of(lines, index, kind):
    """Enclosing module for RTL, nearest comment heading for constraints and flow."""
    for back in range(index, -1, -1):
        text = lines[back].strip()
        if kind == "sv":
            match = re.match(r"module\s+(\w+)", text)
            if match:
                return "module " + match[1]
        elif text.startswith("#"):
            return " ".join(text.lstrip("#").split())
    return ""


# operators; each returns the sites of a line as (start, end, replacement) on the
# normalized text, so a site index means the same thing wherever the line moves

def tokens(text):
    """Operator tokens with their paren and bracket depth, strings skipped."""
    result = []
    depth = 0
    bracket = 0
    pattern = re.compile(r'"[^"]*"|<<<|>>>|<<=|>>=|===|!==|<->|<<|>>|==|!=|<=|>=|&&|\|\||->|=>'
                         r'|[()\[\]<>=?]')
    for match in pattern.finditer(text):
        token = match.group()
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        elif token == "[":
            bracket += 1
        elif token == "]":
            bracket -= 1
        elif not token.startswith('"'):
            result.append((match.start(), match.end(), token, depth, bracket))
    return result


def assignment_end(text):
    """End of the assignment operator of a statement line, or 0 when there is none."""
    for start, end, token, depth, bracket in tokens(text):
        if depth == 0 and bracket == 0 and token in ("=", "<="):
            return end
    return 0


def relational_sites(text, kind):
    flips = {"<": ">=", ">=": "<", ">": "<=", "<=": ">"}
    if re.match(r"(module|input|output|inout|import|`)", text):
        return []
    after = assignment_end(text) if kind == "sv" else 0
    sites = []
    for start, end, token, depth, bracket in tokens(text):
        if token not in flips or (bracket and kind == "sv"):
            continue
        if kind == "tcl":
            depth = 1
        if token == "<=" and end == after:
            continue
        if depth > 0 or (after and start >= after):
            sites.append((start, end, flips[token]))
    return sites


def equality_sites(text, kind):
    flips = {"==": "!=", "!=": "=="}
    return [(start, end, flips[token]) for start, end, token, depth, bracket in tokens(text)
            if token in flips]


def logical_sites(text, kind):
    flips = {"&&": "||", "||": "&&"}
    return [(start, end, flips[token]) for start, end, token, depth, bracket in tokens(text)
            if token in flips]


LITERAL = re.compile(r"(?<![\w'$.])(?:(\d+)'([sS]?)([dDhHbBoO])([0-9a-fA-F_]+)|(\d+))(?![\w'.])")
RADIX = {"d": 10, "h": 16, "b": 2, "o": 8}
FORMAT = {"d": "{:d}", "h": "{:x}", "b": "{:b}", "o": "{:o}"}


def constant_sites(text, kind):
    if re.match(r"(`|input|output|inout|module|import)", text):
        return []
    bracket_depth = [0] * (len(text) + 1)
    depth = 0
    for index, character in enumerate(text):
        if character == "[" and kind == "sv":
            depth += 1
        elif character == "]" and kind == "sv":
            depth -= 1
        bracket_depth[index] = depth
    sites = []
    for match in LITERAL.finditer(text):
        if bracket_depth[match.start()] > 0 or text[:match.start()].rstrip().endswith("#"):
            continue
        if match[5] is not None:
            value = int(match[5])
            sites.append((match.start(), match.end(), str(value + 1)))
            continue
        width, signed, radix, digits = int(match[1]), match[2], match[3].lower(), match[4]
        value = int(digits.replace("_", ""), RADIX[radix])
        changed = value + 1 if value + 1 < (1 << width) else value - 1
        if changed < 0:
            continue
        changed_digits = FORMAT[radix].format(changed).rjust(len(digits.replace("_", "")), "0")
        if digits != digits.lower():
            changed_digits = changed_digits.upper()
        sites.append((match.start(), match.end(), f"{width}'{signed}{match[3]}{changed_digits}"))
    return sites


def condition_sites(text, kind):
    sites = []
    for match in re.finditer(r"\bif\s*\(", text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    inner = text[match.end():index]
                    sites.append((match.end() - 1, index + 1, f"(!({inner}))"))
                    break
    return sites


RESET_TEST = re.compile(r"\bif\s*\(\s*!?\s*\w*(rst|reset)\w*\s*\)")
NONBLOCKING = re.compile(r"[\w.\[\]{}, ']+\s*<=\s*[^;]+;")


def in_reset_branch(lines, index):
    """True when the statement at index is in the branch of an if that tests a reset."""
    previous = neighbour(lines, index, -1, "sv")
    if RESET_TEST.search(previous) and previous.endswith(")"):
        return True
    depth = 0
    for back in range(index - 1, -1, -1):
        text = normalize(lines[back], "sv")
        for word in reversed(re.findall(r"\b(begin|end)\b", text)):
            if word == "end":
                depth += 1
            elif depth:
                depth -= 1
            else:
                match = RESET_TEST.search(text)
                return bool(match) and "else" not in text[match.end():]
        if re.match(r"(module|always|initial|function|task)\b", text) and depth == 0:
            return False
    return False


def reset_sites(text, kind, lines, index):
    sites = []
    inline = RESET_TEST.search(text)
    if inline:
        body = text[inline.end():].split(" else ", 1)[0]
        match = NONBLOCKING.search(body)
        if match:
            sites.append((inline.end() + match.start(), inline.end() + match.end(), ";"))
        return sites
    if "<=" not in text or re.search(r"\b(if|else|for|case)\b", text):
        return sites
    if not in_reset_branch(lines, index):
        return sites
    return [(match.start(), match.end(), ";") for match in NONBLOCKING.finditer(text)]


def frequency_sites(text, kind):
    match = re.search(r'(FREQUENCY\s+PORT\s+"[^"]+"\s+)([\d.]+)(\s*MHZ)', text)
    if not match:
        return []
    halved = float(match[2]) / 2
    value = f"{halved:g}"
    return [(match.start(2), match.end(2), value)]


STANDARD_SWAP = {"LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25", "LVCMOS18": "LVCMOS25"}


def standard_sites(text, kind):
    match = re.search(r"IO_TYPE=(\w+)", text)
    if not match or match[1] not in STANDARD_SWAP:
        return []
    return [(match.start(1), match.end(1), STANDARD_SWAP[match[1]])]


def pin_sites(text, kind):
    match = re.search(r'LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+"([^"]+)"', text)
    return [(match.start(1), match.end(1), None)] if match else []


def option_sites(text, kind):
    """Flag options of a tool command, those followed by another option or nothing."""
    if re.match(r"(set|foreach|lappend|file|if|proc|#)\b", text):
        return []
    words = list(re.finditer(r"\S+", text))
    sites = []
    for number, word in enumerate(words[1:], 1):
        following = words[number + 1].group() if number + 1 < len(words) else "-"
        if re.fullmatch(r"--?[A-Za-z][\w-]*", word.group()) and following.startswith("-"):
            start = words[number - 1].end()
            sites.append((start, word.end(), ""))
    return sites


def list_item_sites(text, kind):
    sites = []
    for braces in re.finditer(r"\{([^{}*$]+)\}", text):
        items = list(re.finditer(r"\S+", braces[1]))
        if len(items) < 2:
            continue
        for item in items:
            start = braces.start(1) + item.start()
            end = braces.start(1) + item.end()
            if text[start - 1] == " ":
                start -= 1
            elif end < len(text) and text[end] == " ":
                end += 1
            sites.append((start, end, ""))
    return sites


# name: (file kinds, site function, needs surrounding lines)
OPERATORS = {
    "relational_flip": ({"sv", "tcl"}, relational_sites, False),
    "equality_flip": ({"sv", "tcl"}, equality_sites, False),
    "logical_swap": ({"sv", "tcl"}, logical_sites, False),
    "constant_off_by_one": ({"sv", "tcl"}, constant_sites, False),
    "condition_inverted": ({"sv"}, condition_sites, False),
    "reset_value_dropped": ({"sv"}, reset_sites, True),
    "pin_other_bank": ({"lpf"}, pin_sites, False),
    "io_standard_changed": ({"lpf"}, standard_sites, False),
    "frequency_halved": ({"lpf"}, frequency_sites, False),
    "option_dropped": ({"tcl"}, option_sites, False),
    "list_item_dropped": ({"tcl"}, list_item_sites, False),
}


def sites_of(operator, lines, index, kind):
    kinds, function, context = OPERATORS[operator]
    if kind not in kinds:
        return []
    text = normalize(lines[index], kind)
    if not text:
        return []
    return function(text, kind, lines, index) if context else function(text, kind)


def mutate(text, site, replacement):
    start, end, default = site
    return text[:start] + (default if replacement is None else replacement) + text[end:]


# table

def read_table():
    if not os.path.isfile(TABLE):
        return []
    rows = []
    with open(TABLE) as handle:
        lines = handle.read().split("\n")
    body = [line for line in lines if line and not line.startswith("#")]
    if not body or body[0].split("\t") != COLUMNS:
        fail(f"{TABLE}: the first line that is not a comment must be the header {COLUMNS}")
    for number, line in enumerate(body[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{TABLE}: row {number} has {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if row["state"] not in STATES:
            fail(f"{TABLE}: {row['id']} has state {row['state']}, expected one of {STATES}")
        if row["operator"] not in OPERATORS:
            fail(f"{TABLE}: {row['id']} has unknown operator {row['operator']}")
        rows.append(row)
    return rows


def append_rows(rows):
    exists = os.path.isfile(TABLE)
    with open(TABLE, "a") as handle:
        if not exists:
            handle.write("# Planted faults, written by scripts/mutants.py draw. Rows are only ever appended.\n")
            handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row[column] for column in COLUMNS) + "\n")


# pools and checks

def rtl_files(tree):
    with open(os.path.join(tree, "rtl", "files.f")) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def unit_of(path):
    if path == CONSTRAINTS:
        return "constraints"
    if path == FLOW:
        return "flow"
    parts = path.split("/")
    if len(parts) == 2:
        return "core"
    return {"common": "host"}.get(parts[1], parts[1])


def check_for(path, operator):
    unit = unit_of(path)
    if unit == "constraints":
        return "make pins"
    if unit == "flow":
        return "make pack"
    command = f"make tb-{unit}"
    if operator == "reset_value_dropped":
        command += f" && {FOURSTATE}"
    return command


def pool(tree, units):
    files = [path for path in rtl_files(tree) if unit_of(path) in units]
    if "constraints" in units:
        files.append(CONSTRAINTS)
    if "flow" in units:
        files.append(FLOW)
    return files


def tree_files(tree):
    listed = subprocess.run(["git", "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
                            cwd=tree, capture_output=True, text=True)
    if listed.returncode != 0:
        fail(f"git ls-files failed in {tree}: {listed.stderr.strip()}")
    return [path for path in listed.stdout.split("\0")
            if path and not path.startswith("build/") and os.path.isfile(os.path.join(tree, path))]


def copy_tree(destination):
    if os.path.exists(destination):
        if os.listdir(destination):
            fail(f"{destination} exists and is not empty")
    for path in tree_files(ROOT):
        target = os.path.join(destination, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(os.path.join(ROOT, path), target)
    os.makedirs(os.path.join(destination, "build"), exist_ok=True)


# finding a row's line again

def locate(row, tree):
    """Returns (path, index, planted line text, note) or fails with the reason."""
    kind = kind_of(row["file"])
    site_index = int(row["site"])
    files = [row["file"]] if os.path.isfile(os.path.join(tree, row["file"])) else []
    others = [path for path in rtl_files(tree) + [CONSTRAINTS, FLOW]
              if path != row["file"] and kind_of(path) == kind
              and os.path.isfile(os.path.join(tree, path))]

    def score(lines, index, path_kind):
        return ((neighbour(lines, index, -1, path_kind) == row["before"])
                + (neighbour(lines, index, 1, path_kind) == row["after"])
                + (scope_of(lines, index, path_kind) == row["scope"]))

    def exact(paths):
        found = []
        for path in paths:
            lines = read_lines(tree, path)
            for index, line in enumerate(lines):
                if normalize(line, kind) == row["line"]:
                    found.append((score(lines, index, kind), path, index, lines))
        return found

    def plant(path, index, lines, note):
        text = normalize(lines[index], kind)
        sites = sites_of(row["operator"], lines, index, kind)
        if site_index >= len(sites):
            fail(f"{row['id']}: {row['operator']} has no site {site_index} in {path} line "
                 f"{index + 1}: {text}")
        stored = None
        if row["operator"] == "pin_other_bank":
            stored = re.search(r'SITE\s+"([^"]+)"', row["mutated"])[1]
        mutated = mutate(text, sites[site_index], stored)
        if text == row["line"] and mutated != row["mutated"]:
            fail(f"{row['id']}: the operator gives '{mutated}' but the table says "
                 f"'{row['mutated']}'")
        indent = re.match(r"\s*", lines[index])[0]
        return path, index, indent + mutated, note

    for paths, note in ((files, ""), (others, f"moved from {row['file']}")):
        found = exact(paths)
        if not found:
            continue
        found.sort(key=lambda item: -item[0])
        if len(found) > 1 and found[0][0] == found[1][0]:
            places = ", ".join(f"{path}:{index + 1}" for _, path, index, _ in found)
            fail(f"{row['id']}: line '{row['line']}' found at {places} and its context does not "
                 "tell them apart; add context to the row")
        _, path, index, lines = found[0]
        return plant(path, index, lines, note)

    # rewritten: the most similar line of the same scope that still has the site
    best = []
    for path in files or others:
        lines = read_lines(tree, path)
        for index, line in enumerate(lines):
            text = normalize(line, kind)
            if not text or scope_of(lines, index, kind) != row["scope"]:
                continue
            if len(sites_of(row["operator"], lines, index, kind)) <= site_index:
                continue
            ratio = difflib.SequenceMatcher(None, text, row["line"]).ratio()
            best.append((ratio + 0.05 * score(lines, index, kind), ratio, path, index, lines))
    best.sort(key=lambda item: -item[0])
    if best and best[0][1] >= 0.8 and (len(best) == 1 or best[0][0] - best[1][0] >= 0.05):
        _, ratio, path, index, lines = best[0]
        return plant(path, index, lines,
                     f"line rewritten, follows {path}:{index + 1} (text similarity {ratio:.2f}); "
                     "update the row to its new text")
    fail(f"{row['id']}: line not found in {row['file']} or any other {kind} file of the pool: "
         f"'{row['line']}'. If the line was rewritten, put its new text in the row; the row "
         "leaves the table only if its logic was deleted or it no longer builds")


def apply_row(row, destination):
    copy_tree(destination)
    path, index, planted, note = locate(row, destination)
    target = os.path.join(destination, path)
    with open(target) as handle:
        lines = handle.read().split("\n")
    lines[index] = planted
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    return path, index, note


# lint, to keep candidates that do not build out of the table

def lint(tree, replace=None):
    rtl = rtl_files(tree)
    files = []
    scratch = None
    for path in rtl:
        if replace and path == replace[0]:
            scratch = tempfile.NamedTemporaryFile("w", suffix=".sv", delete=False)
            scratch.write(replace[1])
            scratch.close()
            files.append(scratch.name)
        else:
            files.append(os.path.join(tree, path))
    primitives = sorted(os.path.join(tree, "tb", "primitives", name)
                        for name in os.listdir(os.path.join(tree, "tb", "primitives"))
                        if name.endswith(".v"))
    command = ["verilator", "--lint-only", "-Wall", "-Wno-fatal", "--top-module", "cac_top",
               "-DSYNTHESIS"] + files + primitives + [os.path.join(tree, "rtl/core/core.vlt")]
    result = subprocess.run(command, capture_output=True, text=True)
    if scratch:
        os.unlink(scratch.name)
    errors = [line for line in result.stderr.splitlines() if line.startswith("%Error")]
    return not errors, errors


# commands

def tested_units(tree):
    units = {name for name in os.listdir(os.path.join(tree, "tb"))
             if os.path.isfile(os.path.join(tree, "tb", name, "Makefile"))}
    return units | {"constraints", "flow"}


def command_draw(arguments):
    rows = read_table()
    units = set(arguments.units.split(",")) if arguments.units else tested_units(ROOT)
    files = pool(ROOT, units)
    if not files:
        fail(f"no file in the pool for units {sorted(units)}")
    ok, errors = lint(ROOT)
    if not ok:
        fail("the tree does not lint, so no candidate can be judged:\n  " + "\n  ".join(errors[:10]))

    taken = {(row["file"], row["line"], row["operator"], row["site"]) for row in rows}
    candidates = []
    for path in files:
        kind = kind_of(path)
        lines = read_lines(ROOT, path)
        for index in range(len(lines)):
            operators = [name for name in OPERATORS if sites_of(name, lines, index, kind)]
            if operators:
                candidates.append((path, index, operators))
    flow_rows = [row for row in rows if row["file"] in (CONSTRAINTS, FLOW) and row["state"] == "live"]

    rng = random.Random(arguments.seed)
    number = max([int(row["id"][1:]) for row in rows] + [0])
    drawn = []
    attempts = 0
    while len(drawn) < arguments.count:
        attempts += 1
        if attempts > 200 * arguments.count:
            fail("too many candidates were rejected; the pool is too small")
        need_flow = not flow_rows and not any(row["file"] in (CONSTRAINTS, FLOW) for row in drawn)
        choices = [item for item in candidates if not need_flow or item[0] in (CONSTRAINTS, FLOW)]
        if not choices:
            fail("the table has no constraint or flow row and the pool has no such line")
        path, index, operators = rng.choice(choices)
        operator = rng.choice(operators)
        kind = kind_of(path)
        lines = read_lines(ROOT, path)
        sites = sites_of(operator, lines, index, kind)
        site = rng.randrange(len(sites))
        text = normalize(lines[index], kind)
        key = (path, text, operator, str(site))
        if key in taken:
            continue

        replacement = None
        if operator == "pin_other_bank":
            replacement = other_bank_pin(lines, text, rng)
            if replacement is None:
                continue
        mutated = mutate(text, sites[site], replacement)

        if kind == "sv":
            planted = list(lines)
            planted[index] = re.match(r"\s*", lines[index])[0] + mutated
            ok, errors = lint(ROOT, (path, "\n".join(planted)))
            if not ok:
                print(f"skipped, does not build: {path}:{index + 1} {operator}: {errors[0]}")
                continue

        number += 1
        row = {
            "id": f"m{number:03d}", "state": "live", "seed": str(arguments.seed), "file": path,
            "scope": scope_of(lines, index, kind),
            "before": neighbour(lines, index, -1, kind), "line": text,
            "after": neighbour(lines, index, 1, kind),
            "operator": operator, "site": str(site), "mutated": mutated,
            "check": check_for(path, operator),
        }
        taken.add(key)
        drawn.append(row)
        print(f"{row['id']} {path}:{index + 1} {operator}\n  - {text}\n  + {mutated}\n"
              f"  check: {row['check']}")
    append_rows(drawn)
    print(f"{len(drawn)} rows appended to {os.path.relpath(TABLE, ROOT)}")


def other_bank_pin(lines, text, rng):
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import pinplan
    database = pinplan.DEFAULT_IODB
    if not os.path.isfile(database):
        fail(f"device database {database} is missing")
    pins = pinplan.read_iodb(database)
    current = re.search(r'SITE\s+"([^"]+)"', text)[1]
    used = set(re.findall(r'SITE\s+"([^"]+)"', "\n".join(lines)))
    bank = pins[current]["bank"] if current in pins else None
    spare = sorted(pin for pin, info in pins.items() if info["bank"] != bank and pin not in used)
    return rng.choice(spare) if spare else None


def command_apply(arguments):
    rows = {row["id"]: row for row in read_table()}
    if arguments.id not in rows:
        fail(f"no row {arguments.id} in {os.path.relpath(TABLE, ROOT)}")
    destination = os.path.abspath(arguments.dir)
    path, index, note = apply_row(rows[arguments.id], destination)
    print(f"{arguments.id}: planted {rows[arguments.id]['operator']} at {path}:{index + 1} "
          f"in {destination}" + (f" ({note})" if note else ""))


def command_locate(arguments):
    failed = 0
    for row in read_table():
        try:
            path, index, planted, note = locate(row, ROOT)
            print(f"{row['id']} {row['state']:10} {path}:{index + 1} {row['operator']}"
                  + (f" ({note})" if note else ""))
        except SystemExit:
            failed += 1
    if failed:
        fail(f"{failed} rows cannot be planted")


# A check runs in its copy as in a fresh checkout, outside any calling make and its
# build folder.
CHECK_ENVIRONMENT = {name: value for name, value in os.environ.items()
                     if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "BUILD")}


def run_check(label, directory, command, timeout):
    start = time.time()
    log_path = os.path.join(directory, "check.log")
    with open(log_path, "w") as log:
        process = subprocess.Popen(["sh", "-c", command], cwd=directory, stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True,
                                   env=CHECK_ENVIRONMENT)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    return label, status, time.time() - start, log_path


def command_run(arguments):
    rows = read_table()
    if arguments.only:
        missing = set(arguments.only) - {row["id"] for row in rows}
        if missing:
            fail(f"no rows {sorted(missing)}")
        rows = [row for row in rows if row["id"] in arguments.only]
    if not rows:
        fail("the table has no rows")
    live = [row for row in rows if row["state"] == "live"]
    os.makedirs(WORK, exist_ok=True)
    start = time.time()

    # plant every row first, so that a row that cannot be found fails before any check runs
    outcome = {}
    jobs = []
    for row in live:
        directory = os.path.join(WORK, row["id"])
        shutil.rmtree(directory, ignore_errors=True)
        try:
            path, index, note = apply_row(row, directory)
        except SystemExit:
            row["where"] = row["file"]
            outcome[row["id"]] = ("NOT PLANTED", 0.0)
            continue
        row["where"] = f"{path}:{index + 1}"
        if note:
            print(f"{row['id']}: {note}")

        # a fault that no longer builds would pass as caught, so it is reported instead
        if kind_of(path) == "sv":
            ok, errors = lint(directory)
            if not ok:
                print(f"{row['id']}: does not build: {errors[0]}")
                outcome[row["id"]] = ("DOES NOT BUILD", 0.0)
                continue
        jobs.append((row["id"], directory, row["check"]))

    # each check also runs once on an unplanted copy and must pass there
    baselines = {}
    for number, command in enumerate(sorted({row["check"] for row in live}), 1):
        directory = os.path.join(WORK, f"clean{number}")
        shutil.rmtree(directory, ignore_errors=True)
        copy_tree(directory)
        baselines[command] = f"clean{number}"
        jobs.append((f"clean{number}", directory, command))

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool_:
        futures = [pool_.submit(run_check, label, directory, command, arguments.timeout)
                   for label, directory, command in jobs]
        for future in concurrent.futures.as_completed(futures):
            label, status, seconds, log_path = future.result()
            results[label] = (status, seconds, log_path)
            shown = "timed out" if status is None else f"exit {status}"
            print(f"  {label}: {shown} after {seconds:.0f} s", flush=True)

    failures = 0
    print()
    print(f"{'id':5} {'state':10} {'where':34} {'operator':20} {'check':40} {'result':22} time")
    for row in rows:
        check = row["check"]
        if row["state"] != "live":
            result, seconds = "equivalent, not run", 0.0
            where = row["file"]
        elif row["id"] in outcome:
            result, seconds = outcome[row["id"]]
            where = row["where"]
        else:
            status, seconds, _ = results[row["id"]]
            clean_status = results[baselines[check]][0]
            where = row["where"]
            if clean_status != 0:
                result = "CHECK FAILS UNPLANTED"
            elif status is None:
                result = "TIMED OUT"
            elif status == 0:
                result = "SURVIVED"
            else:
                result = "caught"
        if result not in ("caught", "equivalent, not run"):
            failures += 1
        print(f"{row['id']:5} {row['state']:10} {where:34} {row['operator']:20} {check:40} "
              f"{result:22} {seconds:4.0f} s")
    for command, label in sorted(baselines.items(), key=lambda item: item[1]):
        status, seconds, log_path = results[label]
        shown = "passes" if status == 0 else ("timed out" if status is None else f"FAILS, exit {status}")
        print(f"unplanted: {command}: {shown} in {seconds:.0f} s ({os.path.relpath(log_path, ROOT)})")
    print(f"{len(live)} planted, {failures} not caught, {time.time() - start:.0f} s")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    draw = commands.add_parser("draw", help="append rows drawn with a seed")
    draw.add_argument("--count", type=int, required=True)
    draw.add_argument("--seed", type=int, required=True)
    draw.add_argument("--units", help="comma-separated units to draw from (default: units "
                      "with a testbench, constraints and flow)")
    apply = commands.add_parser("apply", help="copy the tree to DIR and plant one row")
    apply.add_argument("id")
    apply.add_argument("dir")
    commands.add_parser("locate", help="find every row's line in the working tree")
    run = commands.add_parser("run", help="plant every row and run its check")
    run.add_argument("--jobs", type=int, default=2)
    run.add_argument("--only", nargs="+")
    run.add_argument("--timeout", type=int, default=1500)
    arguments = parser.parse_args()
    {"draw": command_draw, "apply": command_apply, "locate": command_locate,
     "run": command_run}[arguments.command](arguments)


if __name__ == "__main__":
    main()
