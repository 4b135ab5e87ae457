#!/usr/bin/env python3
"""Hold the flow's stage figures to the gate: counts must be 0, slacks non-negative and no constraint may match
nothing in a stage's log. A negative slack or a router DRC count may stay open where signoff/pending has a row
flow/LEVEL/ITEM that names the stage with a figure that this one meets or betters.

    flow_gate.py PENDING STAGES LEVEL_DIR...   (STAGES: 2_floorplan,3_place,...)
"""

import re
import sys
from pathlib import Path

from pending_rows import LEVELS, PendingError, read_rows

# Stage: its step name, which names its log and its input stamp
STEPS = {
    "2_floorplan": "floorplan",
    "3_place": "place",
    "4_cts": "cts",
    "5_1_grt": "grt",
    "5_route": "route",
    "6_final": "eco",
}
ROUTES = ["unrouted", "wiring", "drc"]
FIGURES = {
    "2_floorplan": ["macros", "supplies"],
    "3_place": ["unconstrained", "macros", "supplies", "setup"],
    "4_cts": ["unconstrained", "macros", "supplies", "setup", "hold"],
    "5_1_grt": ["unconstrained", "macros", "supplies", "setup", "hold"],
    "5_route": ["unconstrained", "macros", "supplies"] + ROUTES + ["setup", "hold"],
    "6_final": ["unconstrained", "macros", "supplies"] + ROUTES + ["setup", "hold"],
}
SLACKS = {"setup", "hold"}
# The items a pending row may hold open, with the bound that its figure takes. An unconstrained endpoint, an
# unmatched constraint, an illegal macro, an open supply, an unrouted net and a wiring fault always fail.
OPEN_ITEMS = {"setup": ">=", "hold": ">=", "drc": "<="}
LINE = re.compile(r"(\w+):flow:(\w+) (-?\d+(?:\.\d+)?)")
UNMATCHED = re.compile(r"\[WARNING STA-\d+\].*(not found|does nothing|matches nothing)")


def check_rows(rows):
    """The rows that may stand, and a failure for each other."""
    failures = []
    valid = {}
    for name, row in rows.items():
        wanted = OPEN_ITEMS.get(row.item)
        wrong = [stage for stage, bound in row.bounds.items() if bound.operator != wanted]
        if wanted is None:
            failures.append(f"pending row {row.key}: {row.item} can't be held open, only {', '.join(OPEN_ITEMS)}")
        elif wrong:
            failures.append(f"pending row {row.key}: {row.item} takes {wanted} bounds, not those at {', '.join(wrong)}")
        else:
            valid[name] = row
    return valid, failures


def read_figures(gate, level, stage):
    figures = {}
    lines = [line for line in gate.read_text().splitlines() if line.strip()]
    if not lines:
        raise ValueError("stage figures are empty")
    for line in lines:
        match = LINE.fullmatch(line.strip())
        if not match:
            raise ValueError(f"unparsed line '{line.strip()}'")
        if match.group(1) != level:
            raise ValueError(f"figure of {match.group(1)} in {level}'s report")
        if match.group(2) in figures:
            raise ValueError(f"{match.group(2)} given twice")
        figures[match.group(2)] = float(match.group(3))
    missing = [item for item in FIGURES[stage] if item not in figures]
    unknown = [item for item in figures if item not in FIGURES[stage]]
    if missing or unknown:
        raise ValueError(f"figures {', '.join(sorted(figures))}; expected {', '.join(FIGURES[stage])}")
    return figures


def check_level(folder, stages, rows):
    failures = []
    opened = []
    seen = 0
    level = folder.name
    previous = None
    if level not in LEVELS:
        return [f"{folder}: not a level folder ({', '.join(LEVELS)})"], opened, seen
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
        try:
            figures = read_figures(gate, level, stage)
        except ValueError as error:
            failures.append(f"{level} {stage}: {gate.name}: {error}")
            figures = {}

        for item, value in figures.items():
            seen += 1
            bad = value < 0 if item in SLACKS else value > 0
            row = rows.get(f"{level}/{item}")
            bound = row.bounds.get(stage) if row else None
            if not bad:
                if bound:
                    failures.append(f"{level} {stage}: {item} {value:g} passes, so {stage} comes off the row "
                                    f"{row.key}")
                continue
            if bound is None:
                failures.append(f"{level} {stage}: {item} {value:g}")
            elif bound.holds(value):
                opened.append(f"{level} {stage}: {item} {value:g} (listed at {bound} in signoff/pending)")
            else:
                failures.append(f"{level} {stage}: {item} {value:g}, worse than its pending row's {bound}")
        for row in rows.values():
            if figures and row.level == level and stage in row.bounds and row.item not in figures:
                failures.append(f"{level} {stage}: the row {row.key} names this stage, which has no {row.item} "
                                f"figure")

        log = folder / "logs" / f"{step}.log"
        if not log.exists():
            failures.append(f"{level} {stage}: no log {log.name}")
            continue
        unmatched = [line.strip() for line in log.open(errors="replace") if UNMATCHED.search(line)]
        if unmatched:
            failures.append(f"{level} {stage}: {len(unmatched)} constraints match nothing, first: {unmatched[0]}")
    return failures, opened, seen


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    stages = [stage for stage in sys.argv[2].split(",") if stage]
    unknown = [stage for stage in stages if stage not in STEPS]
    if unknown or not stages:
        sys.exit(f"unknown stages: {unknown or sys.argv[2]}")
    try:
        rows = read_rows(sys.argv[1], "flow")
    except PendingError as error:
        print(f"FAIL {error}")
        sys.exit(1)
    rows, failures = check_rows(rows)
    opened = []
    seen = 0
    for folder in map(Path, sys.argv[3:]):
        level_failures, level_opened, level_seen = check_level(folder, stages, rows)
        failures += level_failures
        opened += level_opened
        seen += level_seen
    for line in opened:
        print(f"open {line}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures or seen == 0:
        sys.exit(1)
    print(f"flow gate: {seen} figures of {len(stages)} stages pass or stay within their pending rows "
          f"({len(opened)} open)")


if __name__ == "__main__":
    main()
