#!/usr/bin/env python3
"""Run a flow stage again only when the content of its inputs or its command changed.

usage: stage.py NAME --inputs FILE... [--outputs FILE...] -- COMMAND...
"""
import hashlib
import os
import subprocess
import sys


def parse(argv):
    if "--" not in argv or len(argv) < 2:
        sys.exit(__doc__)
    split = argv.index("--")
    name, options, command = argv[0], argv[1:split], argv[split + 1:]
    groups = {"--inputs": [], "--outputs": []}
    current = None
    for item in options:
        if item in groups:
            current = groups[item]
        elif current is None:
            sys.exit(f"stage.py: unexpected argument {item}")
        else:
            current.append(item)
    if not command:
        sys.exit("stage.py: no command")
    return name, groups["--inputs"], groups["--outputs"], command


def digest(inputs, command):
    hasher = hashlib.sha256("\0".join(command).encode())
    for path in sorted(set(inputs)):
        if not os.path.isfile(path):
            sys.exit(f"stage.py: input {path} is missing")
        hasher.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()


def main():
    name, inputs, outputs, command = parse(sys.argv[1:])
    stamp = os.path.join(os.environ.get("BUILD", "build"), "stamps", name)
    current = digest(inputs, command)
    if os.path.isfile(stamp) and open(stamp).read().strip() == current \
            and all(os.path.exists(path) for path in outputs):
        print(f"{name}: inputs unchanged, kept")
        return
    if os.path.isfile(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(result.returncode)
    missing = [path for path in outputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"{name}: command did not write {' '.join(missing)}")
    os.makedirs(os.path.dirname(stamp), exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(current + "\n")


if __name__ == "__main__":
    main()
