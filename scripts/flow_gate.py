#!/usr/bin/env python3
"""Hold the flow's stage figures to the gate: counts must be 0 and slacks
non-negative, unless signoff/pending lists the item. Also fails on SDC lines
that matched nothing in the stage logs."""

import fnmatch
import re
import sys
from pathlib import Path

SLACKS = {"setup", "hold"}
UNMATCHED = re.compile(r"\[WARNING STA-\d+\].*(not found|does nothing|matches nothing)")


def pending_keys(path):
    keys = []
    if Path(path).exists():
        for line in Path(path).read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(key, keys):
    return any(fnmatch.fnmatchcase(key, pattern) for pattern in keys)


def main():
    keys = pending_keys(sys.argv[1])
    failures = []
    seen = 0
    for folder in map(Path, sys.argv[2:]):
        gates = sorted(folder.glob("*_gate.txt"))
        if not gates:
            failures.append(f"{folder}: no stage figures")
        for gate in gates:
            for line in gate.read_text().splitlines():
                key, value = line.split()
                seen += 1
                number = float(value)
                bad = number < 0 if key.rsplit(":", 1)[1] in SLACKS else number > 0
                if bad and not listed(key, keys):
                    failures.append(f"{gate.name}: {key} {value}")
        level = folder.parent.name
        for log in sorted((folder.parent / "logs").glob("*.log")):
            count = sum(1 for line in log.open(errors="replace") if UNMATCHED.search(line))
            key = f"{level}:flow:sdc_unmatched"
            if count and not listed(key, keys):
                failures.append(f"{log.name}: {count} constraints match nothing")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures or seen == 0:
        sys.exit(1)
    print(f"flow gate: {seen} figures pass")


if __name__ == "__main__":
    main()
