#!/usr/bin/env python3
"""Hold the flow's stage figures to the gate: counts must be 0 and slacks
non-negative unless signoff/pending lists the item, and no constraint may
match nothing in a stage's log.

    flow_gate.py PENDING STAGES LEVEL_DIR...   (STAGES: 2_floorplan,3_place,...)
"""

import fnmatch
import re
import sys
from pathlib import Path

SLACKS = {"setup", "hold"}
# Stage: its step name, which names its log and its input stamp
STEPS = {
    "2_floorplan": "floorplan",
    "3_place": "place",
    "4_cts": "cts",
    "5_1_grt": "grt",
    "5_route": "route",
    "6_final": "eco",
}
UNMATCHED = re.compile(r"\[WARNING STA-\d+\].*(not found|does nothing|matches nothing)")


def pending_keys(path):
    text = Path(path).read_text()
    keys = []
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(key, keys):
    """A figure LEVEL:flow:ITEM is open when signoff/pending lists flow/LEVEL/ITEM.
    Sign-off reads keys with colons as its own checks, so the flow's rows use slashes."""
    level, _, item = key.split(":", 2)
    name = f"flow/{level}/{item}"
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in keys)


def check_level(folder, stages, keys):
    failures = []
    seen = 0
    level = folder.name
    previous = None
    for stage in stages:
        step = STEPS[stage]
        gate = folder / "reports" / f"{stage}_gate.txt"
        stamp = folder / "stamps" / f"{'final' if step == 'eco' else step}.sha"
        if not gate.exists():
            failures.append(f"{level} {stage}: no stage figures")
            continue
        if not stamp.exists() or gate.stat().st_mtime < stamp.stat().st_mtime:
            failures.append(f"{level} {stage}: stage figures are older than the stage's inputs")
            continue
        if previous and gate.stat().st_mtime < previous.stat().st_mtime:
            failures.append(f"{level} {stage}: stage figures are older than those of {previous.name}")
            continue
        previous = gate
        lines = [line for line in gate.read_text().splitlines() if line.strip()]
        if not lines:
            failures.append(f"{level} {stage}: stage figures are empty")
        for line in lines:
            key, value = line.split()
            seen += 1
            number = float(value)
            bad = number < 0 if key.rsplit(":", 1)[1] in SLACKS else number > 0
            if bad and not listed(key, keys):
                failures.append(f"{level} {stage}: {key} {value}")

        log = folder / "logs" / f"{step}.log"
        if not log.exists():
            failures.append(f"{level} {stage}: no log {log.name}")
            continue
        unmatched = [line.strip() for line in log.open(errors="replace") if UNMATCHED.search(line)]
        key = f"{level}:flow:sdc_unmatched"
        if unmatched and not listed(key, keys):
            failures.append(f"{level} {stage}: {len(unmatched)} constraints match nothing, first: {unmatched[0]}")
    return failures, seen


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    keys = pending_keys(sys.argv[1])
    stages = [stage for stage in sys.argv[2].split(",") if stage]
    unknown = [stage for stage in stages if stage not in STEPS]
    if unknown or not stages:
        sys.exit(f"unknown stages: {unknown or sys.argv[2]}")
    failures = []
    seen = 0
    for folder in map(Path, sys.argv[3:]):
        level_failures, level_seen = check_level(folder, stages, keys)
        failures += level_failures
        seen += level_seen
    for failure in failures:
        print(f"FAIL {failure}")
    if failures or seen == 0:
        sys.exit(1)
    print(f"flow gate: {seen} figures of {len(stages)} stages pass or are listed as pending")


if __name__ == "__main__":
    main()
