#!/usr/bin/env python3
"""Judges the flat timing of pcf_top: setup at SS, hold at FF and the residual clock skew between the levels."""

import argparse
import re
import sys
from pathlib import Path

from pending_rows import PendingError, read_rows

ROOT = Path(__file__).resolve().parent.parent

PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
# Residual skew between a partition's mean clock arrival and the top's, at every corner
SKEW_PS = 30.0
# Physical-only cells have no timing model and stand in the final netlists
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
INPUTS = ["top_netlist", "top_spef", "part_netlist", "part_spef", "sdc"]
SECTIONS = ["inputs", "netlist", "parasitics", "partition_constraints", "slack", "clock tex_clk", "reset_paths", "end"]
CHECKS = {"ss": "setup", "ff": "hold"}
ITEMS = ["setup", "hold", "skew"]
# Each reset pin and the neighbours' handshakes that its port gates; every pair must be timed against the
# reset's own clock as an output budget
RESET_PATHS = {"tex_rst_n": ("tex_clk", ["l2_req_valid", "l2_rsp_ready", "req_ready", "res_valid"]),
               "fab_rst_n": ("fab_clk", ["ahb_hreadyout", "ahb_hresp"])}

NUMBER = r"(-?\d+(?:\.\d+)?)"
LINES = {
    "inputs": [("input", re.compile(r"  (\w+) (\S+)"))],
    "netlist": [
        ("partition", re.compile(r"  partition (\S+) cells (\d+)")),
        ("no_model", re.compile(r"  no_model (\S+) (\d+)")),
        ("undriven", re.compile(r"  undriven_nets (\d+)(.*)")),
    ],
    "parasitics": [("unannotated", re.compile(r"  unannotated_loaded_drivers (\d+)(.*)"))],
    # Exceptions taken from the partitions' own functional mode; they can only remove paths that the
    # partitions' constraints remove too, so a partition without them is reported, not failed
    "partition_constraints": [
        ("partition_constraints", re.compile(r"  (\S+) mbist_mode_pins (\d+) si_pins (\d+) scan_out_pins (\d+)")),
    ],
    "slack": [
        ("wns", re.compile(rf"  (setup|hold)_wns_ps {NUMBER}")),
        ("tns", re.compile(rf"  (setup|hold)_tns_ps {NUMBER}")),
        ("failing", re.compile(r"  (setup|hold)_failing_endpoints (\d+)")),
    ],
    "clock tex_clk": [
        ("arrival", re.compile(rf"  arrival (\S+) registers (\d+) mean_ps {NUMBER} min_ps {NUMBER} max_ps {NUMBER}")),
        ("clock_pin", re.compile(rf"  clock_pin (\S+) arrival_ps {NUMBER}")),
    ],
    "reset_paths": [
        ("reset_none", re.compile(r"  (\S+) (\S+) none")),
        ("reset_path", re.compile(rf"  (\S+) (\S+) from (\S+) to (\S+) (\S+) slack_ps {NUMBER}")),
    ],
    "end": [],
}


class Failed(Exception):
    pass


def read_report(path, corner):
    """Every line must parse, and every section must be there in order."""
    if not path.is_file():
        raise Failed(f"report {path} is missing (did the {corner} session run to its end?)")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != f"corner {corner}":
        raise Failed(f"{path}: first line is not 'corner {corner}'")
    report = {"inputs": {}, "partitions": {}, "no_model": {}, "arrivals": {}, "clock_pins": {},
              "partition_constraints": {}, "reset_paths": {}}
    sections = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.startswith("  "):
            sections.append(line)
            if line not in SECTIONS or sections != SECTIONS[:len(sections)]:
                raise Failed(f"{path}:{number}: section '{line}' out of place")
            continue
        if not sections:
            raise Failed(f"{path}:{number}: line before any section")
        match, kind = None, None
        for kind, pattern in LINES[sections[-1]]:
            match = pattern.fullmatch(line)
            if match:
                break
        if not match:
            raise Failed(f"{path}:{number}: unparsed line '{line.strip()}'")
        if kind == "input":
            report["inputs"][match.group(1)] = match.group(2)
        elif kind == "partition":
            report["partitions"][match.group(1)] = int(match.group(2))
        elif kind == "no_model":
            report["no_model"][match.group(1)] = int(match.group(2))
        elif kind in ("undriven", "unannotated"):
            report[kind] = (int(match.group(1)), match.group(2).strip())
        elif kind in ("wns", "tns", "failing"):
            if match.group(1) != CHECKS[corner]:
                raise Failed(f"{path}:{number}: {match.group(1)} slack at {corner}, where {CHECKS[corner]} is timed")
            report[kind] = float(match.group(2))
        elif kind == "arrival":
            report["arrivals"][match.group(1)] = {"registers": int(match.group(2)), "mean": float(match.group(3)),
                                                  "min": float(match.group(4)), "max": float(match.group(5))}
        elif kind == "partition_constraints":
            report["partition_constraints"][match.group(1)] = tuple(int(match.group(n)) for n in (2, 3, 4))
        elif kind == "clock_pin":
            report["clock_pins"][match.group(1)] = float(match.group(2))
        elif kind == "reset_none":
            report["reset_paths"][(match.group(1), match.group(2))] = None
        elif kind == "reset_path":
            report["reset_paths"][(match.group(1), match.group(2))] = match.group(3, 4, 5)
    if sections != SECTIONS:
        raise Failed(f"{path}: sections {', '.join(sections)}; expected {', '.join(SECTIONS)}")
    for key in ("undriven", "unannotated", "wns", "tns", "failing"):
        if key not in report:
            raise Failed(f"{path}: no {key} line")
    # The timer gives a slack of about 1e30 where no path is constrained
    if abs(report["wns"]) > 1e6:
        raise Failed(f"{path}: worst slack {report['wns']:g} ps, so no path was timed")
    missing = [name for name in INPUTS if name not in report["inputs"]]
    if missing:
        raise Failed(f"{path}: inputs {', '.join(missing)} not named")
    return report


def check_inputs(reports):
    """Both corners must have timed the same design in full."""
    failures = []
    if reports["ss"]["inputs"] != reports["ff"]["inputs"]:
        failures.append("the SS and FF sessions read different inputs")
    for corner, report in reports.items():
        if sorted(report["partitions"]) != PARTITIONS:
            failures.append(f"{corner}: partition instances {', '.join(sorted(report['partitions'])) or 'none'}, "
                            f"expected {', '.join(PARTITIONS)}")
        empty = [name for name, cells in report["partitions"].items() if cells == 0]
        if empty:
            failures.append(f"{corner}: {', '.join(empty)} hold no cells (the partition's netlist was not linked in)")
        unmodelled = [f"{name} ({count})" for name, count in report["no_model"].items() if not PHYSICAL.match(name)]
        if unmodelled:
            failures.append(f"{corner}: instances without a timing model: {', '.join(unmodelled[:5])}")
        count, names = report["undriven"]
        if count:
            failures.append(f"{corner}: {count} nets are read but driven by nothing, first {names}")
        count, names = report["unannotated"]
        if count:
            failures.append(f"{corner}: {count} loaded drivers have no parasitics, first {names}")
        groups = ["top"] + PARTITIONS
        absent = [group for group in groups if report["arrivals"].get(group, {}).get("registers", 0) == 0]
        if absent:
            failures.append(f"{corner}: no tex_clk registers found in {', '.join(absent)}")
        if sorted(report["clock_pins"]) != PARTITIONS:
            failures.append(f"{corner}: clock pin arrivals for {', '.join(sorted(report['clock_pins'])) or 'no partition'}")
        for reset, (clock, outputs) in RESET_PATHS.items():
            for output in outputs:
                if (reset, output) not in report["reset_paths"]:
                    failures.append(f"{corner}: no line for the path from {reset} to {output}")
                    continue
                path = report["reset_paths"][(reset, output)]
                if path is None:
                    failures.append(f"{corner}: no timed path from {reset} to {output}")
                elif path != (clock, clock, "output_delay"):
                    failures.append(f"{corner}: the path from {reset} to {output} runs from {path[0]} to {path[1]} "
                                    f"as a {path[2]} check, where {clock} to {clock} against the output budget "
                                    f"is required")
    return failures


def read_pending(path):
    """Rows flat/pcf_top/ITEM with the worst figure each excuses: >=WNS for setup and hold, <=PS for skew"""
    try:
        return read_rows(path, "flat")
    except PendingError as error:
        raise Failed(str(error))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", type=Path, default=ROOT / "build/pcf_top/reports", help="folder of flat_ss.txt and flat_ff.txt")
    parser.add_argument("--pending", type=Path, default=ROOT / "signoff/pending", help="list of known misses")
    args = parser.parse_args()

    try:
        pending = read_pending(args.pending)
        reports = {corner: read_report(args.reports / f"flat_{corner}.txt", corner) for corner in CHECKS}
    except Failed as failure:
        print(f"FAIL flat timing: {failure}")
        return 1

    # Faults of the inputs fail whatever the pending list says; the figures
    # are still printed, for what they are worth
    failures = check_inputs(reports)
    for failure in failures:
        print(f"FAIL flat timing: {failure}")

    print("note the functional mode alone is timed flat, setup at SS and hold at FF; "
          "the shift and MBIST modes and the other corner of each check are not")
    for corner, report in reports.items():
        arrivals = report["arrivals"]
        parts = ", ".join(f"{partition} pin {report['clock_pins'].get(partition, float('nan')):.1f}, registers "
                          f"{arrivals.get(partition, {}).get('mean', float('nan')):.1f}" for partition in PARTITIONS)
        print(f"note {corner.upper()} tex_clk mean arrival, ps: top registers "
              f"{arrivals.get('top', {}).get('mean', float('nan')):.1f}; {parts}")
        taken = ", ".join(f"{partition} mode pin {mode}, SI pins {si}, scan_out pins {outs}"
                          for partition, (mode, si, outs) in sorted(report["partition_constraints"].items()))
        print(f"note {corner.upper()} partitions' functional-mode exceptions applied: {taken or 'none'}")

    # Items
    results = {}
    for corner, check in CHECKS.items():
        report = reports[corner]
        text = (f"WNS {report['wns']:.1f} ps, TNS {report['tns']:.1f} ps, {report['failing']:.0f} failing endpoints "
                f"at {corner.upper()}")
        results[check] = (report["wns"] >= 0, text, report["wns"])
    spreads = []
    for corner, report in reports.items():
        arrivals = report["arrivals"]
        for partition in PARTITIONS:
            if "top" in arrivals and partition in arrivals:
                spreads.append((corner, partition, arrivals[partition]["mean"] - arrivals["top"]["mean"]))
            else:
                spreads.append((corner, partition, float("nan")))
    worst = max(spreads, key=lambda spread: abs(spread[2]) if spread[2] == spread[2] else float("inf"))
    text = "; ".join(f"{corner.upper()} " + ", ".join(f"{partition} {spread:+.1f}" for other, partition, spread in spreads
                                                     if other == corner) for corner in CHECKS)
    results["skew"] = (abs(worst[2]) <= SKEW_PS, f"partition mean clock arrival against the top's, ps: {text} "
                                                 f"(at most {SKEW_PS:g} either way)", abs(worst[2]))

    passed = 0
    failed = len(failures)
    opened = 0
    for item in ITEMS:
        ok, text, value = results[item]
        row = pending.get(f"pcf_top/{item}")
        if ok and row:
            print(f"FAIL {item}: {text}; passes, so its row in signoff/pending must go")
            failed += 1
        elif ok:
            print(f"pass {item}: {text}")
            passed += 1
        elif row and row.bounds[None].holds(value):
            print(f"open {item}: {text} (listed in signoff/pending at {row.bounds[None]})")
            opened += 1
        elif row:
            print(f"FAIL {item}: {text}; worse than its row in signoff/pending ({row.bounds[None]})")
            failed += 1
        else:
            print(f"FAIL {item}: {text}")
            failed += 1
    wanted = {"setup": ">=", "hold": ">=", "skew": "<="}
    for name, row in pending.items():
        if row.level != "pcf_top" or row.item not in ITEMS:
            print(f"FAIL pending row {row.key} names no item of the flat timing ({', '.join(ITEMS)})")
            failed += 1
        elif row.bounds[None].operator != wanted[row.item]:
            print(f"FAIL pending row {row.key} gives {row.bounds[None]}, where {row.item} is bounded by "
                  f"{wanted[row.item]}")
            failed += 1
    print(f"{passed} passed, {failed} failed, {opened} open")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
